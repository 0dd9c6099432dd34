Run vt-3
========

The run took route-4's ECO database and extracted parasitics (frozen RTL
``a375cc4``, flow of commit ``9c8ab24`` up to the ECO) and ran the flavour
swap stage of commit ``56ae748``, the final stage, the GDS and the views with
``make gds views THREADS=8``, then the full ``signoff run --record``. No wire
changed after the ECO route, so route-4's layout picture
(``runs/route-4/layout.png``) shows this database too.

Cause
-----

Route-4 missed two checks. Setup at SS missed by 7.8 ps on the request path
to the read address of index macro 1, and port skew at SS was 64.6 ps
against 50 ps on 29 of 1,318 port registers:

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.064638 ns (at most 0.05), g_lane[0].u_lane.g_middle[1].slot[81]$_DFF_P_/CLK at 0.3195, mean 0.3842; 29 of 1318 port registers over

The registers that count are those that a port reaches at their data or scan
input, and those that start a path to an output. There are 1,318 in the core
domain: 912 ``ref_data`` output registers, the pool bank registers behind the
request inputs, the palette and residency outputs, and the first register of
each core scan chain. The early side was two scan chain heads behind clock
gates (``slot[81]`` of lane 0 and ``block_data[97]``), the late side the
pool bank registers on leaves 63 to 78 of the core tree and the palette
output registers. A change of flavour of a clock buffer moves its loads by
about 10 ps at SS (``clkbuf_leaf_67``, L to SL, 451.6 to 442.2 ps) and keeps
every wire, so the swap stage, which already works on the routed database,
got a pass that brings the port registers' clocks towards their mean.

Fix
---

The new first pass of ``flow/eco_vt.tcl`` takes every port register more
than half of 3.8% of the period from its clock's mean, farthest first, and
gives its clock buffer, or the first buffer above it that has a twin, one
flavour slower or faster. A swap stays when the sum of the distances past
3.8% falls, the largest distance grows by no more than 1 ps, the buffer's
load slew stays under 55 ps or as it was, and the worst setup and hold slack
stay above 5 ps and 3 ps or as they were. The first form of the pass took
only the registers over 3.8%. On route-4's ECO database it made 20 swaps,
and ``signoff run --only slack,clocks,electrical`` on its database gave
49.7 ps at SS, with ``block_data[97]`` the earliest. Taking the registers
past half the target too lets the pass slow the ``ref_data`` leaves under
``u_crop.out_clock``, which raises the mean towards the late side. In the
flow's own timing:

.. code-block:: text

   eco_vt: clk_core pass 1, 1318 port registers, mean 398.9 ps, largest distance 66.7 ps, 255 over 38.0 ps
   eco_vt: clk_core pass 2, 1318 port registers, mean 397.5 ps, largest distance 47.1 ps, 47 over 38.0 ps
   eco_vt: clk_core pass 3, 1318 port registers, mean 397.6 ps, largest distance 44.0 ps, 39 over 38.0 ps
   eco_vt: 36 clock buffers given another flavour for port skew
   eco_vt: pass 1, 16 setup paths under 5 ps, 24 cells made faster

Of the 36 clock buffers, 17 became SL: 15 leaves of the core tree on the
late side, among them those of the pool bank and palette registers, and the
branch buffers ``clkbuf_3_6_0`` and ``clkbuf_3_7_0``. The other 19 became R:
five buffers of the gated clocks of the two scan chain heads, the branch
buffer ``clkbuf_2_1__f`` and 12 leaves of ``u_crop.out_clock``, which drive
``ref_data`` registers, and one leaf of the core tree. The hold and setup
passes that follow made 7 cells slower for hold and 28 faster for setup. The
stage took 21 minutes on 8 threads.

Before this, the final database with the setup pass alone (commit
``2be01cd``) was also signed off in full: setup +6.5 ps at SS, hold +3.8 ps
at FF, port skew still 64.6 ps, and every other check passed.

Signoff
-------

The first full run, with the two route-4 rows still in the pending file,
failed only on those rows:

.. code-block:: text

   fail pending/setup/*: nothing fails under the pending row ibcref:slack:setup/*: remove the row
   fail pending/port_skew/*: nothing fails under the pending row ibcref:clocks:port_skew/*: remove the row
   pass port_skew/func/SS/clk_core 0.038653 ns (at most 0.05), block_data[97]$_DFF_P_/CLK at 0.3456, mean 0.3842; 0 of 1318 port registers over

============================ ================= ==================
Figure (signoff)             route-4           vt-3
============================ ================= ==================
Setup at SS                  -7.8 ps (3)       +6.5 ps
Hold at FF                   +3.8 ps           +3.4 ps
Hold at TT                   +10.8 ps          +10.8 ps
Hold at SS                   +13.4 ps          +13.4 ps
Port skew at SS              64.6 ps (29)      38.7 ps
Port skew at TT              45.4 ps           30.0 ps
Port skew at FF              38.7 ps           30.3 ps
Clock pin slew at TT         51.8 ps           51.8 ps
Static IR drop, VDD and VSS  2.35%, 2.13%      2.36%, 2.13%
Power of the workload        92.8 mW           92.9 mW
SLVT cells                   212 of 78,025     232 of 78,025
============================ ================= ==================

The pending file was then removed, and the full run repeated on the same
database gave the same figures and passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 408 s
   PASS  clocks       16 of 16 items passed, 988 s
   SIGNOFF PASS ibcref: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks pass on the final database and netlists: no banned
cell, the floorplan targets, SLVT on 232 of 78,025 cells (0.3%), the scan
shift through 16 chains of 14,334 flops, and the four-state simulation.

What was not run or not checked
-------------------------------

The flow's timer and signoff disagree on the arrival at registers behind
clock gates by about 10 ps, and the pass aims at 3.8% of the period for that
reason. The cause of the difference was not looked into. The hand-off views
were written from the final database but not read back into any test.
