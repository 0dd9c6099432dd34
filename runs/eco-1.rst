ECO run eco-1
=============

The run took the routed database of run route-2 (frozen RTL ``a375cc4``)
through the ECO stage of commit ``bcc96d7`` (``make final
FINAL_SOURCE=eco``, then ``make gds``), on 14 threads, and through a full
signoff run. It aimed at what route-2 left open: the 35 VDD shorts to the
macros' M2 obstructions, the scan outputs that toggled in functional mode and
so stopped every gate-level run of the final netlist, the hold misses on the
request registers, the clock-pin and data slew misses, and the 65 router
markers.

Changes on the routed database
------------------------------

.. code-block:: text

   eco: 1881 rail wires and via arrays cut into 10815 pieces
   eco: 0 vias removed with the rail under them
   eco: 16 scan outputs gated by scan_mode
   eco: 20 clock nets over the slew target, 19 drivers moved to their loads
   eco: 95 delay buffers on register inputs
   eco: 937 nets touched, 625 wires removed
   eco: 3 wires removed on the nets of pins without access

The power grid stage runs before the taps stage cuts the rows at the macros'
halos, and pdngen draws the follow-pin rails along the rows, so in route-2
every M1 and M2 rail and its via array crossed the whole core, through the
macros. The ECO cuts each rail back to the rows that touch it. The clock
buffers moved were tree buffers that legalization had put across a pool macro
or a channel from their registers (for example the driver of
``clknet_4_9_0_u_compressor.clock_3``, 24 um east of the macro column from its
19 registers to the west).

The setup repair met its 15 ps margin on every endpoint but one. The hold
repair inserted nothing, and the delay loop then placed 95 ``BUFx2`` cells.

Detailed routing
----------------

A first attempt stopped in its third iteration with
``[ERROR DRT-1231] Pin ... does not have access point`` on three register
pins whose nets the ECO had not touched, after 1 hour 10 minutes. The kept
run removes those three nets' wires as well:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2866.   (iteration 0, 25 min)
   [INFO DRT-0199]   Number of violations = 1015.   (iteration 1, 29 min)
   [INFO DRT-0199]   Number of violations = 972.    (iteration 2, 10 min)
   [INFO DRT-0199]   Number of violations = 23.     (iteration 3, 8 min)
   [INFO DRT-0199]   Number of violations = 4.      (iterations 6 to 63)

   Viol/Layer          M4
   Metal Spacing        4

The router ran all 64 iterations on the last 4 markers (2 hours in all, at
most 40.7 GB). Each is the ``read_data[0]`` pin of an upper pool macro, at
its lower edge, against the obstruction of the macro below, which abuts it.
The router cannot clear them. The floorplan must leave a gap between the two
macros of each column.

Final database and signoff
--------------------------

``eco-1/layout.png`` shows the final database. The final stage's own report,
with extracted parasitics at both corners in one session:

.. code-block:: text

   worst slack max -34.00   tns max -131.06   (10 endpoints)
   worst slack min -48.51   tns min -84.31    (5 endpoints)
   slew and capacitance violations 2 0

``signoff run signoff/ibcref.toml`` (2,000 s or so, ``-j 12``) on the final
database and GDS, against route-2:

=========================== ============================ ===============================
Check                       route-2                      eco-1
=========================== ============================ ===============================
Setup at SS                 -10.7 ps, 2 endpoints        -38.0 ps, 12 endpoints
Hold                        -107.7 SS, -86.5 TT,         met at SS, -28.0 TT (2),
                            -79.5 FF                     -46.4 FF (5)
Port skew at SS             66.2 ps, 182 registers       63.9 ps, 168 registers
Clock-pin slew at TT        90.8 ps on 84 pins           passes
Data slew                   96 pins over 320 ps          2 pins (``header_position``)
Router markers              65                           4
VDD shorts to macros        35                           0
LVS                         7 shorts                     no short, 6 opens
Gate simulation, final      stops on ``scan_out``        passes
Power                       not measured                 measured (see below)
IR drop                     not measured                 not measured: grid in pieces
=========================== ============================ ===============================

Setup got worse because the hold-delay loop took every pin named ``D``,
logic-gate inputs as well as register inputs. On the worst path
(``req_y[9]`` to the index macro read address) two of its buffers sit
between a ``NAND2`` and an ``OR4``. The loop now takes register data pins
only. The hold misses left are ``req_valid`` to the index macros' read
enable.

The six LVS opens and the grid check have two causes. The scan-output gates
were created before the incremental global route opened, so the nets
``scan_mode``, ``scan_mode_buffered``, ``scan_out_gated_6`` and
``scan_out_gated_10`` got no guides and were not routed (the check
``parasitics`` fails on the same four nets). The gates are now created after
the route opens. The rails of a row sliver 2.16 um wide, between the halos
of the east pool column and the palette macro (x 154.17 to 156.33 um, y 240
to 247 um), no longer reach any strap, which cuts off one logic cell, its
fillers and endcaps (139 VDD and 133 VSS pins and shapes). The static drop
cannot be computed while the grid is in pieces. The taps stage must not
leave rows that narrow.

The project's own checks on the final database and netlist: banned cells
pass, SLVT is 262 of 76,423 cells (0.3%), the scan shift passes through all
16 chains with the scan-output gates in them, and the floorplan check passes
once it follows a chain through its gate (it failed all 16 chains before
that change). The four-state simulation ran on the synthesized netlist.

Not checked: the three fixes of the ECO script (register pins only, gates
after the route opens) have not run. The hand-off views were not rebuilt from
this database.
