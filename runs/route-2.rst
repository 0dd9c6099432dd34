Routing run route-2
===================

The run took the frozen RTL (commit ``a375cc4``) from synthesis to a routed
database, a GDS and the first full signoff run, with the flow scripts of
commit ``140df6d`` and the three-iteration route of commit ``1879492``
(``make detail_route``, then ``make final gds``). OpenROAD ran on 8 threads up
to global routing and on 14 for detailed routing. It starts from what run
route-1 left open: the clock tree spread and its 10,274 hold buffers, and a
detailed route that did not converge in three hours.

Changes from route-1
--------------------

Three changes went in, each judged on the clock tree of route-1 before any
repair, where they could be measured in minutes:

- The scan chains are stitched again after the tree, leaf by leaf
  (``flow/scan_reorder.tcl``). Before, almost every hop changed leaf net, and
  the hold slack of a scan input fell with the skew between its two leaves:
  about +17 ps for hops within 10 ps of skew at SS, and -30 to -120 ps for
  hops of 50 to 130 ps.
- The pool write-data registers are clocked about 25 ps later at FF, by
  three ``BUFx4`` after each pool write gate, so that the macros' write
  inputs (50 ps of hold) see their data change later.
- Global placement runs at a target density of 0.50 in place of 0.60, and
  global routing reserves 50% of M2 and 40% of M3 in place of 25%.

On route-1's tree the first two changed the hold misses before repair as
follows:

=============================== ============ ============ ================
Figure (route-1 tree)           As built     Chains again Write clock delay
                                             by leaf      added
=============================== ============ ============ ================
Hold endpoints failing          3,086        1,822        1,551
Hold TNS                        -65.8 ns     -47.6 ns     -24.8 ns
Scan-input endpoints failing    1,483        258          261
Pool write-input endpoints      785          792          420
failing
Chain wire (Manhattan)          69 mm        43 mm        43 mm
Setup WNS at SS                 -63.6 ps     -69.9 ps     -80.3 ps
=============================== ============ ============ ================

Feeding the pool macro buffers two levels above the leaf, in place of the
write clock delay, reached only -31.7 ns of hold TNS, because the buffers'
input wires from the upper nets were long. Moving the late port registers of
route-2's tree to leaf buffers of their own, fed from higher nets, made both
setup (-164 to -222 ps before repair) and hold worse, because those nets were
then slower, so it was not kept.

Clock tree
----------

Latencies at SS after the tree, from placement parasitics, with the clock
wires on M5:

================= ====== ============ ======
Registers         Count  Min to max   Mean
================= ====== ============ ======
Ungated           1,561  396 to 528   445
Gated             11,790 212 to 519   407
Request           29     417 to 506   496
(``lookup_x/y``)
Reference output  914    409 to 506   420
Palette           16     426 to 526   507
SRAM clock pins   17     373 to 484   429
================= ====== ============ ======

The request and palette registers are still 60 to 100 ps after the mean, as in
route-1.

=============================== ============ ============ ==============
Figure                          Before       After        route-1 after
                                repair       repair       repair
=============================== ============ ============ ==============
Setup WNS at SS                 -164.5 ps    -14.7 ps     +1.9 ps
Setup TNS                       -1,155 ps    -47 ps       0
Hold WNS (SS and FF)            -127.1 ps    -129.2 ps    -119.7 ps
Hold endpoints failing          1,897        22           91
Hold buffers                                 4,671        10,274
Instances                       78,016       84,610       89,281
=============================== ============ ============ ==============

The 22 hold misses left are the request registers. The setup misses are the
request port to the index macro address (``req_x[6]`` to ``raddr_in``).

Global routing
--------------

Global routing had no overflow. After the repair on the routed parasitics:

.. code-block:: text

   Layer  Resource  Demand  Usage  Overflow
   M2       533937  223760  41.9%  0
   M3       854217  486850  57.0%  0
   M4       859962  170591  19.8%  0
   M5       957912  378689  39.5%  0
   M6       725697  150777  20.8%  0
   M7       732633  138326  18.9%  0
   Total wire length 1,055,068 um

   worst slack max -12.83  tns max -26.39     (3 endpoints)
   worst slack min -131.68 tns min -1,394.19  (22 endpoints)

There are 84,962 instances, 5,014 of them hold buffers (11,543 in route-1):
611 end on scan inputs, 305 on pool write inputs, 481 on data inputs and
1,810 on logic ahead of registers, and 1,760 stand inside chains of them.

Detailed routing
----------------

Detailed routing ran on 14 threads with the fillers and decaps placed first,
and was stopped after iterations 0 to 3 by its setting (a first attempt with
8 iterations was stopped by hand after iteration 0, whose 29.5 minutes and
28,893 markers it repeated exactly). It took 1 hour 48 minutes and at most
41.2 GB:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 28893.
   [INFO DRT-0267] cpu time = 05:54:06, elapsed time = 00:27:27, memory = 34328.11 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 4015.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 2868.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 65.

   Viol/Layer          M1     M2     M3     V3     M4
   EOL                  0      4      0      0      0
   Metal Spacing        1      3     14      0      4
   Recheck              1      2      0      0      0
   Short                0      6      3      0      0
   eolKeepOut           0     24      2      0      0

Route-1 had 39,157 markers after iteration 0 (50 minutes on 8 threads) and
7,685 after iteration 1. The ECO stage was not run, so the final database is
the route's (``FINAL_SOURCE=detail_route``).

Final database and signoff
--------------------------

``route-2/layout.png`` shows the final database, with the fillers and decaps
in the gaps between the cells.

The final stage's own report, with extracted parasitics at both corners in
one session:

.. code-block:: text

   worst slack max -4.32    tns max -4.32     (1 endpoint)
   worst slack min -112.89  tns min -1181.41  (22 endpoints)
   slew and capacitance violations 118 0

``signoff run signoff/ibcref.toml`` on the final database and GDS, in both
modes at SS, TT and FF, took 2,347 s and ended in SIGNOFF FAIL with 18 checks
passed (lock, design, bench, size, placement, structure, coverage, grid,
equiv, macros, parasitics, corners, exceptions, constrained, sdc, drc, goals,
mutants). The misses:

================ ==========================================================
Check            Figure
================ ==========================================================
slack            setup -10.7 ps (func, SS, 2 endpoints, ``req_x[6]`` to the
                 index macro address); hold -107.7 ps at SS, -86.5 at TT,
                 -79.5 at FF (13 to 18 endpoints, the request registers)
clocks           port skew 66.2 ps at SS and 53.6 ps at TT against 50 ps
                 (182 of 1,332 port registers over at SS); clock-pin slew
                 90.8 ps at TT against 60 ps on 84 pins
electrical       96 pins over the 320 ps slew limit at SS, worst 419 ps
routing          the 65 router markers, and 35 shorts of VDD to the macros'
                 M2 obstructions
lvs              7 shorts
gatesim          every run on the final netlist stops after 12 failed checks
                 of ``scan_out`` in functional mode (see below); the
                 synthesized netlist passes
power, ir        not run, because the workload run on the final netlist
                 stops the same way
rtl              128 of 14,453 registers' next states differ from the RTL,
                 all in ``u_compressor.offsets_3``, not yet diagnosed
crossings        the Gray pointer and reset confirmation entries named
                 registers that the routed netlist reaches through buffers
                 (mended: ``--only crossings`` then passed, 6 of 6)
record           no row in ``runs/signoff.csv`` yet (written since by
                 ``--only bench,size,slack --record``, 7 figures)
================ ==========================================================

The bench checks that ``scan_out`` is low in functional mode, as the RTL ties
it. In the stitched netlist each ``scan_out`` shows the last flop of its
chain, so the check fails from the first cycle, and the bench stops before any
fetch result is compared. Its power and drop figures depend on the same run.

The project's own checks on the final database and netlist all pass:

=============================== ==============================================
Check                           Result
=============================== ==============================================
Banned cells, synthesis to      none (``make check-cells``)
final
SLVT share                      244 of 76,112 cells, 0.3% (limit 28%)
Scan shift                      16 chains, 14,334 flops, 2,656 shift cycles
Floorplan and scan targets      pass, placed utilization 57.2% without fill
Four-state after reset          pass (synthesized netlist)
=============================== ==============================================

``make views`` then wrote the hand-off views from the final database in
375 s: the abstract LEF, the netlist, the extracted SPEF, Liberty for SS, TT
and FF (each in its own session, with propagated clocks) and the SDC files.
They have not been read back into a top-level test.

The floorplan check first failed on the final database, because it counted
the fillers and decaps into the utilization (95.5%). It now leaves them out.

What follows
------------

- The bench's ``scan_out`` check blocks the gate simulation, power and drop
  of the final netlist.
- The request registers and the palette read-out are still 60 to 130 ps
  after the mean arrival, which gives the hold and port skew misses. Giving
  them leaf buffers of their own fed from higher nets did not work (above).
- The ``rtl`` miss in the compressor's offset registers must be diagnosed.
- The ECO stage, with its route, is to clear the 65 markers and the hold
  misses, and to repair the slews.
