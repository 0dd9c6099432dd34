Flavour swap trial vt-1
=======================

The trial ran the new stage ``flow/eco_vt.tcl`` (commit ``3f2bf35``) on
the final database of run eco-2, with that run's extracted parasitics, on 2
threads (``make flow-run`` with the stage's settings). The swapped database
was then timed by ``signoff run --only slack,clocks,electrical``. No wire was
touched, so the run needed no routing, DRC or LVS to judge its timing.

Cause
-----

Eco-2's ECO met hold before its route, and routing every net again moved some
clock arrivals by up to 37 ps. Seven endpoints then missed hold at FF, the
worst by 10.0 ps, and four load pins had slews up to 327.6 ps against the
320 ps limit. A hold buffer or a larger driver needs a new route, which in
this flow means the whole design again. The L, R and SL flavours of a cell
have the same outline and pins and differ only in the implant, so a change of
flavour keeps every wire. The stage slows the cells of each failing hold path
by one flavour, where their outputs have setup slack to give, and speeds up
the driver of every load over 310 ps of slew.

Swaps
-----

.. code-block:: text

   eco_vt: pass 1, 8 hold paths under 3 ps, 9 cells made slower
   eco_vt: pass 2, 1 hold paths under 3 ps, 0 cells made slower
   eco_vt: 21 load pins over 310 ps, 3 drivers made faster

Eight launching registers went from LVT to RVT (three lane registers and five
write data registers of pool bank 0), and the capturing register of one lane
path as well. Two buffers went from LVT to SLVT and one inverter from RVT to
LVT for slew. The capturing register of the worst path was tried and put back,
because its hold did not improve.

Result
------

=============================== ============================ ============================
Figure                          eco-2                        vt-1
=============================== ============================ ============================
Hold at FF (signoff)            -10.0 ps, 7 endpoints        -2.1 ps, 1 endpoint
Hold at TT (signoff)            -0.8 ps, 2 endpoints         met
Setup at SS (signoff)           +10.5 ps                     +10.5 ps
Data slew over 320 ps           4 pins, worst 327.6 ps       none
Hold at FF (flow's own STA)     -10.04 ps, 7 endpoints       -2.10 ps, 1 endpoint
=============================== ============================ ============================

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 922 s
           fail pending/slew/*: nothing fails under the pending row ibcref:electrical:slew/*: remove the row
   OPEN  slack        34 of 36 items passed, 924 s
           fail hold/func/FF: -0.002098 ns (at least 0), g_lane[0].u_lane.g_plan[1].width[2]$_DFFE_PP_/QN to g_lane[0].u_lane.g_spill[0].copy_used$_SDFFE_PP0P_/SI; 1 of 30404 endpoints miss

The one miss left is a scan path between two lane registers whose clocks are
63 ps apart at FF. Its three hold buffers are already RVT, the slowest
approved flavour, so a flavour swap cannot mend it.

What was not run
----------------

The clock checks gave eco-2's figures again (port skew 61.5 ps at SS on 58
port registers, clock slew 94.5 ps at TT on 3 pins), as expected of swaps
that change no clock buffer:

.. code-block:: text

   OPEN  clocks       13 of 16 items passed, 2579 s
   figures: period_ns=1 setup_slack_ns=0.010522 hold_slack_ns=-0.002098

The trial database was not streamed to GDS, so DRC and LVS were not run on
it, and the stage has not yet run inside a full flow run.
