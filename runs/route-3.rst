Routing run route-3
===================

The run rebuilt the frozen RTL (commit ``a375cc4``) from synthesis with the
flow of commits ``7900895`` and ``0897c77`` up to detailed routing, and the
ECO stage of ``8b9fef5`` with the make rule of ``c588bdf`` (``make final``),
on 8 threads up to global routing and 14 for detailed routing and the ECO
stage. Run eco-1 had mended route-2's database by ECO. This run moves
each of those mends into the stage where its fault arises, so that ``make``
builds a clean database from the start.

Changes from route-2 and eco-1
------------------------------

================================ ===================================================
Fault (run that showed it)       Change
================================ ===================================================
rtl check pairs 128 registers of Synthesis runs its coarse steps with
``u_compressor.offsets_3`` with  ``memory -nomap -nowiden``, so the offset array
the wrong RTL bits (route-2)     keeps its RTL width and every register its RTL name
4 M4 spacing markers where each  The two macros of each pool column are 2.16 um
column's two pool macros abut    apart
(eco-1)
M2 rails across the macros       The power grid stage cuts the rows at the macros'
(route-2), and a 2.16 um row     halos before ``pdngen`` and drops every row piece
piece whose rails met no strap   under 6 um, so the rails follow the rows and every
after the ECO trimmed them       piece meets a strap pair
(eco-1)
``scan_out`` toggling in         The scan stage ends each chain on an ``AND2x2``
functional mode (route-2), and   with ``scan_mode``, and the tree stage's re-stitching
four scan nets unrouted by the   finds the gate's chain input
ECO that added the gates (eco-1)
Request path to the index read   The index macros' read clocks pass two ``BUFx4``
address 10.7 to 38 ps short      delay cells (see below)
(route-2, eco-1)
Hold on ``req_valid`` to the     The ECO delays macro inputs as well as register
index read enable (eco-1)        data inputs, while 50 ps of setup slack remain
================================ ===================================================

Synthesis gives 69,423 cells (9,998 um2). The power grid stage reports the
initial 907 rows cut into 3,863 pieces, the narrowest 10.3 um wide.

Global placement and the CI time
--------------------------------

Global placement took 27.5 minutes, with three trial placements running
beside it, and gave a setup WNS of -105.3 ps (TNS -1,636 ps) at SS before
repair. A trial with its output timestamped line by line shows where the time
goes. The placer of this OpenROAD reweights at two overflow points by
default, and each is a full repair of the design that the placer keeps:

.. code-block:: text

   22:39:38 [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   22:40:28         0 |     +0.0% |       0 |       0 |             0 |     70931
   22:44:28     final |     +1.1% |     644 |    1549 |           707 |         0
   22:47:28    Iter   |    Area   | Removed | Inserted |   Pins
   22:56:05     57600 |     -1.3% |     5389 |     2258 |      6558

The Nesterov iterations up to that point took 30 seconds. Each reweighting
point then spends about a minute on the timing update, 4 minutes on the
design repair, 3 more before the rebuffering and about 9 minutes rebuffering
64,158 pins, all on one core. Two trials tested whether the points can be
made cheaper:

====================================== ================ ============ ===========
Setting                                Time             WNS (ps)     TNS (ps)
====================================== ================ ============ ===========
Default (two points)                   27.5 min         -105.3       -1,636
One point, at 29% overflow             24.4 min         -97.5        -2,726
``-keep_resize_below_overflow 0``      same repair and  stopped      stopped
                                       rebuffering
====================================== ================ ============ ===========

One point saves about 3 minutes, because the rebuffering at a lower overflow
takes longer, and the TNS gets worse. The discarding mode runs the same
repair and rebuffering and only undoes them. The flow keeps the default, and
CI stays at about 30 minutes.

Clock tree
----------

The first tree, with every macro clock fed one level above the registers'
leaf buffers, left the index read clocks at 333 to 347 ps at SS against a
mean of 458 ps, and the request ports' path to the read address, whose
budget counts from the mean, 26.1 ps short:

.. code-block:: text

   458.13  458.13   clock network delay (propagated)
   450.00  908.13 v input external delay
   ...
          1274.49 v g_store_bank[3].u_index_store.u_sram.u_macro/raddr_in[5]
   333.42 1333.42   clock network delay (propagated)
           -26.06   slack (VIOLATED)

The index read data had 204 to 268 ps to spare on its way to ``req_ready``,
and only the read side is clocked by ``rclk``, so the read clocks can be
later. Three trees were built in turn:

=================================== =========== ============ ========================
Index read clock                    Setup WNS   Hold WNS     Worst hold endpoint
                                    after       after
                                    repair      repair
=================================== =========== ============ ========================
One level up (as route-2)           -26.1 ps    +6.6 ps
Beside the leaf buffers             +0.5 ps     -81.0 ps     ``ren_in`` from
                                                             ``req_valid``
One level up, 5 ``BUFx4``           +0.4 ps     -79.6 ps     ``ren_in``, read clock
                                                             88 ps after the mean
One level up, 2 ``BUFx4`` (kept)    -12.2 ps    -46.8 ps     pool write-data scan
                                                             input
=================================== =========== ============ ========================

With the read clocks late, the short path from ``req_valid`` to the read
enable misses hold, and the hold repair then stopped with ``RSZ-0064`` and
left other endpoints too. The kept tree has 5,180 hold buffers.

Global routing
--------------

Global routing ended with no overflow (M3 at 55.9% of its capacity, the most).

================= ============ ============
Figure            Before       After
                  repair       repair
================= ============ ============
Setup WNS at SS   -8.5 ps      +4.0 ps
Hold WNS          -63.1 ps     -42.2 ps (SS), -19.3 ps (FF)
Hold endpoints    many         2
failing
================= ============ ============

The two hold misses left are on the request ports: ``req_y[9]`` into
``u_fetch_accept.lookup_y[9]``, a register clocked late, and ``req_y[8]``
into an index macro.

Port skew
---------

On the global-route database 199 of the 1,304 registers on ``clk_core`` port
paths are more than 50 ps after the mean arrival (438.9 ps at SS, placement
parasitics), 60 to 104 ps after it: 163 fed by ``req_valid``, 34 on the
``pal_`` outputs and 2 on ``req_y``. None is more than 50 ps before it, and
none of the 1,248 ``clk_recon`` port registers is off by more than 28.5 ps.
Every late one hangs on the branch of ``clkbuf_3_7_0_clk_core_regs``, whose
input arrives at 369 ps against 313 to 328 ps at the other buffers of its
level, after 58 ps of wire from its driver ``clkbuf_2_3_0_clk_core_regs``,
and which then takes 62 ps to drive its 12 leaf buffers. The flow does not
correct that branch yet.

A trial on a copy of the global-route database fed that buffer from the net
above its driver. Every ``clk_core`` port register then came within 46.5 ps
of the mean, but the rest of the branch moved earlier too, and 17 pool
scheduling registers, which capture paths from the index read data, missed
setup by up to 49.5 ps (placement parasitics, before any repair). Splitting
the buffer's 12 loads between it and a copy left 93 registers late. Neither
went into the flow.

Detailed routing
----------------

Fillers and decaps first, then four iterations on 14 threads (1 hour 29
minutes of routing, at most 36.6 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30753.   (iteration 0, 26 min)
   [INFO DRT-0199]   Number of violations = 3928.    (iteration 1, 30 min)
   [INFO DRT-0199]   Number of violations = 2857.    (iteration 2, 21 min)
   [INFO DRT-0199]   Number of violations = 98.      (iteration 3, 12 min)

   Viol/Layer          M2     V2     M3     V4     M5
   CutSpcTbl            0      0      0      1      0
   EOL                  5      0      1      0      0
   Metal Spacing        3      0     19      0      2
   Recheck             10      0      4      0      0
   Short                7      1      5      0      0
   eolKeepOut          36      0      4      0      0

None of the 98 markers is on M4 beside a pool macro, where eco-1 had left
its 4.

ECO stage
---------

On the route's extracted parasitics, before any change, setup was 8.6 ps
short at one endpoint and hold 36.2 ps short at six. The ECO moved 12 clock
drivers to their loads, met setup with its 15 ps margin (+18.1 ps), left
hold 23.3 ps short on ``u_fetch_accept.lookup_x[7]`` after inserting 5 hold
buffers, and put 3 delay buffers on register inputs. Its detailed route then
stopped 15 minutes into its first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_compressor.shifted_4\[215\]$_DFF_P_/SE does not have access point

The ECO's own nets were 1,062, and this scan-enable pin is on none of them.
It is now listed in ``ECO_REROUTE_PINS`` (commit ``9ed962d``), as eco-1's
three pins were, but the ECO has not been run again. The final database of
this run is the route's (``make final FINAL_SOURCE=detail_route``, then
``make gds FINAL_SOURCE=detail_route``), with its 98 markers.

Final database and signoff
--------------------------

``route-3/layout.png`` shows the final database, with the 2.16 um gaps in
the pool columns. ``signoff run signoff/ibcref.toml --record`` (``-j 12``,
33 minutes) on the final database and GDS gave SIGNOFF FAIL with 19 checks
passed. The failed checks ``rtl``, ``grid``, ``parasitics`` and part of
``lvs`` fail only because their pending rows from eco-1 no longer match a
miss, and those rows are gone:

=========================== ============================ ===============================
Check                       eco-1                        route-3 (no ECO)
=========================== ============================ ===============================
rtl (registers paired)      128 registers off            passes (4 of 45,995 compare
                                                         points by random simulation)
Grid                        VDD and VSS in two pieces    connected
Static IR drop              not measured                 3.70% VDD, 3.15% VSS (estimate)
Setup at SS                 -38.0 ps, 12 endpoints       -8.6 ps, 1 endpoint
Hold                        met at SS, -28.0 TT,         -47.5 SS, -37.2 TT, -39.1 FF
                            -46.4 FF                     (``req_x[7]`` to ``lookup_x[7]``)
Port skew at SS             63.9 ps, 168 registers       64.9 ps, 22 registers
Clock-pin slew at TT        passes                       113.2 ps on 35 pins
Data slew                   2 pins                       35 pins, worst 1.80 ns
Router markers              4                            98
LVS                         6 opens                      9 shorts
Parasitics                  4 nets unrouted              passes
Power at TT                 92.6 mW                      92.7 mW (estimate)
=========================== ============================ ===============================

The misses that eco-1's ECO had cleared (clock-pin slew, data slew, most of
the router markers) are back, because this run's ECO did not land. The
drop's worst points are at the palette macro in the north-east corner for
VDD and at index macro 0 for VSS, both in the north band where the stated
macro powers sit under the fewest bumps; they have not been studied further.

The project's own checks on the final database and netlist pass: banned
cells, the floorplan targets (``check_floorplan: PASS``), SLVT on 191 of
77,257 cells (0.2%), and the scan shift through all 16 chains (14,334 flops,
2,656 shift cycles). The four-state simulation passes on the synthesized
netlist. CI (``.ci/run`` in a clean clone of ``c588bdf`` with an empty home
folder) passed in 1,770 s, with the ECO stage running beside it.

With the pending rows renewed, ``signoff run --only`` of the checks that
failed or stayed open (``lock,routing,lvs,ir`` and
``slack,clocks,electrical,grid,parasitics,rtl``, each with its own ``--out``)
gave OPEN for routing, lvs, ir, slack, clocks and electrical, and PASS for
grid, parasitics and rtl, so every miss is on the pending list.

Not run: the ECO stage with the pin listed, and the hand-off views from this
database.
