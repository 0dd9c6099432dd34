Clean run clean-2
=================

SIGNOFF PASS, with the project's own checks passing. ``make signoff`` at
commit ``3bfba89``, in the build folder of run
``clean-1``. That folder was empty when ``clean-1`` started at commit
``7717531``. Synthesis, the floorplan, the grid, the taps, scan, global
placement, repair and detailed placement were built there and have the same
inputs (the same hashes) at ``3bfba89``, so ``make`` kept them. Every stage
from the clock tree on was built at ``3bfba89``. Those stages have been run
twice from the same input with the same result (``doc/flow.rst``), so a run
from an empty folder at ``3bfba89`` builds the same databases up to there.

Tree stage
----------

Commit ``3bfba89`` feeds each index macro's read clock from the clock net,
one level above the leaf buffers, whose driver is nearest the macro, spreads
its delay cells along the line from that driver to the macro's buffer, and
takes delay cells out while the read clock comes more than 40 ps (plus half a
cell's delay) after the port budgets' reference register at SS. From
``reports/cts_macro_delay.txt``:

.. code-block:: text

   g_store_bank[0] rclk: kept 0 delay cells, 36.6 ps after the reference register
   g_store_bank[1] rclk: kept 0 delay cells, 34.0 ps after the reference register
   g_store_bank[2] rclk: kept 1 delay cells, 55.0 ps after the reference register
   g_store_bank[3] rclk: kept 1 delay cells, 36.9 ps after the reference register

In ``clean-1`` the same read clocks came 1 to 181 ps after the registers'
mean. The stage ended at +0.44 ps of setup (``req_x[5]`` to index macro 0's
read address) and -120.3 ps of hold on 86 endpoints, which the global
routing stage repairs.

Global routing
--------------

.. code-block:: text

   clock_mend: 19 clock nets over the slew target, 11 drivers moved to their loads
   clock_mend: 3 far clock pins moved to a nearer leaf, 5 given a buffer
   global_route: 1304 hold buffers on the branches of 906 endpoints, 3 endpoints left
   global_route: 4 hold buffers on the branches of 10 endpoints, 7 endpoints left
   worst slack max 1.46    (req_x[6] to index macro 0's read address)
   worst slack min 6.04
   setup violations 0, hold violations 0, slew violations 1, overflow 0

Before its repairs the stage had -50.0 ps of setup and -98.0 ps of hold.
``clean-1``'s stage ended at -0.05 ps and -42.3 ps, and ``grt-1`` (on
``rebuild-2``'s tree) at -1.0 ps and +8.4 ps.

Detailed routing and ECO
------------------------

The first detailed route ran its four iterations in 1 h 33 min on 14 threads
(30,016, 3,834, 2,893 and 104 markers), with a peak of 37.0 GB, and left the
last 104 markers to the ECO's route. On its extracted parasitics:

.. code-block:: text

   corner ss worst slack max 36.21 tns max 0.00
   corner ss worst slack min -3.80 tns min -3.80
   corner ff worst slack max 216.04 tns max 0.00
   corner ff worst slack min -12.75 tns min -43.37

The ECO found 13 slew violations (16 buffers) and 299 hold endpoints (160
hold buffers), and no setup violation. Before its route, on its own view,
it left +3.23 ps of setup at SS and +10.02 ps of hold at FF with no
violation. It touched 870 nets and routed them again, with 2,200 kept nets
that meet an M2 pin away from its access point. Port clock spread at SS was
still 64.5 ps (``block_data[88]``), which the swap stage brings in.

The ECO's route took seven iterations (10,448, 1,743, 1,407, 60, 7, 7 and 0
markers), and the whole stage 1 h 27 min on 14 threads. On its extracted
parasitics:

.. code-block:: text

   corner ss worst slack max 3.29 tns max 0.00
   corner ss worst slack min 13.33 tns min 0.00
   corner ff worst slack max 205.97 tns max 0.00
   corner ff worst slack min 3.31 tns min 0.00

Hold at FF moved from +10.02 ps before the route to +3.31 ps after it, and
setup at SS from +3.23 ps to +3.29 ps. The route itself took 1 h 10 min,
with a peak of 41.3 GB (``eco-3``'s database after its route had -9.4 ps of
hold at FF).

Flavour swaps
-------------

.. code-block:: text

   eco_vt: clk_core pass 1, 1318 port registers, mean 403.7 ps, largest distance 64.0 ps, 341 over 45.0 ps
   eco_vt: clk_core pass 3, 1318 port registers, mean 403.9 ps, largest distance 49.5 ps, 1 over 45.0 ps
   eco_vt: 46 clock buffers given another flavour for port skew
   eco_vt: pass 1, 31 hold paths under 9 ps, 22 cells made slower
   eco_vt: pass 1, 5 setup paths under 5 ps, 5 cells made faster

After the swaps the stage's own view gave +5.52 ps of setup at SS, +7.68 ps
of hold at FF, and port clock spreads of 49.5 ps at SS and 42.2 ps at FF on
``clk_core``. The skew pass stopped after its three passes with one port
register (``block_data[88]``) still over its 45 ps aim, 0.5 ps inside the
specification's 50 ps.

Sign-off
--------

The signoff run of ``make signoff`` (``signoff run signoff/ibcref.toml``,
both modes, SS, TT and FF) ended:

.. code-block:: text

   22:19:36 PASS  goals        5 of 5 items passed, 0 s
   22:19:36 PASS  record       18 of 18 items passed, 0 s
   22:19:37 SIGNOFF PASS ibcref: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check held the run's figures against ``runs/signoff.csv`` as
committed (run ``vt-3``'s), because ``make signoff`` at ``3bfba89`` did not
pass ``--record``. A second ``signoff run signoff/ibcref.toml --record`` on
the same build then wrote ``runs/signoff.csv`` and ended ``SIGNOFF PASS
ibcref: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. Commit ``f284a33`` makes ``make signoff`` pass ``--record``.

============================ ===============================================================
Item                         Figure
============================ ===============================================================
Setup, func, SS              +4.62 ps, ``req_valid`` to bank 0's ``schedule_remaining[1][0]``
Setup, func, TT / FF         +141.2 ps / +205.4 ps, ``req_x[7]`` to an index read address
Hold, func, SS               +13.33 ps, ``event_lines[665]`` to a pool write data register
Hold, func, TT               +9.87 ps, ``scan_in[4]`` to a scan input of lane 0
Hold, func, FF               +7.68 ps, ``u_crop.chroma_store[373]`` to ``ref_data[877]``'s scan input
Shift mode                   setup +205.1 ps at SS, hold as in the functional mode
Port skew, ``clk_core``      49.55 ps at SS (``block_data[88]``), 42.0 ps at TT, 42.2 ps at FF
Port skew, ``clk_recon``     13.4 ps at SS, 9.4 ps at TT, 6.9 ps at FF
Clock pin slew at TT         57.4 ps (``u_compressor.shifted_4[197]``)
Static IR drop at TT         2.36% on VDD (16.5 mV), 2.14% on VSS (15.0 mV)
Die area                     44,665 um2 (179.226 x 249.210 um)
Placed cells                 77,851 (fillers, decaps and taps aside), 57.5% utilization
Wire                         911,226 um, 0 router markers, signoff DRC and LVS pass
Power of the workload        92.85 mW at TT (SRAM macros 63.15 mW, estimate)
Clock insertion delay        ``clk_core`` 404 / 299 / 240 ps, ``clk_recon`` 204 / 148 / 117 ps
                             at SS / TT / FF
============================ ===============================================================

Port skew at SS is 0.45 ps inside the specification's 50 ps. It is the
figure with the least room, and the swap stage's three passes ended with one
register over their 45 ps aim.

Own checks
----------

``make signoff`` then ran the project's own checks on the build, and ended
``signoff: every check passed`` (exit 0) at 22:25:46:

.. code-block:: text

   check_cells: PASS
   check_floorplan: PASS
   slvt_share: PASS SLVT on 186 of 77851 cells (0.2%), limit 28.0%
   scan_shift: PASS 16 chains, 14334 scan flops, 2656 shift cycles (build/flow/final.v, compile 215 s, total 226 s)
   four_state: PASS on the netlist build/flow/synth.v in 33 s
   check_views: PASS 1276 signal pins agree in all five views
   check_views: PASS 1047 arcs (2094 delay tables) ordered ff < tt < ss

``make check-pin-tables`` passed on the final database (1,276 pins on their
edge, layer and place), and ``make views-readback`` passed on the run's
views. ``make test`` (``.ci/run`` in a clean clone with an empty home folder)
passed in 751 s at commit ``4583441``, beside the swap stage.

Stages
------

=============== ========== ====================================
Stage           Started    Time
=============== ========== ====================================
synth           14:54:56   4 min (``clean-1``)
floorplan to    14:59:09   1.5 min (``clean-1``)
scan
global_place    15:00:38   25.5 min (``clean-1``)
repair          15:26:12   3 min (``clean-1``)
detail_place    15:29:17   1.5 min (``clean-1``)
cts             17:18:54   11 min
global_route    17:29:55   26 min
detail_route    17:55:46   1 h 42 min on 14 threads
eco             19:38:11   1 h 27 min on 14 threads
eco_vt          21:05:20   32 min
final, GDS,     21:37:47   13 min
views
signoff         21:50:42   29 min
own checks      22:19:37   6 min, ended 22:25:46
=============== ========== ====================================
