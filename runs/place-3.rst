Placement trial place-3
=======================

The trial asked whether global placement gets faster when its timing views
hold the slow corner alone. The placer's reweighting uses setup slack, which
the SS corner sets, and every stage loads SS and FF. The trial read the scan
database of run route-4 (commit ``7e0751d``), loaded only the SS views, and
ran the same ``global_placement -timing_driven -density 0.50`` on 6 threads,
with its output timestamped line by line. Route-4's own global placement, with
both corners on 8 threads, ran beside it.

Where the time goes
-------------------

.. code-block:: text

   14:35:58 [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   14:39:54     final |     +1.1% |     644 |    1549 |           707 |         0
   14:42:35    Iter   |    Area   | Removed | Inserted |   Pins
   14:53:41     final |     -1.9% |    7983 |     3093 |         0
   14:54:08 [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   14:56:57     final |     +0.5% |      81 |     526 |           330 |         0
   14:58:39     final |     +0.1% |    3603 |     4943 |         0
   14:58:53 [INFO GPL-1001] Global placement finished at iteration 407

The first reweighting point took 17.8 minutes: 48 s of timing update, 3.1
minutes of design repair, 2.7 minutes before the rebuffering and 11.1 minutes
of rebuffering 64,158 driver pins. The second took 4.6 minutes. The rest of
the placement took under 2 minutes. A sample taken during the rebuffering
showed the main thread at 91% of one core and the other threads idle, and the
process had used 17.6 minutes of CPU in 17.7 minutes, so more threads would not
shorten it.

Result
------

================================ ======================== ========================
Figure                           route-4 (SS and FF)      place-3 (SS alone)
================================ ======================== ========================
Wall time                        30.6 min (8 threads)     23.8 min (6 threads)
Setup WNS at SS, placed          -105.3 ps                -92.2 ps
Setup TNS at SS, placed          -1,636 ps                -2,178 ps
================================ ======================== ========================

Both ran beside each other, so the times are rough. Route-3 took 27.5
minutes for the same placement with other trials beside it. Leaving out the
fast corner saves a few minutes at most, and it changes the placement, so the
flow would need a new run through global routing to judge it. It was not
adopted. With the placer's rebuffering taking about 15 minutes on one core,
global placement stays above 20 minutes in every form tried that keeps the
placer's timing-driven mode (``runs/route-3.rst`` and ``runs/place-2.rst``
hold the others), so CI cannot meet its 20-minute aim with this placer.

What was not run
----------------

The trial placement went no further than global placement, so neither its
hold nor its routed timing is known.
