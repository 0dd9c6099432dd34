Routing run route-1
===================

The run took the placed database of ``place-1`` through the clock tree and
global routing into detailed routing, on the RTL of commit ``3225b2d`` and the
flow scripts of commit ``69b383d`` (``make detail_route``), with 8 OpenROAD
threads. It is the first pass beyond placement and was run to give the closure
work a measured start. It did not reach the final database: detailed routing
was stopped in its third iteration with 5,970 violations left, so no GDS,
extraction or full signoff run comes from it.

Clock tree
----------

The first tree hung each SRAM clock pin on the leaf net of the nearest
ungated register. The latencies at SS, from placement parasitics with the
clock wires on M5, were:

================ ====== ============ ====== =============================
Sinks            Count  Min to max   Mean   Note
================ ====== ============ ====== =============================
Ungated flops    1,609  366 to 567   416
Gated flops      11,461 352 to 458   408
SRAM clock pins  13     419 to 567   498    25 fF each on a register leaf
================ ====== ============ ====== =============================

The SRAM pins load 25 fF each, about as much as fifty flop clock pins, so the
leaf buffer that took three of them (the index macro of bank 0 and a pool
macro) was slow, and every input of those macros missed hold at SS and FF
(worst -220 ps on the pool write data). Two fixes were tried on the same
placed database:

================================== ============= ============= ===========
Macro clock pin                    Macros (mean) Flops (mean)  Worst hold
================================== ============= ============= ===========
On the nearest register's leaf     498           416 and 408   -220.4 ps
Own buffer, fed from the leaf's    455           419 and 408   -177.2 ps
input net
Own buffer beside the pin, fed     416           443 and 408   -145.6 ps
one level higher (kept)
================================== ============= ============= ===========

The kept form clocks the macros at the registers' mean on average, but its
buffers load the upper nets of the ungated tree, which moved the ungated flops
25 ps later. Neither form reaches the plan's 30 ps advance, because the
register tree itself spreads over 350 to 530 ps. The north-east corner, with
the palette read-out registers, is the latest (526 ps mean in its region).

After the tree the constraints were read again, so the port budgets count
from the mean clock arrival, and setup at SS and hold at both corners were
repaired:

=============================== ============ ============ ==============
Figure                          Before       After        Note
=============================== ============ ============ ==============
Setup WNS at SS                 -63.6 ps     +1.9 ps
Setup TNS                       -1,148 ps    0
Hold WNS (SS and FF)            -145.6 ps    -119.7 ps
Hold endpoints                  3,086        91
Hold buffers                                 10,274       plan: 3,400
Instances                       77,180       89,281
=============================== ============ ============ ==============

The hold buffers are three times the plan's estimate (review finding R7). The
91 endpoints left are the request registers ``u_fetch_accept.lookup_x`` and
``lookup_y``. Their input nets also carry the setup-critical path to the index
macro address, so the repair would not buffer them. The registers are clocked
about 100 ps after the mean arrival from which the input budget counts, which
also breaks the port skew limit of the clocks check.

Global routing
--------------

Global routing on M2 to M7 with the platform's 25% capacity reduction needed
10 extra iterations and ended with no overflow. The repair on the routed
parasitics then left:

.. code-block:: text

   Layer  Resource  Demand  Usage  Overflow
   M2       804939  258191  32.1%  0
   M3      1115094  518945  46.5%  0
   M4       859962  146956  17.1%  0
   M5       957912  310142  32.4%  0
   M6       725697  141807  19.5%  0
   M7       732633  113864  15.5%  0
   Total wire length 1,019,953 um

   worst slack max -6.56   tns max -65.64     (20 endpoints)
   worst slack min -123.57 tns min -1,207.72  (32 endpoints)

Global routing uses 28.7% of the routing resources, and the picture
(``route-1/layout.png``, cells after the global-route repair) shows where the
cells crowd: the channels beside the pool columns, the west band next to the
index macros and the crop area under the columns are full, while the south-west
corner and the region under the palette macro are empty. The placer's target
density of 0.60 holds on average only.

The worst setup path is still the request port to the index macro address, now
6 ps short because the macro clock (360 ps) is about 10 ps ahead of the mean
arrival (371 ps) from which the input budget counts:

.. code-block:: text

     1   20.94   92.74   51.24 1257.51 v _099241_/Y (AO21x2_ASAP7_75t_SL)
                 85.03   23.73 1281.24 v g_store_bank[3].u_index_store.u_sram.u_macro/raddr_in[4]
                        360.30 1360.30   clock network delay (propagated)
                        -55.00 1275.30   library setup time
                                 -5.94   slack (VIOLATED)

The worst hold paths are the request registers, whose clock arrives 131 ps
after the mean:

.. code-block:: text

    501.86  501.86   clock network delay (propagated)
            509.86 ^ u_fetch_accept.lookup_x[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          -395.70   data arrival time
          -123.57   slack (VIOLATED)

``signoff run signoff/ibcref.toml --early`` on the global-route database
passes its placement, constrained, exceptions and sdc checks (62,958 timed
endpoints, 16 exceptions covering 704 endpoints). It times with ideal clocks
and no parasitics, as an early run does.

Detailed routing
----------------

Detailed routing ran with the fillers and decaps placed first (119,310 of
them), so that the router sees the decaps. The first iteration took 50 minutes
on 8 threads and 33.7 GB, and left 39,157 violations, most of them on M2:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 39157.
   [INFO DRT-0267] cpu time = 06:21:57, elapsed time = 00:49:38, memory = 33735.71 (MB)

                     M1     M2     M3     M4     M5     M6
   Recheck           14   5145      0   3392      0   1057
   Short              0   2895    105   1121     26    267
   eolKeepOut         0  13527      0   1545      0    786

The second iteration took 62 minutes (peak 39.8 GB) and left 7,685
violations. The third was at 80% with 5,970 after 32 minutes when the run was
stopped, 3 hours 20 minutes after detailed routing began, to keep the
session's time for the checks. At that rate the route would have needed
several more hours.

A second detailed route of the same global routes, without the fillers and on
6 threads, was stopped after 55 minutes still in its first iteration, at
30.6 GB. The fillers are therefore not what makes the router slow and large.
The violations on M2 in the crowded channels, and the 11,500 hold buffers in
them, are what the next run must address first.

.. code-block:: text

   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 7685.
   [INFO DRT-0267] cpu time = 07:59:29, elapsed time = 01:02:04, memory = 37050.00 (MB), peak = 39789.98 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 80% with 5970 violations.
       elapsed time = 00:32:11, memory = 37688.47 (MB).

Results
-------

=============================== ==================== ==================
Figure                          After the clock tree After global route
=============================== ==================== ==================
Setup WNS at SS                 +1.9 ps              -6.6 ps
Setup TNS                       0                    -65.6 ps
Setup endpoints failing         0                    20
Hold WNS (SS and FF)            -119.7 ps            -123.6 ps
Hold TNS                        -2,344 ps            -1,208 ps
Hold endpoints failing          91                   32
Slew violations                 6                    22
Instances                       89,281               90,578
Hold buffers                    10,274               11,543
Overflow                        not routed           0
=============================== ==================== ==================

Hold buffers are counted by instance name (``hold`` and a number), as the
repair names them. Parasitics are estimated from placement and from the global routes, and the
SRAM timing rests on the typical-only views with a 10% derate, so every figure
here is an estimate.

What follows
------------

- The register tree must spread less. The clock tree is built with the
  registers in two trees (ungated, and each gate's branch), and the ungated
  registers near the index macros and the palette read-out are 100 to 130 ps
  late. Both are port registers, so the port skew limit of the clocks check
  fails with them, and they set the hold misses at the request port.
- Fewer hold buffers follow from the same fix. 10,274 of them, three times the
  plan's estimate, also crowd the channels in which detailed routing is
  slowest.
- Detailed routing must converge in less than an hour. Leaving the fillers
  out did not speed up its first iteration, so the M2 end-of-line and short
  violations are to be read by region, against the cell density of the
  channels, before the next run.
- The ECO stage (``flow/eco.tcl``) and the final stage are written but have
  not run, because no routed database exists yet.
