Global routing run grt-1
========================

The run took the tree database of run ``rebuild-2`` (``cts.odb`` of commit
``119e3dc`` in an empty build folder) through the global routing stage three
ways: as at commit ``119e3dc``, with the hold repair on the failing branches
first, and with that repair and the far clock drivers mended before it (the
stage of commit ``35a63f2``, 8 threads).

Hold buffers on the request inputs
----------------------------------

The request inputs reach both the lookup registers and the index macros' read
address. The lookup registers need about 28 ps more at FF and have over
300 ps of setup room on their own branch, and the read address pins need 3 to
13 ps on their short paths. ``repair_timing -hold`` put its buffers on the
port net and the input buffer's output, for every failing load at once, which
is where the read address paths share the wire. On the cold tree:

.. code-block:: text

   req_y[7] -> index 0 raddr_in[4]  setup 8.1, 138.4 ps of hold buffers: hold17662, hold17023, hold17629, hold16978
   req_x[8] -> index 3 raddr_in[5]  setup 2.7,  42.3 ps of hold buffers: hold17058

The stage now mends every endpoint under 10 ps of hold first, one ``BUFx2``
at a time, at the first pin of its path with 100 ps of setup slack, driving
only the failing loads of that net with the same room, in two rounds with the
new wires routed between them. ``repair_timing -hold`` takes what is left.

Far clock drivers
-----------------

The far-driver mend of the ECO now runs in this stage
(``flow/clock_mend.tcl``). It found the same clock pins over 55 ps of slew as
the ECO of eco-3 did on the route: 15 drivers moved to their loads' centre,
3 pins moved to a nearer leaf and 5 given a buffer of their own. Timed on the
old global routes of the moved drivers' nets, the repairs met setup on a clock
that the route then changed, and the stage ended 18.1 ps short at the bank 1
write gate, with 268 second-round hold buffers. The mended nets are now
routed before they are timed.

Results
-------

=============================== ============== ============== ==============
Figure                          119e3dc        branches first branches first,
                                                              clocks mended
=============================== ============== ============== ==============
Setup at SS                     +2.7 ps        +5.2 ps        -1.0 ps
Hold at FF                      -45.7 ps       +9.2 ps        +8.4 ps
Hold violations                 3              0              0
Worst request path to an index  +2.7 ps, 42 ps +23.6 ps, none +23.7 ps, 77 ps
read address, hold buffers
Hold buffers on branches        none           781 and 17     719 and 14
Stage time                      1,127 s        880 s          1,053 s
=============================== ============== ============== ==============

The first two columns were timed on 3 threads, the third on 8. In the third
the worst setup endpoint is the bank 1 write gate's enable, which the mended
clock reaches earlier, and the ECO's 15 ps setup margin is left to mend it.
The worst request path there (``req_x[6]`` to index 3) still carries two hold
buffers, one of them (``hold14143``) from the tree stage, which does not
repair hold branch by branch.

Not run: the detailed route and the ECO on these databases.
