Physical flow
=============

The block is built by its own Yosys and OpenROAD scripts, one Tcl script per
stage, driven by ``mk/flow.mk``. Each stage reads the database of the stage
before it and writes ``build/flow/<stage>.odb`` and a netlist
``build/flow/<stage>.v``. The detailed route, the ECO and the swap stage
write only their database, and ``flow/stage_netlist.tcl`` writes their
netlists from it in a session of its own when the banned-cell check asks for
them. A stage runs again only when the content of its
inputs changes: its scripts, the database or netlist before it, the RTL, the
constraints and its settings are hashed into ``build/flow/<stage>.hash``, and
that file is rewritten only when the hash differs.

The flow reads every ASAP7 cell flavour (LVT, RVT and SLVT) at the SS and FF
corners, and the three SRAM macros by their typical views.

Each OpenROAD stage runs at a fixed thread count, set in ``mk/flow.mk`` and
hashed with the stage's inputs, so that a run at another count is a different
build and never reuses a database. The table says which stages have been run
twice from the same input and gave the same database byte for byte.

=================================== ======= ====================================
Stage                               Threads Run twice from the same input
=================================== ======= ====================================
``synth``                           1       Same netlist (``runs/rebuild-1.rst``,
                                            ``runs/clean-3.rst``)
``floorplan`` to ``detail_place``   8       Same database (``runs/rebuild-1.rst``,
                                            ``runs/clean-3.rst``)
``cts``                             8       Same database (``runs/clean-3.rst``)
``global_route``                    8       Same database (``runs/clean-3.rst``)
``detail_route``                    14      Same database (``runs/clean-3.rst``)
``eco``                             14      Same database (``runs/clean-3.rst``)
extraction                          8       Same SPEF apart from its date line
                                            (``runs/clean-3.rst``)
``eco_vt``                          8       Same database (``runs/clean-3.rst``)
``final``                           8       Same database, netlist and DEF
                                            (``runs/clean-3.rst``)
=================================== ======= ====================================

Runs ``clean-2`` and ``clean-3`` built every stage from the clock tree on from
the same inputs, and ``clean-1`` and ``clean-3`` every stage before it. Each
SPEF carries the date of its extraction, and the ECO and swap stages hash the
SPEF that they read, so an extraction that runs again makes those two stages
run again even when the parasitics are the same.

The tree stage legalizes its repairs without ``optimize_mirroring``, because
that command mirrored a different handful of cells in each run, and global
routing then moved by about 9 ps of setup.

Running the flow
----------------

========================== =====================================================
Target                     What it does
========================== =====================================================
``make cells``             Builds the approved cell list and the dont-use list
``make synth``             Synthesis to ``build/flow/synth.v``
``make place``             Every stage to detailed placement
``make flow-place``        Placement with its picture and both checks
``make ci-flow``           Synthesis to global placement, the CI checks and
                           ``signoff run --early`` on the placed database
``make check-cells``       Banned-cell check on the netlist of every stage
                           present, the routed stages' netlists written first
                           from their databases (every stage's with
                           ``CHECK_CELLS_ALL=1``, as in ``make signoff``)
``make check-floorplan``   Floorplan and scan targets on a placed database
                           (``CHECK_PLACED``, detailed placement by default)
``make route``             Every stage to the final database
``make gds``               The final GDS, streamed by KLayout
``make views``             The hand-off views (see the integration notes)
``make signoff``           GDS, views, the full signoff run and the project's
                           own checks
``make scan-shift``        Shift through every chain of a netlist (``NETLIST``)
``make four-state``        Four-state simulation after reset in Icarus
``make slvt-share``        SLVT share of a netlist (``NETLIST``)
``make build/flow/S.png``  Layout picture of stage ``S``
``make check-pin-tables``  Pin order tables and placed pins (``CHECK_PLACED``)
                           against the pin order file
``make mutant-proofs``     Equivalence proofs of the surviving mutants
========================== =====================================================

Each check has a self-test (``make check-cells-selftest``,
``check-floorplan-selftest``, ``slvt-share-selftest``, ``scan-shift-selftest``,
``four-state-selftest``, ``check-pin-tables-selftest`` and
``mutant-proofs-selftest``) that shows it failing on a bad input from
``tests/cases``.

Stages
------

================ ===============================================================
Stage            Work
================ ===============================================================
``synth``        Yosys: RTL through ``read_slang``, flat synthesis, flops mapped
                 to LVT ``DFFHQN``, logic mapped by ABC to LVT and RVT cells at
                 SS for 1000 ps, never to a banned cell
``floorplan``    A tie cell for every constant load, core size from the
                 synthesized area, tracks, macros and pins placed by query
``pdn``          Supply grid from M1 to M9, macro connections
``taps``         Well taps and end caps, rows cut around the macros
``scan``         Scan flops, clock gate test enables, 16 chains stitched by
                 location
``global_place`` Timing-driven global placement (without timing drive in CI)
``repair``       Port buffers, ``repair_design``, ``repair_timing`` at SS
``detail_place`` Legal placement, reports and picture
``cts``          Clock trees with the macro clock pins on buffers of their own,
                 the pool write clocks delayed, the chains stitched again by
                 clock leaf, the constraints read again, setup and hold repair
``global_route`` Routing on M2 to M7, far clock drivers mended, repair on the
                 routed parasitics with hold on the failing branches first
``detail_route`` Fillers and decaps, then detailed routing
``eco``          Repair on extracted parasitics, the touched nets routed
                 again
``eco_vt``       Flavour swaps on the ECO's extracted parasitics, no routing
``final``        Final database, netlist, DEF and SPEF, routed timing report
================ ===============================================================

Approved cells
--------------

``scripts/approved_cells.py`` reads the installed Liberty files of every flavour
at every corner on each run and writes ``approved.txt``, ``dont_use.txt``,
``banned.tsv`` (each banned cell with its rule) and ``physical.txt`` to
``build/flow/cells``. A cell is banned when:

- it has a signal output and a fractional drive (``xp`` or ``p`` in its drive,
  such as ``NAND2xp5``, ``NAND2x1p5``, ``ICGx2p67DC`` and the ``HB*xp67`` hold
  buffers),
- it is an SLVT flop, latch or clock gate,
- it is an AOI, OAI, AO or OA cell with three three-input groups (``*333*``),
- it is a flop without a scan twin of the same clock edge, inputs and outputs
  (``DFFHQx4``, ``DFFLQx4``, ``DFFASRHQNx1``), because every flop is swapped
  for its scan twin after synthesis.

Fillers, decaps and taps have no Liberty view and no signal pin. They are
listed apart, so the one-site ``FILLERxp5`` stays usable.
``scripts/check_cells.py`` fails on any banned cell or any cell that is not on
either list, and reports the physical-only cells apart. In ``make signoff`` it
reads the netlists of all 14 stages, from ``synth.v`` through
``detail_route.v``, ``eco.v`` and ``eco_vt.v`` to ``final.v``, and fails on a
missing one. Its self-test plants a banned cell in the ECO's netlist of a
folder of stage netlists, and removes the swap stage's netlist, and sees the
check fail on each.

Floorplan
---------

Synthesis maps each constant to a single tie cell, so the constant-zero net
would reach 68 pins across the die (the reserved index bits and four lane
registers) with 1.8 ns of slew at SS, which the design repair leaves alone.
The floorplan stage therefore gives every tie load a tie cell of its own
(``repair_tie_fanout``) before anything is placed, and global placement puts
each beside its load.

The core is sized for a starting utilization of 52% (cells and macros over the
core) and is 1.4 times as tall as it is wide. With the synthesized cell area
:math:`A_c` and the macro area :math:`A_m`:

.. math::

   W = \sqrt{\frac{A_c + A_m}{0.52 \cdot 1.4}}, \qquad H = 1.4\,W

W is rounded up to the 0.054 um site and H to the 0.270 um row. The die adds
2.16 um (eight rows) on every side for the pins. The floorplan stage prints the
figures of each run. For the synthesized cell area of 9,998 um2 of run
``route-3`` they are:

======================== ==============================
Item                     Size
======================== ==============================
Core                     174.906 x 244.890 um
Die                      179.226 x 249.210 um
Pool channel             12.51 um, 10.35 um of rows
Space under the pool     74.7 um
Index stack              118.5 um of a 122.4 um half
======================== ==============================

================================== ==================================
Item                               Size
================================== ==================================
Pool macro ``fakeram_256x128``     16.72 x 84.00 um, 8 of them
Index macro ``fakeregfile_64x64``  8.36 x 28.00 um, 4 of them
Palette macro ``fakeram7_64x28``   14.63 x 6.00 um
Macro area :math:`A_m`             12,260 um2
================================== ==================================

The macros are placed by query, in name order within each master:

- Pool: four columns, one per bank, each of two stacked macros flush with the
  north edge, in R0, so that each column's pins face west into its own
  channel. The two macros of a column are 2.16 um apart (170.16 um in all),
  because the upper macro's ``rd_out[0]`` pin lies on its bottom edge and
  breaks the M4 spacing rule against an abutting macro below. The west band is 34 um and the east band 24 um, and the four
  channels share what is left of the width equally:
  :math:`c = (W - 34 - 24 - 4 \cdot 16.72) / 4`.
- Index: stacked from the north edge at the east side of the west band, in R0,
  so their pins face the request pins and the fetch logic. They are 2.16 um
  apart, which is two keep-outs, so no sliver of rows lies between them, and
  the stack of 118.5 um stays in the north half.
- Palette: at the north-east corner, 5 um in from the east edge, mirrored (MY)
  so its pins face the ``pal_`` pins.

Every macro is fixed in R0 or MY, with its origin on the site grid in x and on
the M4 track grid in y, so its M4 pins meet the tracks. Rows within 1.08 um
(four rows) of a macro are cut, which is the keep-out around each macro. The
power grid stage cuts them, before the grid is drawn, and drops every row
piece narrower than 6 um, since a piece narrower than the M5 strap pitch can
miss every strap pair and leave its rails floating. Such a piece lay between
the east pool column's halo and the palette macro's.

Pins
----

``constraints/ibcref_pin_order.txt`` gives the order of every pin on its edge,
and it is the file that both neighbours read. Pins are spread evenly along
their edge, 4 um clear of the corners, on the nearest track: M4 on the west and
east edges, M5 on the south edge.

========= =========================================================== ========
Edge      Pins, in order                                              Pitch
========= =========================================================== ========
West      ``req_``, ``res_``, clocks and resets, ``rc_`` (north to     0.83 um
          south)
East      ``pal_`` at the north-east corner, then ``ref_valid``,       0.25 um
          ``ref_error`` and ``ref_data`` in sample order
South     ``scan_en``, ``scan_mode``, then ``scan_in`` and            5.0 um
          ``scan_out`` of each chain in turn
========= =========================================================== ========

Power grid
----------

========== ================ =========== ========== ==========================
Layer      Use              Width (um)  Pitch (um) Vias to the layer above
========== ================ =========== ========== ==========================
M1, M2     Follow-pins      0.018       0.54       M2 to M5 stacked
M5         Straps           0.12        5.4        default
M6         Straps           0.288       5.4        cut pitch 0.078
M7         Straps           0.544       10.8       default
M8         Mesh             1.6         10.8       cut pitch 0.114
M9         Mesh, block pins 1.6         10.8
========== ================ =========== ========== ==========================

On M8 and M9 the VDD and VSS straps alternate every 5.4 um, so the pitch above
is that of each rail. With this pitch every bump of the assumed bump map lands
on straps of its own rail, including beside the index macros and under the
palette macro (see the plan's power section). The M9 offset of 4.64 um puts a
VSS strap at x = 39.2 um, and the M8 offset of 4.44 um puts VSS straps under
the single landing points at the south and north edges.

The SRAM supply pins are M4 bars across each macro. The M5 straps pass over
the macros and meet every bar through a macro grid. The wider cut pitches keep
the V6 spacing rule and the M9 wire rules, which the stock via arrays break.
Signals route on M2 to M7 (clocks on M4 to M7). M1 holds the cell pins and the
rails, and M8 and M9 are kept for power.

Taps and scan
-------------

``TAPCELL_ASAP7_75t_R`` is placed every 25 um in alternate rows and at both
ends of every row, which keeps every cell within the kit's 30 um of a tap.
The rows are already cut, and the taps stage gives the same halo and width so
that it leaves them as they are.

The scan stage swaps each ``DFFHQNx*`` for the ``SDFHx*`` of the same drive
and flavour, with the same D, CLK and QN nets and SE on ``scan_en``, and puts
every clock gate's SE on ``scan_en``. ``scan_replace`` crashes on this kit,
so the swap is written with odb. The design is then placed roughly, and each
clock domain is ordered in 10 um strips of alternating direction and cut into
chains of nearly equal length. Chains 0 to 14 are in ``clk_core`` and chain 15
is in ``clk_recon``, as the shift constraints expect. Each synchronizer's two
stages stay together in a chain, so no chain ends on a first stage. Each
chain's last flop reaches its ``scan_out`` pin through an ``AND2x2`` with
``scan_mode`` (``scan_out_gate_<chain>``), so the outputs stay low in
functional mode, as the interface specifies. SDFH has
only QN, so every chain inverts at each flop. The clock tree stage stitches
the chains again, as described below.

Placement
---------

Global placement is timing driven at a target density of 0.50. CI places
without timing drive (``PLACE_TIMING_DRIVEN=0``), which takes about 3 minutes
instead of about 21, because its checks at placement (unconstrained
endpoints, constraints that match nothing, macros, supplies, utilization,
keep-outs, pins and chains) do not depend on how well the cells are placed.
The setting is hashed with the stage's inputs, so ``make place`` and ``make
signoff`` never reuse a database placed that way. At 0.60 the
cells filled the pool channels and the west band to the target while about a
third of the free area stayed empty, and the hold buffers added later made the
channels hard to route. The scan stage's rough placement keeps 0.60, since it
only orders the chains. Repair buffers
every port, repairs slew, capacitance and fanout, and then repairs setup at
SS. Case analysis would hide ``scan_en`` from the first two steps and leave it
driving every scan flop alone, so it is lifted for them and the constraints
are read again before the setup repair. Every repair reads the dont-use list.

Clock tree and routing
----------------------

The tree builder takes both clocks with LVT buffers (``BUFx4`` to ``BUFx12``),
sink clusters of 20 within 50 um, and the clock wires estimated on M5. The
SRAM clock pins are taken off the clock net first, because the tree builder
would give them a tree of their own, and each is then given its own leaf
buffer beside the pin, fed one level above the registers' leaf buffers. The
index macros' read clock buffers are fed through up to two ``BUFx4`` delay
cells (see the plan), from the upper-level net whose driver is nearest the
macro, with the cells spread along the line from that driver to the buffer.
Once the tree is timed, a delay cell is taken out of a chain while its macro
is clocked more than 40 ps (plus half the cell's delay) after the port
budgets' reference register at SS; the report ``cts_macro_delay.txt`` lists
each chain. The constraints are read again with the tree built (before the
tree buffers are legalized, for that step), so the port
budgets count from the registers' mean clock arrival, and setup at SS and hold
at SS and FF are repaired, with 10 ps of hold margin and integer-drive buffers
only.

Two changes after the tree cut the hold buffers. First, the write-data
registers of each pool bank sit behind the bank's write gate and reached the
macros no later than the macro clock, while the macro's write inputs need
50 ps of hold. Three ``BUFx4`` after each pool write gate clock those
registers about 25 ps later at FF. Their only loads are the macro
inputs, with some 800 ps of setup slack. Second, the chains stitched before
the tree changed leaf net at almost every hop, and each hop into a later leaf
needed hold buffers. ``flow/scan_reorder.tcl`` groups each domain's flops by
clock net, gives each chain a vertical band of whole groups from west to east,
and walks the band north on its west half and back south on its east half, so
both ends of a chain lie near its ports on the south edge. Chain membership,
the domains and the synchronizer pairs are kept. On the tree of run route-1,
before repair, this cut the scan-input hold misses from 1,483 to 258 and the
chain wire from 69 mm to 43 mm, and the pool write delay cut the write-input
hold misses from 792 (-35.1 ns in all) to 420 (-12.1 ns).

Global routing uses M2 to M7 with the platform's 25% capacity reduction on
M4 to M7, and 50% on M2 and 40% on M3, which also carry the cells' pin access.
Detailed routing of run route-1 spent most of its time on M2 end-of-line and
short markers. With the global routes open for incremental change, the stage
then mends the clock pins over 55 ps of slew at SS as the ECO does (below,
``flow/clock_mend.tcl``), so that the clock which the first detailed route
draws is the one the ECO times. It repairs slew and setup on the routed
parasitics, and then hold in two steps. The hold repair of OpenROAD puts its
buffer on the first net of a failing path and gives it every failing load of
that net, and on a request input that net also carries the index read address
paths, which lost up to 138 ps of setup to such buffers. So each endpoint
under 10 ps of hold slack first gets a ``BUFx2`` at a time on the first pin of
its path with 100 ps of setup slack, driving only the failing loads of that
net that have the same room, in two rounds with the new wires routed between
them. ``repair_timing -hold`` takes what is left. On rebuild-2's tree the stage
now ends at -1.0 ps of setup (the bank 1 write gate, whose mended clock
arrives earlier) and +8.4 ps of hold, against +2.7 ps and -45.7 ps at FF
before (``runs/grt-1.rst``). The changed nets are then routed again. Detailed routing places the fillers and decaps
of every flavour first, then routes for 3 iterations and saves the database
with whatever markers are left.

The ECO stage (``flow/eco.tcl``) works on the routed database of the frozen
design and makes three kinds of change before it routes again:

- It moves each clock buffer that drives a register whose clock slew exceeds
  55 ps at SS, and that stands more than 10 um from its loads' centre, to that
  centre. Such buffers were legalized across a macro or a channel from their
  registers.
- It gives each of those registers that still lies more than 50 um from its
  clock driver a nearer driver. The register goes to the nearest leaf buffer
  of its own clock within 30 um whose output edge is no later than the
  register's present edge and at most 50 ps ahead of it, so its latency
  changes little. Without such a leaf, a ``BUFx4`` halfway along the wire
  drives the register alone. In run eco-2 the move alone left three such
  registers over the slew limit at TT, the worst 113 um from its leaf
  buffer.
- It reads the extracted parasitics of the route (``flow/route_spef.tcl``)
  on top of the placement estimate, so that the timer times each net that a
  repair changes on its placement and every other net on its route. SPEF
  parasitics stay on a net by its name, and in run eco-3 a net that the slew
  repair had buffered was still timed on its old, long route, 56 ps slower
  than once it was routed again. It repairs slew, then setup with a 15 ps
  margin and hold with a 10 ps margin at both corners, and delays by
  ``BUFx2`` cells, on the input's own pin, any register data or scan input or
  macro input whose hold the repair left, while that pin keeps at least
  50 ps of setup slack. After legalization it repairs hold once more, because
  the cells pushed aside for the new buffers change their nets.

Then it places the fillers again and removes the wires of the nets that it
touched: every net of a cell that was added, moved, mirrored or resized, and
every net that gained or lost a pin. Every other net keeps its route, the
clock nets above all. One more kind of net is routed afresh. The scan flops'
D, SI and SE pins are drawn on M2, so a route can run into such a pin from its
side, and when the router later rips up a kept net in a window that holds the
wire's end in the pin but not the pin's access point, it stops with
``DRT-1231`` ("does not have access point"). That stopped every earlier ECO
that kept wires, always on such pins (the SE pin of
``u_compressor.shifted_4[215]`` in two runs, whose kept wire crossed a gcell
line 9 nm before the access point). The router's windows are bounded by gcell
lines, so the stage removes the wire of every kept net that meets one of its
M2 pins in another gcell than the pin's access point (about 2,250 nets).
Incremental global routing then gives the touched nets new guides, and the
detailed router routes the nets without wires for up to 32 iterations
(``runs/eco-3.rst``).

The route of the touched nets still moves some clock arrivals and slews a
little, so the last stage before
the final database, ``flow/eco_vt.tcl``, mends what that leaves without
touching a wire. The L, R and SL flavours of a cell have the same outline and
pins and differ only in their implant layer, so a swap keeps the route as it
is. On the extracted parasitics of the ECO's database the stage

- brings the clock arrivals of the registers on port paths (a clocked path
  from an input ends at them, or they start a path to an output) towards
  their clock's mean, as sign-off measures it: each register's arrival is
  taken midway between its early and late latency at SS, and the mean counts
  every register of the clock. Each register more than half of 4.5% of the
  period from the mean, the farthest first, gets its clock buffer, or the
  first buffer above it with a twin, one flavour slower if it is early and
  one flavour faster if it is late. A swap is kept when it lowers the sum of
  the distances past 4.5% of the period, does not widen the largest distance
  by more than 1 ps, leaves the slew at the buffer's loads under 55 ps or as
  it was, and keeps the worst setup and hold slack above 5 ps and 9 ps or as
  they were. The search runs up to three times. The limit is 5% of the
  period. The flow's figure agrees with sign-off's within 0.1 ps at SS and
  FF (``runs/timer-1.rst``), and the 5 ps left cover TT, which the flow does
  not time;
- makes the cells of each hold path with less than 9 ps of slack one flavour
  slower (SL to L, L to R), launching register included. The target is above
  zero because a session with both corners drops an arc of the newer FF views
  of the RVT ``XOR2``, ``XNOR2`` and ``HA`` cells and reads FF hold up to
  5.9 ps higher than sign-off does. It tries only cells
  whose output has at least 30 ps of setup slack, the one with the most first,
  and keeps a swap only while that output keeps at least 15 ps. If the path
  still misses, the capturing register is tried too, and kept only if the
  endpoint gains. The search runs again, up to three times, while it finds a
  swap;
- makes the cells of each setup path with less than 5 ps of slack one flavour
  faster (R to L, L to SL), the one whose output has the most hold slack
  first. It tries only cells whose output has at least 15 ps of hold slack,
  and keeps a swap only while that output keeps at least 7.5 ps. This search
  also runs up to three times. Note that the hold repair puts slow hold
  buffers on nets that a setup path shares (the request inputs to the index
  read address), and this pass takes back the part of their delay that hold
  does not need;
- makes the driver of each load pin whose slew exceeds 310 ps one flavour
  faster (R to L, L to SL where SL is approved), unless that breaks hold at the
  driver. Clock nets are left alone.

``FINAL_SOURCE`` chooses whether the final stage reads the swapped database
(``eco_vt``, the default), the ECO's (``eco``) or the route's
(``detail_route``).

Checks
------

``flow/ci_checks.tcl`` fails on a constraint pattern that matches nothing, an
unconstrained endpoint or unclocked register (``check_setup``), a macro that
is not fixed in R0 or MY inside the core, off the grid or overlapping another,
a supply pin off its net, a supply grid in pieces, and a macro supply bar that
no via reaches.

``scripts/check_floorplan.py`` runs under ``openroad -python`` and holds the
flow's settings and the placed database to the targets: 52% starting
utilization and a 1.4 aspect, macro places and orientations, the keep-outs,
pin edges and order, signal layers within M1 to M7 and supply pins on M8 or M9,
and 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each within its clock
domain and none ending on a synchronizer's first stage.

Reports
-------

Each run writes ``build/flow/reports/``: the synthesis statistics, the scan
chains, slack after global placement and repair, and ``detail_place.txt`` with
the outline, utilization, cell counts, SLVT share, setup at SS, hold at FF and
the worst paths. The picture ``build/flow/detail_place.png`` shows macros in
grey with their pin edge in red, flops in green, logic in blue, buffers in
yellow and the pins.
