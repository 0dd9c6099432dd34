ECO run eco-2
=============

The run took the routed database of run route-3 (frozen RTL ``a375cc4``, flow
of commits ``7900895`` to ``c588bdf``) through the ECO stage of commit
``f16ef9a`` on 14 threads (``make final``, then ``make gds``), and through a
full ``signoff run --record`` and ``make signoff``. It is the first ECO that
got through its detailed route since the flow was rebuilt stage by stage.

Why the route starts from the guides
------------------------------------

Both earlier ECO routes kept the wires of every net that the ECO had not
touched, and both stopped with the router's error on a pin of such a net:

.. code-block:: text

   [ERROR DRT-1231] Pin u_compressor.shifted_4\[215\]$_DFF_P_/SE does not have access point

eco-1's first attempt stopped in its third iteration on three register pins,
and route-3's ECO stopped 15 minutes into its first iteration. The ECO of run
route-3 was run again up to its route to look at that pin. Its cell was not
moved, and the cells next to it in its row kept their places and fillers. The
nearest changes were a hold buffer and a clock leaf buffer 5 um away, so the
cause could not be pinned on a neighbour. The ECO now removes the wires of all
78,723 routed signal nets and routes them from their guides, as the first
route does, and the list of pins in ``ECO_REROUTE_PINS`` is gone. The route's
iteration limit went from 64 to 32, because eco-1's router spent iterations 6
to 63 on 4 markers that it never cleared.

The same look at the route's database showed that the 1.8 ns slew on the
``header_position[3][5]`` registers of the lanes is one net: synthesis maps
every constant to one tie cell (``hilomap -singleton``), and the constant-zero
net ran from one ``TIELOx1`` to 52 pins across the die, 48 of them the
reserved bits of the index write data. The design repair leaves tie nets
alone, so the ECO now gives each tie load its own tie cell
(``repair_tie_fanout``).

ECO stage
---------

.. code-block:: text

   eco: 16 clock nets over the slew target, 12 drivers moved to their loads
   [INFO RSZ-0042] Inserted 52 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
          6* |   0 |   3 |   0 |   0 |   0 | +0.0% |  18.092 | ...
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: 3 delay buffers on 30376 register and macro inputs
   eco: 1116 nets touched, wires of all 78723 routed signal nets removed

On the route's parasitics, before any change, setup was 8.6 ps short at one
endpoint and hold 36.2 ps short at six. The hold repair left 23.3 ps on
``u_fetch_accept.lookup_x[7]``, and the delay loop then put three ``BUFx2`` on
its data pin. A separate run of the same steps without the tie split, timed
with the route's parasitics for every net that kept its wire, gave a worst
hold slack of +10.0 ps. The stage writes no timing report after its repairs,
so the table below starts from the final database.

The detailed route cleared every marker in 8 iterations:

============ =========== ==========
Iteration    Markers     Minutes
============ =========== ==========
0            30,719      33
1            4,202       40
2            2,777       23
3            63          14
4 to 7       11, 8, 8, 0 4
============ =========== ==========

It took 1 hour 54 minutes on 14 threads, at most 40.1 GB, with a one-thread
trial placement beside it. The first two iterations ran 25% slower than the
same iterations of route-3's route, and the marker counts after them were
within 10%.

Final database and signoff
--------------------------

``eco-2/layout.png`` shows the final database. ``signoff run
signoff/ibcref.toml --record`` (``-j 12``, 29 minutes) gave SIGNOFF FAIL with
22 checks passed. Routing, lvs and slack failed partly because their pending
rows from route-3 no longer matched a miss (setup, router markers, LVS
shorts). Those rows are gone and the others carry this run's figures:

=========================== =============================== ===============================
Check                       route-3 (no ECO)                eco-2
=========================== =============================== ===============================
Setup at SS                 -8.6 ps, 1 endpoint             +10.5 ps
Hold                        -47.5 SS, -37.2 TT, -39.1 FF    met at SS, -0.8 TT (2),
-10.0 FF (7)
Port skew at SS             64.9 ps, 22 registers           61.5 ps, 58 registers
Clock-pin slew at TT        113.2 ps on 35 pins             94.5 ps on 3 pins
Data slew at SS             35 pins, worst 1.80 ns          4 pins, worst 327.6 ps
Router markers              98                              0 (routing check passes)
LVS                         9 shorts                        passes
DRC                         passes                          passes
Static IR drop              3.70% VDD, 3.15% VSS            3.70% VDD, 3.15% VSS
Power at TT                 92.7 mW                         92.8 mW (estimate)
=========================== =============================== ===============================

The flow's own final report gives -4.5 ps of setup on the request paths into
the index read address, where signoff gives +10.5 ps. Both time the port from
the registers' mean clock arrival, and the two means differ by about 17 ps.

Routing every net again moved the slack that the ECO had repaired against.
Endpoint by endpoint, against the ECO's own view before the route:

.. code-block:: text

   setup 31984 p1 -30.0 p5 -9.5 median 0.1 p95 20.2 p99 43.9 min -63.7 max 85.5
   hold  31972 p1 -33.2 p5 -14.2 median -0.0 p95 3.6 p99 22.0 min -42.6 max 48.5

The hold change comes mostly from the clock nets, which were routed again too:
the earliest clock arrival at FF moved by -32.6 ps or more on 1% of the 14,347
register clock pins. The worst hold endpoint,
``g_lane[0].u_lane.g_spill[0].copy_used`` (scan input), had +17.0 ps before
the route and -10.0 ps after it, because its own clock arrived 22.3 ps later
(early arrival at FF from 218.2 to 240.5 ps) while its launching register's
did not move. The ECO should keep the wires of the clock nets that it does not
touch, or repair hold with a margin that covers the change, and the next ECO
run has to show which.

The project's own checks and the hand-off views are in the ``make signoff``
run described in the README.

Not run: a second ECO pass on this database for the 9 hold endpoints and the 4
data and 3 clock pins over their slew limits. The IR drop and port skew need
changes in the power grid and clock tree stages, before the route.

Port skew, by group
-------------------

The clock arrivals of the 1,318 ``clk_core`` port registers were read back
from the signoff run's SS timing data of mode ``func`` (the register clock
pins and the worst path of each endpoint) by a scratch script. Against their
mean of 374.2 ps, 80 registers lie more than 50 ps from it (the check's own
mean is 376.8 ps, which leaves 58 over):

============================================== ======== ===== ===============
Group                                          Side     Count Worst (ps)
============================================== ======== ===== ===============
Pool bank schedule registers fed by req_valid  late     47    +57.3
``pal_data`` output registers                  late     28    +59.4
``pal_index`` output register                  late     1     +60.0
Registers on ``req_y``                         late     2     +53.0
First flops of scan chains 1 and 2             early    2     -58.9
============================================== ======== ===== ===============

In mode ``func`` the scan inputs and outputs carry port delays, so the first
and last flop of each chain are port registers too. The chains are stitched
again after the clock tree by location, which puts a chain's ends wherever its
leaf clusters lie, and two of them landed on leaves 54 and 59 ps early. The
late groups are the branch found in run route-3 (``req_valid`` loads) and the
palette output registers in the north-east corner. The next clock tree run has
to choose chain ends on leaves near the mean and bring the palette outputs'
leaves earlier; neither has been tried.

Clock pins over the slew limit
------------------------------

A scratch timing script on the same database (with the flavour swaps of trial
vt-1, which change no clock buffer) listed every register clock pin over 70 ps
of slew at SS. There are two, and each is far from its driver:

=================================== ======= ========================================== ============
Clock pin                           Slew SS Driver                                     Distance
=================================== ======= ========================================== ============
``ref_data[470]`` register          105 ps  ``clkbuf_leaf_45_u_crop.out_clock``        about 113 um
                                            (BUFx8, 12 loads)
``g_lane[3]`` decoder 0 ``held``    91 ps   ``clkbuf_3_2_0_clk_core_regs``             about 64 um
register                                    (BUFx12, 6 loads)
=================================== ======= ========================================== ============

The output register sits at y = 132 um on a leaf whose buffer is at
y = 22.7 um, and the decoder register hangs on a level-3 buffer of the core
tree with no leaf of its own. The ECO's move of far clock buffers takes each
buffer to its loads' centre, which does not help a single far load. Such a
pin needs a leaf buffer beside it, or the tree's clustering has to keep it
off a far leaf. Neither has been tried.
