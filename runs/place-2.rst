Placement trial place-2
=======================

The trial asked whether global placement can drop ``-timing_driven`` and
leave timing to the repair stage, which would take CI from about 29 minutes
to an estimated 11. It ran the flow of commit ``5b49d03`` with that one
change, from synthesis to global routing, on one thread (synthesis and the
floorplan came out identical to route-3's). It was stopped before detailed
routing and the answer is no.

========================== ============================ ===============================
Figure                     route-3 (timing-driven)      place-2 (not timing-driven)
========================== ============================ ===============================
Global place, wall time    27 min (8 threads)           2.7 min (1 thread)
Global place, setup        -105.3 ps, TNS -1,636        -344.5 ps, TNS -235,218
Detail place, cells        69,485                       73,380
Clock tree, hold           -46.8 ps                     -174.4 ps
Global route, wall time    16 min (8 threads)           2 h 58 min (1 thread)
Global route, wirelength   1,084,809 um, 34.2% usage    1,336,852 um, 42.2% usage
Global route, setup        +4.0 ps                      -523.9 ps, TNS -118,276
Global route, hold         -42.2 ps                     -435.4 ps
========================== ============================ ===============================

Without the placer's rebuffering, the netlist keeps every buffer and inverter
that synthesis made, and the repair stage adds 2,696 buffers on 1,215 nets
(route-3's fixed 17), 3,895 more buffers and inverters in all. The global
router needed 40 extra iterations instead of 5, and the routes detour: the
same database times at -44.8 ps on placement parasitics and -523.9 ps on the
routes, where route-3 gives +5.2 and +4.0 ps. The worst setup path has one
wire of 447 ps from ``g_lane[3].u_lane.line_data[19]``, and a detoured clock
net gives the worst hold endpoint a clock 480 ps after the mean. The index
read clock's delay cells were also fed from a buffer with 14 loads instead
of 5, and ``req_valid`` into the index read enable missed hold by 174 ps at
the tree.

The flow keeps timing-driven placement, and the CI time must be saved
elsewhere.
