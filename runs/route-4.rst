Run route-4
===========

The run built the frozen RTL (``a375cc4``) with the committed flow from
synthesis to the final database, GDS and views. It is the first full run with
the power grid of commit ``7e0751d`` (VDD and VSS straps alternating every
5.4 um on M8 and M9), the ECO's slew margin, the flavour swap stage after the
ECO (``flow/eco_vt.tcl``, commit ``3f2bf35``) and the ECO's clock pin edits of
commit ``8255c3c``. Synthesis, floorplan, scan insertion, placement and the
clock tree ran on 8 threads, the detailed route and the ECO on 14.

Placement, clock tree and first route
-------------------------------------

Global placement and the clock tree gave route-3's figures exactly, because
nothing before the power grid's M8 and M9 straps changed and the placer does
not see those layers. Global routing gave -5.2 ps of setup and -47.6 ps of
hold before the ECO (route-3: +4.0 and -42.2 ps), with no overflow and
1,088,944 um of wire. The first detailed route took 1 hour 50 minutes and
37.0 GB at its peak and left 96 markers after its 4 iterations (route-3: 98):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29678.
   [INFO DRT-0199]   Number of violations = 4091.
   [INFO DRT-0199]   Number of violations = 2928.
   [INFO DRT-0199]   Number of violations = 96.

ECO and its clock pin edits
---------------------------

In run eco-2 three register clock pins stayed over the 60 ps slew limit at
TT after the ECO had moved every far clock buffer to its loads' centre. Each
was far from its driver (``ref_data[470]`` 113 um from its leaf buffer), and
moving a buffer that drives a dozen near loads and one far load does not
shorten the far wire. The ECO now takes each register that still lies more
than 50 um from its clock driver after the moves, and connects it to the
nearest leaf of its own clock within 30 um whose output edge is no later than
the register's edge and at most 50 ps ahead of it. A register without such a
leaf gets a ``BUFx4`` of its own halfway along the wire. The incremental
global route is opened before these edits, so that every clock net they touch
gets new guides. On route-4's database:

.. code-block:: text

   eco: 18 clock nets over the slew target, 15 drivers moved to their loads
   eco: 1411 clock leaf buffers
   eco: g_lane[3].u_lane.g_decoder[0].u_decoder.held$_SDFF_PP0_/CLK to delaybuf_15_clk_core
   eco: ref_data[470]$_DFF_P_/CLK to clkbuf_leaf_0_u_crop.out_clock
   eco: ref_data[711]$_DFF_P_/CLK to clkbuf_leaf_33_u_crop.out_clock
   eco: 3 far clock pins moved to a nearer leaf, 5 given a buffer
   eco: 4 delay buffers on 30376 register and macro inputs
   eco: 1217 nets touched, wires of all 79201 routed signal nets removed

The five buffered registers are two ``g_lane[3]`` tap registers and three
write data registers of pool bank 1. The first attempt of the ECO stopped at
once, because the running make had read the settings before the new
variables were added; the stage console now goes to ``build/flow/eco.out``,
so such an error shows (commit ``9c8ab24``).

On the first route's parasitics the ECO found, and its repairs left:

=========================== ============ ============
Figure (ECO's own timing)   Before       After repair
=========================== ============ ============
Setup WNS at SS             -23.4 ps     +4.1 ps
Setup endpoints failing     4            0
Hold WNS                    -44.8 ps     +0.6 ps
Hold endpoints failing      12           0
Slew violations             90           3
=========================== ============ ============

The route from the guides cleared every marker in 7 iterations (2 hours 1
minute on 14 threads, 41.2 GB at its peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30072.
   [INFO DRT-0199]   Number of violations = 4077.
   [INFO DRT-0199]   Number of violations = 2791.
   [INFO DRT-0199]   Number of violations = 89.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.

Flavour swaps
-------------

On the ECO's extracted parasitics the swap stage found three hold paths
under 3 ps (-3.1 ps at worst) and made seven registers one flavour slower
(six launching registers and one capturing write data register of pool
bank 1), which met hold with +3.8 ps. One inverter was made faster for a
load over 310 ps of slew. Setup was 16.2 ps short in the flow's own report,
on the same request path as below, and the stage did not yet touch setup.

Signoff
-------

The full ``signoff run --record`` on the final database and GDS, in both
modes at SS, TT and FF, failed two checks:

.. code-block:: text

   FAIL  slack        35 of 37 items passed, 522 s
           fail setup/func/SS: -0.007798 ns (at least 0), req_y[9] to g_store_bank[1].u_index_store.u_sram.u_macro/raddr_in[3]; 3 of 30416 endpoints miss, by 0.01261 ns in all
           fail pending/hold/*: nothing fails under the pending row ibcref:slack:hold/*: remove the row
   FAIL  clocks       15 of 17 items passed, 1273 s
           fail pending/slew/*: nothing fails under the pending row ibcref:clocks:slew/*: remove the row
           fail port_skew/func/SS/clk_core: 0.064638 ns (at most 0.05), g_lane[0].u_lane.g_middle[1].slot[81]$_DFF_P_/CLK at 0.3195, mean 0.3842; 29 of 1318 port registers over

Hold is met at every corner for the first time (+3.8 ps at FF, +10.8 ps at
TT, +13.4 ps at SS), and so is the clock slew limit: the three pins that
missed it in eco-2 now have a nearer driver. The grid of commit ``7e0751d``
passes the grid, routing, DRC and LVS checks, and the static IR drop is
2.35% on VDD and 2.13% on VSS (estimate), as trial grid-1 predicted. Every
other check passed. The project's own checks pass on the final database and
netlists: no banned cell, the floorplan targets, SLVT on 212 of 78,025 cells
(0.3%), the scan shift through 16 chains of 14,334 flops, and the four-state
simulation.

============================ ================= ==================
Figure (signoff)             eco-2             route-4
============================ ================= ==================
Setup at SS                  +10.5 ps          -7.8 ps (3)
Hold at FF                   -10.0 ps (7)      +3.8 ps
Hold at TT                   -0.8 ps (2)       +10.8 ps
Clock pin slew at TT         94.5 ps (3 pins)  met
Data slew                    4 pins over       met
Port skew at SS              61.5 ps (58)      64.6 ps (29)
Static IR drop, VDD and VSS  3.70%, 3.15%      2.35%, 2.13%
Router markers               0                 0
============================ ================= ==================

The setup miss is the request path from ``req_y`` to the read address of
index macro 1, which eco-2 passed by 10.5 ps. It carries four ``BUFx2``
hold buffers of the slow flavour (``hold18229``, ``hold18432``,
``hold18238``, ``hold18239``), which serve hold on the request registers
that share its nets, about 125 ps of the path. Port skew has fewer
registers over the limit but a worse figure. Its worst register is the same
as in eco-2, a lane slot register on an early leaf, and the late side is
still the branch of the core tree that feeds the pool bank registers behind
``req_valid``. Neither the ECO nor the swap stage changes the tree's
structure, so the fix belongs in the clock tree stage.

Trial vt-2: setup by flavour
----------------------------

Commit ``2be01cd`` gives the swap stage a setup pass: every setup path under
5 ps in the stage's own timing gets its cells one flavour faster, most hold
room first, and a swap stays only while the cell's output keeps 7.5 ps of
hold. The stage was run again, outside the build, on route-4's ECO database
and parasitics, and its database timed by ``signoff run --only
slack,clocks,electrical``:

.. code-block:: text

   eco_vt: pass 1, 11 setup paths under 5 ps, 21 cells made faster
   eco_vt: pass 2, 2 setup paths under 5 ps, 3 cells made faster
   eco_vt: pass 3, 1 setup paths under 5 ps, 1 cells made faster

Of the 25 swaps, 22 are R to L (nine of them hold buffers) and three are L
to SL.

=============================== ============== ==============
Figure (signoff, mode func)     route-4        vt-2
=============================== ============== ==============
Setup at SS                     -7.8 ps (3)    +6.5 ps
Hold at FF                      +3.8 ps        +3.8 ps
Hold at TT                      +10.8 ps       +10.8 ps
=============================== ============== ==============

The trial's ``slack`` check failed only on the hold row of the pending file
that route-4 made stale, and its ``electrical`` check passed. Its ``clocks``
check gave route-4's figures (clock pin slew met, port skew 64.6 ps on 29
registers). DRC, LVS and the other checks were not run on the trial's
database.

What was not run or not checked
-------------------------------

The hand-off views were written from the final database but not read back
into any test. The ECO's clock edits were judged by signoff's clock checks
on the final database only; the slews of the five new clock nets and the
three re-homed pins were not listed separately. The DRC deck ran on 90 of
the die's 450 windows, as signoff draws them.
