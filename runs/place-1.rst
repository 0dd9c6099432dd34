Placement run place-1
=====================

The run took the full design from synthesis to detailed placement with
``make place`` and ``make flow-place``, on the RTL and scripts of commit
``87c5e39``, with 8 OpenROAD threads. It is the first run on a netlist that
matches the RTL.

The previous run, ``place-0``, used a netlist in which the compressor kept only
the first of its six header entries. The signoff mutant check found this: the
RTL as Yosys reads it failed every bench run, while the RTL passed. The
compressor wrote the header with a part-select at a variable offset on the
left of a non-blocking assignment, which synthesis read as a write of entry 0
alone. The header is now written with constant indices, and the bench passes on
the RTL as synthesis reads it. ``place-0`` placed the same floorplan and gave
the same worst path, so its timing is kept only for comparison.

Result
------

======================================== ===================================
Figure                                   Value
======================================== ===================================
Synthesized cells                        69,789 (10,007 um2), 14,426 flops
Die and core                             179.2 x 249.2 um, core 174.9 x 244.9 um
Starting utilization                     52.0%, aspect 1.40
Placed utilization                       55.1% (cells, taps and macros)
Placed instances                         77,180: 68,317 cells, 8,850 taps, 13 macros
SLVT share                               54 cells, 0.1% of the instances
Setup at SS after detailed placement     WNS +2.0 ps, TNS 0
Hold at FF before the clock tree         WNS -40.2 ps, TNS -5,832 ps, 430 endpoints
Banned cells, synthesis to placement     none (``make check-cells``)
Floorplan and scan targets               pass (``make check-floorplan``)
``signoff run --early`` on global place  lock, placement (taps), constrained,
                                         exceptions and sdc pass
======================================== ===================================

The layout picture is ``place-1/layout.png``: the index macros in the west band,
the four pool columns flush with the north edge, the palette macro at the
north-east corner, the lanes in the channels and the crop under the columns
and along the east edge.

Worst paths
-----------

After global placement the worst path ran from the request port to the index
macros' read address, 135.5 ps short:

.. code-block:: text

   450.0  450.0 ^ input external delay
    13.2  463.2 ^ req_x[7] (in)
    ...   twelve stages of the slot add and the tile select
    41.1 1047.4 ^ place4873/Y (BUFx6f_ASAP7_75t_L)
     3.1 1050.5 ^ g_store_bank[2].u_index_store.u_sram.u_macro/raddr_in[5]
   -55.0  915.0   library setup time
               -135.5   slack (VIOLATED)

The next group was ``req_valid`` to the pool banks' read schedule, about 70 ps
short. All other paths had positive slack at global placement. Register to
register in ``clk_core`` the worst was +83.6 ps (the allocator's newest-CTU
registers). For the review's finding R9, every path from the 1,024 decoded
sample registers of the lanes had at least +160.3 ps, every path into the 912
``ref_data`` registers at least +139.9 ps (the worst starts at the core reset),
and ``ref_data`` to its pins +276.8 ps. ``repair_timing``
closed both groups by sizing 22 cells up and swapping 61 to a faster flavour,
with no new buffer. After detailed placement the request path has 2.0 ps of
slack:

.. code-block:: text

   450.00  450.00 ^ input external delay
    22.44  474.74 ^ input9419/Y (BUFx3_ASAP7_75t_SL)
    ...
    47.19  911.08 ^ _115492_/Y (OA222x2_ASAP7_75t_SL)
     1.92  912.99 ^ g_store_bank[0].u_index_store.u_sram.u_macro/raddr_in[5]
   -55.00  915.00   library setup time
                     2.01   slack (MET)

This path has no margin for the clock tree. The plan clocks the macros about
30 ps ahead of their registers for macro-input hold, which would cost this path
30 ps. The index data to ``req_ready`` path has over 200 ps of slack, so the
index macros are better clocked later, not earlier, and their input hold met
with buffers. That choice is for the clock-tree run.

Hold and electrical figures
---------------------------

Hold at FF is -40.2 ps on the macro inputs (``ren_in`` from ``req_valid``, and
the pool write data), as expected with ideal clocks and no hold repair.
Case analysis holds ``scan_en`` at 0 in the functional mode, which hid its net
from ``repair_design``, so a first repair left one port driving 14,430
scan-enable pins. The repair stage now lifts the case analysis for
``buffer_ports`` and ``repair_design`` and reads the constraints again before
the setup repair. It inserted 270 buffers in 4 nets, and 3 slew violations are
left (the worst 373 ps against a 320 ps limit on a flop input).

Not run or not checked
----------------------

Clock tree, global and detailed routing, parasitic extraction and every
signoff check after placement were not run. The timing above rests on the
typical-only SRAM views with a 10% derate, so it is an estimate.
