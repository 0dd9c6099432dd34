Integration
===========

Lomnica-ibcref is placed in each encode core as one hard block of about 180 x
250 um, with the reconstruction stage and the block-vector search on its west
side and the cost engine on its east side. This page gives what the chip must
provide and what it receives. The port behaviour is specified in
:doc:`interface`, and the block's construction in :doc:`plan`. The RTL is
frozen, and the outline and pin positions below are those of the signed-off
layout.

Clocks
------

============== ============ ========= ===================================
Port           Functional   Shift     Notes
============== ============ ========= ===================================
``clk_core``   1.0 GHz      100 MHz   Fetch, store and output side
``clk_recon``  750 MHz      100 MHz   Stream port only, asynchronous to
               (1.333 ns)             ``clk_core``
============== ============ ========= ===================================

The block builds its own clock tree from each clock port. The two clocks need
no phase relation, and the block's timing assumes none. The block divides
neither clock, and every port is timed to one of the two clock ports. Both
clocks must run whenever either reset is asserted, including at power-up.

Resets
------

``rst_core_n`` and ``rst_recon_n`` are active low and can be asserted
asynchronously. The block synchronizes them itself, so the chip only has to
meet the minimum length of 32 ns for each reset. The two may overlap in any
way.

To power up the block:

#. Start both clocks.
#. Assert both resets together and hold them low for at least 32 ns.
#. Release them in either order.
#. Send a picture-start packet before the first tile. Until it arrives, every
   beat is discarded and every fetch returns ``ref_error``.

A core reset alone closes the stream port, empties the stream buffer and drops
every fetch in flight. Fetches accepted before it return no result, so the cost
engine must stop waiting for them, for example by being reset with the core.
After the release the reconstruction stage must send a picture start before it
sends tiles again.

A reconstruction reset alone holds ``rc_tready`` low and keeps every beat that
was already accepted. The reconstruction stage must resend the interrupted
packet from beat 0. Resident tiles and CTUs are kept.

Pins
----

============ ============================================ =====
Edge         Pins                                         Count
============ ============================================ =====
West         ``rc_`` (reconstruction stage) in the south  292
             half, ``req_`` and ``res_`` (block-vector
             search) in the north half, clocks and resets
East         ``pal_`` at the north-east corner, ``ref_``   950
             south of it (cost engine)
South        ``scan_en``, ``scan_mode``, ``scan_in``,     34
             ``scan_out``
============ ============================================ =====

Signal pins are on M4 on the east and west edges and on M5 on the south edge.

The pin order is fixed in ``constraints/ibcref_pin_order.txt``, which the
floorplan stage reads. Build both neighbours' floorplans from that file rather
than from this page. Each line names an edge and a port, and a bus is written
``name[first:last]`` in the order of its bits. Pins follow the file's order
along their edge, from north to south on the west and east edges and from west
to east on the south edge. :doc:`pin_order` lists every pin and bus of each
edge with its number along the edge and its layer.

``ref_data`` runs from bit 0 just south of ``ref_error`` to bit 911 near the
south-east corner, which is sample order with luma first and Cr last. The cost
engine can therefore place its input registers in the same order along its own
west edge without crossing wires.

=============================================== ===============================================
Command                                         Result
=============================================== ===============================================
``make pin-tables``                             Writes :doc:`pin_order` from the pin order
``make check-pin-tables``                       Fails when :doc:`pin_order` differs from the
                                                tables that the pin order gives now, or when a
                                                signal pin of ``build/flow/final.odb`` lies on
                                                another edge or layer, or in another place
                                                along its edge, than the file gives. Every
                                                mismatch is printed.
``make check-pin-tables CHECK_PLACED=path``     The same check on another placed or routed
                                                database
=============================================== ===============================================

The final databases of runs vt-3, clean-2, clean-3 and clean-4 and of the
trial of eco-3 pass this check. All 1,276 signal pins lie on their edge and layer in the file's
order.

Boundary timing
---------------

The budgets below are the parts of a 1.0 ns (``clk_core``) or 1.333 ns
(``clk_recon``) cycle that lie outside the block. For an input, the neighbour's
clock-to-output and the wire must arrive within the budget after the clock
edge. For an output, the wire and the neighbour's setup must fit in the budget
before the next edge.

============================== ============= ========= ========================
Ports                          Clock         Direction Outside the block
============================== ============= ========= ========================
``rc_tvalid``, ``rc_tdata``,   ``clk_recon`` in        530 ps
``rc_tuser``, ``rc_tlast``
``rc_tready``                  ``clk_recon`` out       530 ps
``req_valid``, ``req_x``,      ``clk_core``  in        450 ps
``req_y``, ``req_picture``
``req_ready``, ``res_``        ``clk_core``  out       500 ps
``ref_``, ``pal_``             ``clk_core``  out       400 ps
Scan ports                     shift clocks  in, out   3.0 ns
============================== ============= ========= ========================

The budgets count from the register nearest the mean clock arrival over
every register of the clock, which is the block's clock insertion delay:

============= ======== ======== ========
Clock         SS       TT       FF
============= ======== ======== ========
``clk_core``  404 ps   299 ps   240 ps
``clk_recon`` 204 ps   148 ps   117 ps
============= ======== ======== ========

These are the figures of the signoff of runs clean-2 (commit ``3bfba89``),
clean-3 (commit ``6e113f3``, release 1.0) and clean-4 (commit ``6b58c53``,
release 1.1), which built the same final database. Every port register's clock lies within 50 ps of the
mean at each corner (49.55 ps at SS on ``clk_core``). Balance the neighbours' clocks
to arrive this much after the block's clock ports, or take the difference from
the budgets.

Each input is timed as driven by a ``BUFx4_ASAP7_75t_R``, and each output as
loaded with 4 fF. If a neighbour drives more weakly or loads more heavily,
buffer the net outside the block. Every output comes straight from a register.

Power
-----

On the signoff workload (22.5 us of traffic at TT, both clocks at their
functional periods) the block drew 92.85 mW in runs clean-2, clean-3 and clean-4: 63.15 mW in the
SRAM macros at their stated powers (an estimate), 7.16 mW in the clock tree,
10.87 mW in the registers and 11.68 mW in the logic. Leakage is 1.75 mW of
the total.

Fetch latency
-------------

The cost engine receives the result of every accepted fetch a fixed number of
cycles after the accept. With the planned two decoders a lane, L is 15
``clk_core`` cycles: a fetch accepted at edge A has ``ref_valid`` high in the
cycle after edge ``A + 15``, so the cost engine captures it at edge ``A + 16``.
Error fetches arrive at the same time with ``ref_error`` high and ``ref_data``
zero. The latency never varies, and the store holds off requests with
``req_ready`` instead. L follows the decoder count (18, 15 and 14 cycles for
one, two and three decoders), so the cost engine must be built for the value in
:doc:`interface`.

``ref_valid`` is high for one cycle a result. Because fetches are accepted at
least three cycles apart, results are also at least three cycles apart. The
cost engine has no way to stall the output, so it must take every result.

Power delivery
--------------

The block has one supply, ``VDD`` and ``VSS``, which also feeds the SRAM
macros. It has no power switches and no second voltage domain. The block uses M1
to M7 for signals and M8 and M9 for its grid, so route no chip signals over
it. Its supply pins
are its M9 straps, 16 for each rail, and the chip feeds them from flip-chip
bumps that land on those straps. The block's static IR drop is analysed with
the supply applied only at the landing points below.

Bump map
~~~~~~~~

The analysis assumes a bump grid of 50 um for each rail, aligned to the
block's lower left corner, with ``i`` and ``j`` counting from 0:

==== ===================== ===================================================
Rail Bump centres (um)     Bumps that feed the block
==== ===================== ===================================================
VDD  (25 + 50i, 25 + 50j)  20, in columns x = 25 to 175 um and rows y = 25 to
                           225 um
VSS  (50i, 50j)            24, in columns x = 0 to 150 um and rows y = 0 to
                           250 um
==== ===================== ===================================================

A bump lands on every M9 strap of its rail whose centre lies within 11 um of
the bump's centre in x. It feeds each such strap at three points 6 um apart,
at the bump's y and 6 um to either side, and only points inside the core
(y = 2.16 to 247.05 um) count. The VSS rows at y = 0 and y = 250 um lie on the
south edge and 0.8 um beyond the north edge, so each of their bumps feeds its
straps at one point only (y = 6 and y = 244 um).

==== ================================================ ======= ==============
Rail Landing straps (x, um)                           Straps  Landing points
==== ================================================ ======= ==============
VDD  23.0, 33.8, 66.2, 77.0, 120.2, 131.0, 174.2      7 of 16 105
VSS  6.8, 39.2, 50.0, 60.8, 93.2, 104.0, 147.2, 158.0 8 of 16 112
==== ================================================ ======= ==============

``scripts/power_sources.py`` writes these points from the rule above and the
M9 straps of ``flow/pdn.tcl``, and they are the ``[power]`` sources of
``signoff/ibcref.toml``. If your bumps lie elsewhere, or the block is placed
off this grid, the block's drop must be analysed again with your landing
points. :doc:`plan` explains how the strap pitch was chosen for this grid.

Supply grid
~~~~~~~~~~~

``flow/pdn.tcl`` builds the grid below. Widths and pitches are in um, and the
pitch is that of each rail.

======= ============ ======= ======= =============================================
Layer   Direction    Width   Pitch   Use
======= ============ ======= ======= =============================================
M1, M2  along rows   0.018           Follow-pins on every row boundary
M5      vertical     0.12    5.4     Straps, also joining the macros' M4 supply
                                     bars
M6      horizontal   0.288   5.4     Straps
M7      vertical     0.544   10.8    Straps
M8      horizontal   1.6     10.8    Straps, VDD and VSS alternating every 5.4 um
M9      vertical     1.6     10.8    Straps and supply pins, VDD and VSS
                                     alternating every 5.4 um from a VSS strap at
                                     x = 6.8 um
======= ============ ======= ======= =============================================

Vias join M1 to M2, M2 to M5, and each strap layer to the next from M5 up to
M9.

Share of the drop
~~~~~~~~~~~~~~~~~

The specification limits the block's static IR drop to 3% of the supply on
each rail, which is 21 mV at the 0.70 V of the TT corner. The drop is
measured from the M9 landing points, taken as ideal sources at the supply
voltage, to every cell and macro supply pin in the block. The chip's own drop,
through the package and bumps up to the landing points, adds to it. The chip
must therefore hold every landing point of a rail at the supply voltage within
its own share of the chip's budget, and any spread between landing points
counts against that share.

The block's timing uses the Liberty corners' voltages at every cell (0.63 V at
SS, 0.70 V at TT and 0.77 V at FF), without the static drop. Inside the block
``VDD`` can fall and ``VSS`` can rise by up to 3% each, so allow for this when
you set the supply at the landing points.

======================================== ============== ===============
Figure at TT                             clean-2        vt-3
======================================== ============== ===============
Power of the workload                    92.85 mW       92.9 mW
Of which in the SRAM macros              63.15 mW       63.1 mW
Current at 0.70 V                        132.6 mA       132.7 mA
Static drop on ``VDD``                   2.36%, 16.5 mV 2.36%, 16.5 mV
Static drop on ``VSS``                   2.14%, 15.0 mV 2.13%, 14.9 mV
======================================== ============== ===============

These figures come from the signoff of each run, and runs clean-3 and
clean-4 gave the same as clean-2. The worst ``VDD`` drop lies
at the index macro of bank 1, and the worst ``VSS`` drop at the index macro of
bank 2. The power is that of the testbench's sustained workload at 1.0 GHz on
``clk_core`` and 750 MHz on ``clk_recon``, with the activity of the routed
netlist. It includes the SRAM macros as their typical views give them, plus
the macro powers given under Supply (15.5 mW in all). The current is the workload power divided by the nominal
0.70 V, and is the average current that the chip must supply at the ``VDD``
landing points and take back at the ``VSS`` points.

The SRAM macros have typical views only, so the power, the current and the
drop are estimates. The activity comes from a simulation without cell delays,
so glitch power is not counted. Only the static drop at TT was analysed. The
dynamic drop, the drop at SS and FF, current density in the straps, peak
current and the current of each bump were not.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, each
within one clock domain. Chain 15 is clocked by ``clk_recon`` and chains 0 to
14 by ``clk_core``. In the shift mode, drive both clock ports at 100 MHz
with ``scan_en`` and ``scan_mode`` high. ``scan_en`` is also the test enable of
every clock gate, so every register shifts. Every scan flop inverts the shifted
value, and the patterns must allow for the inversions of each chain. In
functional mode, hold ``scan_en`` and ``scan_mode`` low. Each ``scan_out`` pin
is gated by ``scan_mode``, so it stays low in functional mode and shows its
chain's last flop whenever ``scan_mode`` is high, in capture cycles too. The
chain lengths come from scan insertion.

Hand-off views
--------------

The views of the block are written from the final routed database by
``make views``, and ``make gds`` streams its layout. Every view is placed in
``build/views`` except the GDS, which is ``build/flow/final.gds``.

=========== ================================ ==================================================
View        File                             Contents
=========== ================================ ==================================================
GDS         ``final.gds``                    Routed layout with the standard cells merged. The
                                             kit has no layout for the SRAM macros, so their
                                             cells are empty and the chip must merge its own
                                             macro layout.
LEF         ``ibcref.lef``                   Abstract with the outline, the signal pins on M4
                                             and M5, the supply pins, and an obstruction over
                                             the whole block on every layer from M1 to M9
Liberty     ``ibcref_ss.lib``,               Timing model of the block in functional mode, one
            ``ibcref_tt.lib``,               file for each corner
            ``ibcref_ff.lib``
Netlist     ``ibcref.v``                     Final Verilog netlist with the scan chains
                                             stitched. Taps, fillers and decaps are left out.
SPEF        ``ibcref.spef``                  Parasitics extracted from the final route with the
                                             platform's extraction rules
SDC         ``ibcref_func.sdc``,             The block's constraints for the ``func`` and
            ``ibcref_shift.sdc``             ``shift`` modes, as committed
SDC         ``ibcref_views.sdc``             The functional constraints from which the timing
                                             models are written
=========== ================================ ==================================================

The SDC files source the sign-off tool's ``sdc.tcl``, which times the port
budgets from the mean clock arrival at the block's registers. Read them in a
session that has that tool installed.

Timing models
~~~~~~~~~~~~~

========= ========= ============= ==================
Corner    Supply    Temperature   File
========= ========= ============= ==================
SS        0.63 V    100 C         ``ibcref_ss.lib``
TT        0.70 V    25 C          ``ibcref_tt.lib``
FF        0.77 V    0 C           ``ibcref_ff.lib``
========= ========= ============= ==================

Each model is written in an OpenROAD session of its own, in which only that
corner's cell libraries and the three macro views are loaded. With several
corners in one session the fast model would take the slow corner's
clock-to-output and hide hold misses at the chip. The session reads the SPEF and
the functional constraints with the clocks propagated through the block's tree.
Every arc therefore counts from the ``clk_core`` or ``clk_recon`` port and
includes the block's insertion delay, which the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock port give for balancing the chip's
tree.

There is no timing model of the scan shift mode. In that mode ``scan_en`` is
held high, and OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so a model written from the shift constraints leaves out
the arcs of every register behind a clock gate. Such a model was written once
and had arcs for only one of the 16 ``scan_out`` ports and for no
``ref_data`` bit. The functional models have no ``scan_out`` arcs either,
because the scan outputs are held low when ``scan_mode`` is low. Time the
chip's scan shift paths flat, with ``ibcref.v``, ``ibcref.spef`` and
``ibcref_shift.sdc``.

``ibcref_views.sdc`` is the functional SDC without its ``set_driving_cell``
line. The timing model would otherwise count the port driver into every arc,
the clock port's included, and the block's hold would then look better at the
chip than in flat timing. Time the block's inputs with the chip's own drivers.

The arcs carry no on-chip variation derate. ``write_timing_model`` leaves out
the 5% on cells and nets and the 10% on the SRAM macros that the block's
constraints set, and in flat timing the budgets' reference register is
derated as well. Read back against flat timing, the models of runs clean-2
and clean-3 were optimistic in most port groups, by up to 69 ps of setup and 57 ps of
hold at the request inputs, whose paths end on the index macros (:doc:`readback`). Apply
the chip's own derates to the block's instance, and time the paths from the
request ports flat with ``ibcref.v``, ``ibcref.spef`` and
``ibcref_func.sdc``. The macros have only a typical view, which is used at
every corner, so the macro paths in every model are estimates.

Building the views
~~~~~~~~~~~~~~~~~~

====================================== ==============================================
Command                                Result
====================================== ==============================================
``make views``                         Every view above from ``build/flow/final.odb``
``make views VIEWS_ODB=path``          The same views from another routed database
``make check-views``                   Checks that the LEF, the netlist and the three
                                       Liberty models give the same pins, and that every
                                       delay arc is shorter at FF than at TT and at TT
                                       than at SS
``make slvt-share NETLIST=path``       SLVT share of a netlist or DEF against the
                                       specification's limit of 28%
``make views-readback``                The views read back as the chip reads them,
                                       with the port timing of the models against
                                       flat timing (:doc:`readback`)
====================================== ==============================================

Each step stops with an error, and removes its output, when its database, a
Liberty view of any cell in the design or its constraints are missing, when
the database holds no routed wire to extract, or when OpenROAD reports an
error. ``make views`` ends with the size of each view and states whether the
models were written with a built clock tree.

The SLVT share counts standard cells with a signal function (logic, flops,
clock gates, buffers and tie cells). Macros, taps, fillers and decaps are
listed apart and are not counted, so the share does not change with the amount
of fill.

Early views
~~~~~~~~~~~

To start the chip's floorplan before the block is routed, you can write the
views from the database after the clock tree with
``make views VIEWS_ODB=build/flow/cts.odb VIEWS_PARASITICS=placement``. The
parasitics of such views are estimated from placement, so their timing is an
estimate and they must not be handed over. Before the clock tree the clock
ports drive every register on one net, and the models' clock arcs have no
meaning.
