ECO run eco-3
=============

The run took the routed database of run ``rebuild-2`` (the flow of commit
``119e3dc`` in an empty build folder, detailed route and its extracted
parasitics) through an ECO that keeps the routes of the nets it does not
touch. The ECO's changes were made by the steps of commit ``119e3dc`` (tie
split still in the ECO) on 10 threads, and the database was saved before the
detailed route. The route then ran from that database on 12 threads, with the
rule below for the scan flops' M2 pins. Commit ``842db24`` puts both parts in
``flow/eco.tcl``, without the tie split, which the floorplan stage now does.

Why kept routes stopped the router
----------------------------------

Every earlier ECO that kept routes stopped with ``DRT-1231``. This one did
too, in its first iteration, on the pin that had stopped route-3's ECO:

.. code-block:: text

   [ERROR DRT-1231] Pin u_compressor.shifted_4\[215\]$_DFF_P_/SE does not have access point

The pin's cell, its neighbours and its net (``net11459``) were untouched, and
the router's pin access gave the pin its usual access point at (225, 45) in
the cell, so neither a neighbouring move, the fillers, legalization nor the
guides had taken it away. The pin is drawn on M1 and on M2 (x 211 to 1229 in
the cell), and the kept route enters the M2 shape from the side:

.. code-block:: text

   NEW M2 ( 71217 139365 ) ( 71820 * 0 )
   NEW M2 ( 71820 139365 ) ( 71829 * 0 )

The first route cut the wire at x = 71820, a gcell line and the edge of a
routing window, 9 nm before the access point at x = 71829. When the router
rips up a kept net in the window left of that line, it finds the net's wire
in the pin but not the pin's access point, and stops. A route from the guides
never starts in that state. The SDFH flops' D, SI and SE pins all have M2
shapes, and 2,250 kept nets met such a pin in another gcell than its access
point. The ECO removes their routes as well, so they are routed afresh.

Route
-----

========================= ================================ ================================
Figure                    eco-2 (every net routed again)   eco-3 (touched nets routed again)
========================= ================================ ================================
Nets routed again         all                              1,335 touched, 2,250 at M2 pins
Signal routes kept        none                             74,001 of 76,742
Clock routes kept         none                             1,793 of 2,046
Detailed route            8 iterations, 1 h 54 min on 14   7 iterations, 1 h 28 min on 12
                          threads, 40.1 GB                 threads, 36.7 GB
Router markers after      0                                0
========================= ================================ ================================

.. code-block:: text

   iteration 0   11,840 markers   35 min
   iteration 1    1,892 markers   27 min
   iteration 2    1,514 markers   11 min
   iteration 3       66 markers    9 min
   iterations 4 to 6   17, 17, 0   6 min

Each iteration still visits the whole die, so the first one costs about as
much as in a route from the guides, and the saving is in the marker counts.
The ECO stage as a whole, with its 10 minutes of repair, legalization and
global routing, took about 1 hour 40 minutes against eco-2's 2 hours.

Timing against the ECO's own view
---------------------------------

The ECO's own view is its database after the repairs with the first route's
parasitics, as the ECO timed it. Against it, endpoint by endpoint at FF and
clock pin by clock pin (earliest arrival):

.. code-block:: text

   FF hold    31451 p1 -27.4 p5 -11.9 median -0.0 p95 6.0 p99 15.6 min -62.1
   clock pin  14426 p1 -26.8 p5 -8.8  median -0.4 p95 0.4 p99 7.3  min -31.4

The worst hold at FF went from +9.7 ps to -9.35 ps
(``g_lane[3].u_lane.header_minimum[4][1]``, +46.4 ps in the ECO's view).
Keeping the routes did not keep the timing. The cause is the view, not the
route: SPEF parasitics stay on a net by its name, so the nets of the cells
that the ECO moved (14 clock drivers moved to their loads' centre, and the
cells that legalization pushed aside for the new buffers) kept their old
routes' parasitics in the ECO's timing, and their new routes differ. The
moved clock drivers account for the clock pins that arrive 10 to 30 ps
earlier. The global routing stage now mends the far clock drivers before the
first detailed route (``flow/clock_mend.tcl``), so the ECO times the clock
that was routed. Nets moved by the ECO's own legalization are still timed on
their old parasitics.

After the route
---------------

The extraction stage's report on the ECO's database, and the swap stage of
commit ``119e3dc`` with its 3 ps hold target run on it:

=========================== =============== ===============
Figure                      ECO database    after the swaps
=========================== =============== ===============
Setup at SS                 -6.06 ps        +6.86 ps
Hold at SS                  -1.63 ps        +8.16 ps
Hold at FF                  -9.35 ps        -2.36 ps (1)
Port skew at SS (signoff's  65.0 ps         38.8 ps
measure)
=========================== =============== ===============

The swap stage found no slower flavour for the last hold endpoint. Signoff
on the final database and GDS of this trial failed hold at FF by exactly that
endpoint, -2.36 ps (``header_minimum_next[9]`` to ``header_minimum[4][1]``,
1 of 30,404 endpoints, in both modes). The flow's timer and signoff agree on
it to 0.01 ps. ``eco-3/layout.png`` shows the trial's final database (``flow/picture.tcl``).
The rest of that signoff run (``signoff run signoff/ibcref.toml``,
``-j 8``, on the trial's final database, GDS and rebuild-2's synthesized
netlist) passed:

.. code-block:: text

   SIGNOFF FAIL ibcref (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults
   fail hold/func/FF: -0.002361 ns (at least 0), g_lane[3].u_lane.header_minimum_next[9]$_DFF_P_/QN to g_lane[3].u_lane.header_minimum[4][1]$_DFF_P_/D; 1 of 30404 endpoints miss

================================ ============================================
Figure                           Trial of eco-3
================================ ============================================
Setup at SS                      +7.04 ps
Hold at SS, TT, FF               +8.18 ps, +5.37 ps, -2.36 ps
Port skew, ``clk_core``          38.8 ps at SS, 31.4 ps at TT, 28.7 ps at FF
Clock-pin slew                   51.9 ps
Static IR drop                   2.36%
Power at TT                      92.8 mW (estimate)
Routing, DRC, LVS, equivalence,  pass
gate-level simulation, mutants
Die area                         44,665 um2
================================ ============================================

The missed endpoint is the one whose net the ECO's slew repair had buffered:
the net from ``_095658_`` to ``hold13005`` kept its old route's parasitics
in the ECO's view and was 56 ps faster once routed. The ECO now keeps the
placement estimate as the timer's source, so that each net a repair changes
is timed on its placement, reads the route's parasitics again for the other
nets, and repairs hold a second time after legalization. That version has not
been run through a route.

Not run: the ECO stage of commit ``842db24`` as one script, and a second
run of the route to see whether it repeats.
