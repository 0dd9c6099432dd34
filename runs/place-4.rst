Placement trial place-4
=======================

The trial asked whether global placement gets faster when the buffers that
synthesis left in the netlist are removed first, as the stock flow does
before a timing-driven placement. The placer's two reweighting points each
repair and rebuffer the whole design on one core, and the trial tested
whether a netlist without the 6,475 synthesis buffers leaves them less to do.
It read the scan database of run ``route-4`` (commit ``7e0751d``, unchanged
since), ran ``remove_buffers`` and then the flow's own
``global_placement -timing_driven -density 0.50`` on 6 threads, alone on the
machine, with its output timestamped line by line.

Where the time goes
-------------------

.. code-block:: text

   05:57:34 [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   06:20:16 [INFO RSZ-0038] Inserted 2842 buffers in 1057 nets.
   06:21:23     final |     -1.5% |    2833 |     2886 |         0
   06:21:53 [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   06:24:19 [INFO RSZ-0038] Inserted 410 buffers in 253 nets.
   06:25:31     final |     +0.2% |    3275 |     4627 |         0
   06:25:59 [INFO GPL-1001] Global placement finished at iteration 404

OpenROAD writes its output in blocks when it goes to a pipe, so a line's time
is when its block arrived, and the split inside a reweighting point cannot be
read from it. The whole first point took 24 minutes, against 17.8 in
``place-3``. Without the synthesis buffers the first design repair finds more
to mend (1,065 slew and 77 capacitance violations, 2,842 buffers, against 708,
none and 1,549 with them). The run took about 31 minutes from start to the
written database.

Result
------

================================ ======================== ========================
Figure                           route-4 (flow)           place-4 (buffers removed)
================================ ======================== ========================
Instances placed                 69,410 movable           62,935 movable at start
Wall time                        30.6 min (8 threads,     about 31 min (6 threads,
                                 beside another run)      alone)
Setup WNS at SS, placed          -105.3 ps                -104.5 ps
Setup TNS at SS, placed          -1,636 ps                -589 ps
Hold WNS, placed                 -27.5 ps                 -37.4 ps
================================ ======================== ========================

Removing the buffers makes placement no faster. It lowers TNS at this point,
but the flow's repair stage clears TNS in either case, and adopting it would
change every later stage of the signed-off design. The flow keeps its
placement, and CI's time stays set by the placer's two reweighting points.

What was not run
----------------

The trial went no further than global placement, so its repaired, routed and
hold timing are not known.
