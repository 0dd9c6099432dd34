Reading the views back
======================

The hand-off views are read back the way the chip will read them, in two
ways. The abstract and the timing model of one corner are placed in a small
chip wrapper and timed against the port budgets. The final netlist is timed
flat with its parasitics and the block's own constraints. Both give the worst
setup and hold slack of each port group at each corner, and a table sets them
side by side, so that you can see how far the model can be trusted at the
chip.

Running the read-back
---------------------

============================================ ==========================================
Command                                      Result
============================================ ==========================================
``make views-readback``                      Both read-backs at SS, TT and FF from
                                             ``build/views``, with the reports in
                                             ``build/views/readback``
``make views-readback READBACK_VIEWS=path``  The same from another views folder, with
                                             the reports in ``path/readback``
``make views-readback READBACK_BUILD=path``  The same with the reports in ``path``
``make views-readback-selftest``             Each check failing once on a bad input
============================================ ==========================================

The target never builds the views, so run ``make views`` first. Each corner is
read in sessions of its own, because a session with several corners loaded
mixes the models. With ``make -j2`` two sessions run at once, and the whole
read-back takes about four minutes. Every session uses two threads, and a flat
session needs about 1.4 GB.

Each step stops when a file is missing, when OpenROAD or OpenSTA reports an
error or an unknown warning, when a report lacks a section or has a line that
cannot be read, or when a session runs over 30 minutes. Two warnings are
allowed. The kit's Liberty files have timing groups on output pins (1212),
and the two asynchronous clocks have no common period (1010).

The port groups, their budgets and the clock insertion delays are read from
the tables of "Boundary timing" in the integration notes, so the step fails
when those tables cannot be read. Each row of the budget table is one group.
The scan ports are left out, because the functional model has no arcs for
them.

================== ================================================ =====
Group              Ports                                            Count
================== ================================================ =====
``rc_in``          ``rc_tvalid``, ``rc_tdata``, ``rc_tuser``,       162
                   ``rc_tlast``
``rc_tready``      ``rc_tready``                                    1
``req_in``         ``req_valid``, ``req_x``, ``req_y``,             29
                   ``req_picture``
``req_ready+res_`` ``req_ready`` and every ``res_`` port            96
``ref_+pal_``      Every ``ref_`` and ``pal_`` port                 950
================== ================================================ =====

Model in a wrapper
------------------

The OpenROAD session reads the platform's technology LEF, the three cell
LEFs, ``ibcref.lef``, the cell Liberty files of one corner and
``ibcref_<corner>.lib``. The wrapper ``tests/cases/readback_wrapper.v`` holds
one instance of the block, with every block port brought straight to a
wrapper port of the same name, so that the port groups are the same in both
read-backs.

The session checks that every signal pin of the LEF macro has a Liberty pin
of the same direction, that every Liberty pin has a LEF pin, and that every
block pin reaches a wrapper port. The model gives the supply pins ``VDD`` and
``VSS`` as plain inputs. They are matched to the LEF's supply pins and listed
in the report, and every other extra pin is a fault.

The chip clocks are created on the wrapper's clock ports and propagated, with
30 ps of setup and 8 ps of hold uncertainty. Every input, the clock ports
included, is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with
4 fF, as the block's own constraints assume. The model's arcs count from the
clock port, but the budgets count from the block's mean register clock
arrival, so each budget is moved by the insertion delay ``I`` of its clock and
corner:

========= =========================== ===========================
Direction Late delay                  Early delay
========= =========================== ===========================
in        ``I`` + budget              ``I``
out       budget - ``I``              - ``I``
========= =========================== ===========================

This places the neighbours' registers on a chip tree balanced to the block's
insertion delay, as the integration notes ask.

Flat netlist
------------

The OpenSTA session reads the cell Liberty files of one corner with the three
macro views, ``ibcref.v``, ``ibcref.spef`` and ``ibcref_func.sdc``. When
``sta`` is not installed, OpenROAD is used as the timer and also reads the
kit's LEF files. The SDC sources the sign-off tool's ``sdc.tcl``, so the
session stops when that file cannot be read. The netlist must hold a built
clock tree. The parasitics are read ahead of the constraints, so that the
budgets' reference register is picked on the routed tree, and the clocks are
then propagated. The same SPEF is read at every corner, because the kit has
one set of extraction rules.

``report_parasitic_annotation`` lists every driver without parasitics. A
driver without a load has no wire to extract and is listed with its cell. A
driver with a load, or a driver whose loads are only partly annotated, stops
the step. The session also reports the mean clock arrival of each clock, which
you can hold against the insertion delays that the model read-back used.

Results of runs clean-2, clean-3 and clean-4
--------------------------------------------

The table gives the worst slack in ps from the views of run clean-2, read
with ``make -j2 views-readback``, with the insertion delays of the
integration notes taken from the same run. The mean clock arrivals of the flat
sessions lie within 0.5 ps of them. The netlist has 79,372 nets, and the
same 54 drivers without a load have no parasitics.
Run clean-3 (release 1.0) wrote the same LEF, Liberty and netlist, and a
SPEF that differs only in its date line, and its read-back gave the same
table. The read-back of run clean-4 (release 1.1) gave the same table, with the
mean clock arrivals within 0.5 ps of the insertion delays and the same 54
drivers without parasitics.

================== ====== =========== ========== ========== ========== ========= ==========
Group              Corner Setup model Setup flat Difference Hold model Hold flat Difference
================== ====== =========== ========== ========== ========== ========= ==========
``rc_in``          SS     352.1       323.4      +28.7      49.8       15.3      +34.5
``rc_tready``      SS     616.1       616.9      -0.8       138.4      125.2     +13.2
``req_in``         SS     72.3        3.6        +68.7      117.6      60.9      +56.7
``req_ready+res_`` SS     182.8       179.6      +3.2       90.4       75.9      +14.5
``ref_+pal_``      SS     196.2       188.9      +7.3       86.7       65.2      +21.5
``rc_in``          TT     485.9       464.2      +21.7      37.3       14.9      +22.4
``rc_tready``      TT     664.4       666.4      -2.0       98.1       86.5      +11.6
``req_in``         TT     198.7       140.8      +57.9      74.6       34.6      +40.0
``req_ready+res_`` TT     257.8       259.5      -1.7       61.5       45.8      +15.7
``ref_+pal_``      TT     300.7       299.8      +0.9       59.1       40.0      +19.1
``rc_in``          FF     563.5       545.8      +17.7      26.1       10.3      +15.8
``rc_tready``      FF     691.0       693.5      -2.5       73.2       63.0      +10.2
``req_in``         FF     254.9       205.3      +49.6      44.3       10.0      +34.3
``req_ready+res_`` FF     300.7       305.3      -4.6       43.5       28.7      +14.8
``ref_+pal_``      FF     363.3       366.1      -2.8       40.6       25.1      +15.5
================== ====== =========== ========== ========== ========== ========= ==========

Every group meets its budget in both read-backs. The models are optimistic at
the request inputs by up to 69 ps of setup and 57 ps of hold, and by up to
35 ps elsewhere, for the reason given below.

Results of run vt-3
-------------------

The table gives the worst slack in ps from the views of run vt-3, read with
``make -j2 views-readback``. The difference is the model's slack less the flat
slack, so a positive difference means that the model is optimistic.

================== ====== =========== ========== ========== ========== ========= ==========
Group              Corner Setup model Setup flat Difference Hold model Hold flat Difference
================== ====== =========== ========== ========== ========== ========= ==========
``rc_in``          SS     347.4       319.5      +27.9      49.1       14.4      +34.7
``rc_tready``      SS     627.2       615.0      +12.2      129.0      126.7     +2.3
``req_in``         SS     81.2        14.9       +66.3      131.1      65.3      +65.8
``req_ready+res_`` SS     224.4       211.1      +13.3      106.5      97.9      +8.6
``ref_+pal_``      SS     237.0       219.3      +17.7      100.4      87.2      +13.2
``rc_in``          TT     483.9       463.1      +20.8      37.1       14.0      +23.1
``rc_tready``      TT     672.3       665.4      +6.9       90.7       87.4      +3.3
``req_in``         TT     189.7       135.4      +54.3      72.6       33.2      +39.4
``req_ready+res_`` TT     292.4       287.8      +4.6       75.7       64.6      +11.1
``ref_+pal_``      TT     336.5       329.1      +7.4       71.0       57.8      +13.2
``rc_in``          FF     561.8       544.7      +17.1      25.7       9.6       +16.1
``rc_tready``      FF     696.6       693.0      +3.6       67.6       63.5      +4.1
``req_in``         FF     247.7       200.3      +47.4      40.0       9.4       +30.6
``req_ready+res_`` FF     332.0       331.9      +0.1       55.0       45.8      +9.2
``ref_+pal_``      FF     391.2       389.2      +2.0       51.2       41.3      +9.9
================== ====== =========== ========== ========== ========== ========= ==========

Every group meets its budget in both read-backs. The mean clock arrivals of
the flat sessions lie within 0.4 ps of the insertion delays of the integration
notes at every corner. The netlist has 79,546 nets, and 54 drivers have no
parasitics. None of them has a load: the six inputs ``rc_tuser[31:26]``, which
the stream buffer does not store, and bits 13 to 15 of every 16-bit entry of
the four index macros' read data.

The model is optimistic in every group, by up to 66 ps at the request inputs,
whose paths end on the index macros. The flat timing derates every cell and
net by 5% and the macros by 10%, and it derates the clock arrival of the
budgets' reference register as well. The model's arcs do not appear to carry
the derates. A flat session at SS with the ``set_timing_derate`` lines taken
out of the functional SDC gave setup slacks within 5 ps of the model in every
group (``req_in`` 77.0 ps, ``rc_in`` 345.2 ps) and hold slacks within 12 ps
of it. Until the models carry the derates, take the margin of the request
inputs from the flat figures, and time the chip's paths to ``req_`` with the
flat netlist.

Self-test
---------

``make views-readback-selftest`` runs the SS sessions on the given views and
on copies with one fault each, written into ``selftest`` under the reports
folder. It passes only when each faulty copy fails with the expected line,
and it takes about three minutes.

============================================================ ============================================================
Input                                                        Expected failure
============================================================ ============================================================
Wrapper without the ``req_picture`` connection               ``fault pin req_picture[0] reaches no wrapper port``
SS model with ``req_ready`` renamed                          ``fault pin req_ready in the LEF, not in the Liberty model``
Views without ``ibcref.lef``                                 ``cannot read .../ibcref.lef``
Model report with a slack of ``n/a``                         ``cannot parse 'group req_in ss ports 29 setup n/a ...'``
No flat report                                               ``missing report .../spef_ss.rpt``
Integration notes without the ``clk_recon`` insertion delays ``no insertion delay of clk_recon in 'Boundary timing'``
SPEF without the net of ``req_ready``                        ``1 unannotated or partly annotated drivers have a load``
============================================================ ============================================================

What is not read
----------------

- The GDS is not read.
- The LEF is parsed for its pins and their directions only. The pin shapes,
  layers and positions, the outline and the obstructions are not checked
  here. The pin positions are held to the pin order by the integration
  checks.
- ``ibcref_shift.sdc`` is not read, and the scan ports are in no group, so the
  shift mode is not timed here.
- ``ibcref_views.sdc``, from which the models were written, is not read.
- The resets are in no group. Their paths are bounded by ``set_max_delay`` in
  the block's constraints and have no budget of their own in the integration
  notes.
- Only setup and hold slack are compared. The model's clock tree arcs, slew,
  capacitance and pulse-width checks are not compared with flat timing.
