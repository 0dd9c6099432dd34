Integration
===========

Lomnica-ibcref is placed in each encode core as one hard block of about 180 x
250 um, with the reconstruction stage and the block-vector search on its west
side and the cost engine on its east side. This page gives what the chip must
provide and what it receives. The port behaviour is specified in
:doc:`interface`, and the block's construction in :doc:`plan`. The RTL is
frozen, and the outline and pin positions below are those of the signed-off
layout.

Clocks
------

============== ============ ========= ===================================
Port           Functional   Shift     Notes
============== ============ ========= ===================================
``clk_core``   1.0 GHz      100 MHz   Fetch, store and output side
``clk_recon``  750 MHz      100 MHz   Stream port only, asynchronous to
               (1.333 ns)             ``clk_core``
============== ============ ========= ===================================

The block builds its own clock tree from each clock port. The two clocks need
no phase relation, and the block's timing assumes none. The block divides
neither clock, and every port is timed to one of the two clock ports. Both
clocks must run whenever either reset is asserted, including at power-up.

Resets
------

``rst_core_n`` and ``rst_recon_n`` are active low and can be asserted
asynchronously. The block synchronizes them itself, so the chip only has to
meet the minimum length of 32 ns for each reset. The two may overlap in any
way.

To power up the block:

#. Start both clocks.
#. Assert both resets together and hold them low for at least 32 ns.
#. Release them in either order.
#. Send a picture-start packet before the first tile. Until it arrives, every
   beat is discarded and every fetch returns ``ref_error``.

A core reset alone closes the stream port, empties the stream buffer and drops
every fetch in flight. Fetches accepted before it return no result, so the cost
engine must stop waiting for them, for example by being reset with the core.
After the release the reconstruction stage must send a picture start before it
sends tiles again.

A reconstruction reset alone holds ``rc_tready`` low and keeps every beat that
was already accepted. The reconstruction stage must resend the interrupted
packet from beat 0. Resident tiles and CTUs are kept.

Pins
----

============ ============================================ =====
Edge         Pins                                         Count
============ ============================================ =====
West         ``rc_`` (reconstruction stage) in the south  292
             half, ``req_`` and ``res_`` (block-vector
             search) in the north half, clocks and resets
East         ``pal_`` at the north-east corner, ``ref_``   950
             south of it (cost engine)
South        ``scan_en``, ``scan_mode``, ``scan_in``,     34
             ``scan_out``
============ ============================================ =====

Signal pins are on M4 on the east and west edges and on M5 on the south edge.

The pin order is fixed in ``constraints/ibcref_pin_order.txt``. Build both
neighbours' floorplans from that file rather than from this page. Each line names an edge and a port, and a bus is written
``name[first:last]`` in the order of its bits. Pins follow the file's order
along their edge, from north to south on the west and east edges and from west
to east on the south edge. The file gives the following order.

=========== =================================================================
Edge        Order
=========== =================================================================
West        From the north corner, the block-vector search's ports
            (``req_valid``, ``req_ready``, ``req_picture``, ``req_x``,
            ``req_y``), then the residency map (``res_valid``,
            ``res_picture``, ``res_oldest``, ``res_newest``,
            ``res_written``), then ``clk_core``, ``rst_core_n``,
            ``clk_recon`` and ``rst_recon_n``, then the reconstruction
            stream (``rc_tvalid``, ``rc_tready``, ``rc_tlast``,
            ``rc_tuser``, ``rc_tdata``) down to the south corner. Every bus
            starts at bit 0.
East        From the north-east corner, the cost engine's palette port
            (``pal_valid``, ``pal_last``, ``pal_index``, ``pal_data``), then
            ``ref_valid``, ``ref_error`` and ``ref_data`` from bit 0 to bit
            911. The reference block therefore runs in sample order, luma
            first and Cr last toward the south corner.
South       ``scan_en`` and ``scan_mode`` at the west end, then each chain's
            ``scan_in`` and ``scan_out`` side by side, from chain 0 to chain
            15.
=========== =================================================================

Because ``ref_data`` runs in sample order, the cost engine can place its input
registers in the same order along its own west edge without crossing wires.

Boundary timing
---------------

The budgets below are the parts of a 1.0 ns (``clk_core``) or 1.333 ns
(``clk_recon``) cycle that lie outside the block. For an input, the neighbour's
clock-to-output and the wire must arrive within the budget after the clock
edge. For an output, the wire and the neighbour's setup must fit in the budget
before the next edge.

============================== ============= ========= ========================
Ports                          Clock         Direction Outside the block
============================== ============= ========= ========================
``rc_tvalid``, ``rc_tdata``,   ``clk_recon`` in        530 ps
``rc_tuser``, ``rc_tlast``
``rc_tready``                  ``clk_recon`` out       530 ps
``req_valid``, ``req_x``,      ``clk_core``  in        450 ps
``req_y``, ``req_picture``
``req_ready``, ``res_``        ``clk_core``  out       500 ps
``ref_``, ``pal_``             ``clk_core``  out       400 ps
Scan ports                     shift clocks  in, out   3.0 ns
============================== ============= ========= ========================

The budgets count from the register nearest the mean clock arrival over
every register of the clock, which is the block's clock insertion delay:

============= ======== ======== ========
Clock         SS       TT       FF
============= ======== ======== ========
``clk_core``  384 ps   283 ps   227 ps
``clk_recon`` 202 ps   147 ps   116 ps
============= ======== ======== ========

These are the figures of the signoff of run vt-3. Every port register's clock
lies within 50 ps of the mean at each corner. Balance the neighbours' clocks
to arrive this much after the block's clock ports, or take the difference from
the budgets.

Each input is timed as driven by a ``BUFx4_ASAP7_75t_R``, and each output as
loaded with 4 fF. If a neighbour drives more weakly or loads more heavily,
buffer the net outside the block. Every output comes straight from a register.

Fetch latency
-------------

The cost engine receives the result of every accepted fetch a fixed number of
cycles after the accept. With the planned two decoders a lane, L is 15
``clk_core`` cycles: a fetch accepted at edge A has ``ref_valid`` high in the
cycle after edge ``A + 15``, so the cost engine captures it at edge ``A + 16``.
Error fetches arrive at the same time with ``ref_error`` high and ``ref_data``
zero. The latency never varies, and the store holds off requests with
``req_ready`` instead. L follows the decoder count (18, 15 and 14 cycles for
one, two and three decoders), so the cost engine must be built for the value in
:doc:`interface`.

``ref_valid`` is high for one cycle a result. Because fetches are accepted at
least three cycles apart, results are also at least three cycles apart. The
cost engine has no way to stall the output, so it must take every result.

Supply
------

The block's ``VDD`` and ``VSS`` pins are the stripes of its mesh on M8 and M9.
Connect the chip's grid to those stripes across the whole block, not only at
its edges, because the block's IR drop is analysed with every stripe supplied.
The block uses M1 to M7 for signals and M8 and M9 for the mesh, so route no
chip signals over it.

The block is held to a static IR drop of 3% on each rail, measured from its
own supply pins. The chip's drop up to those pins adds to it and must come out
of the chip's own share of the budget. The block's analysis takes 1.5 mW for
each pool macro, 0.8 mW for each index macro and 0.3 mW for the palette macro,
plus the cell power of the sustained workload.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, each
within one clock domain. Chain 15 is clocked by ``clk_recon`` and chains 0 to
14 by ``clk_core``. In the shift mode, drive both clock ports at 100 MHz
with ``scan_en`` and ``scan_mode`` high. ``scan_en`` is also the test enable of
every clock gate, so every register shifts. Every scan flop inverts the shifted
value, and the patterns must allow for the inversions of each chain. In
functional mode, hold ``scan_en`` and ``scan_mode`` low. Each ``scan_out`` pin
is gated by ``scan_mode``, so it stays low in functional mode and shows its
chain's last flop whenever ``scan_mode`` is high, in capture cycles too. The
chain lengths come from scan insertion.

Hand-off views
--------------

The views of the block are written from the final routed database by
``make views``, and ``make gds`` streams its layout. Every view is placed in
``build/views`` except the GDS, which is ``build/flow/final.gds``.

=========== ================================ ==================================================
View        File                             Contents
=========== ================================ ==================================================
GDS         ``final.gds``                    Routed layout with the standard cells merged. The
                                             kit has no layout for the SRAM macros, so their
                                             cells are empty and the chip must merge its own
                                             macro layout.
LEF         ``ibcref.lef``                   Abstract with the outline, the signal pins on M4
                                             and M5, the supply pins, and an obstruction over
                                             the whole block on every layer from M1 to M9
Liberty     ``ibcref_ss.lib``,               Timing model of the block in functional mode, one
            ``ibcref_tt.lib``,               file for each corner
            ``ibcref_ff.lib``
Netlist     ``ibcref.v``                     Final Verilog netlist with the scan chains
                                             stitched. Taps, fillers and decaps are left out.
SPEF        ``ibcref.spef``                  Parasitics extracted from the final route with the
                                             platform's extraction rules
SDC         ``ibcref_func.sdc``,             The block's constraints for the ``func`` and
            ``ibcref_shift.sdc``             ``shift`` modes, as committed
SDC         ``ibcref_views.sdc``             The functional constraints from which the timing
                                             models are written
=========== ================================ ==================================================

The SDC files source the sign-off tool's ``sdc.tcl``, which times the port
budgets from the mean clock arrival at the block's registers. Read them in a
session that has that tool installed.

Timing models
~~~~~~~~~~~~~

========= ========= ============= ==================
Corner    Supply    Temperature   File
========= ========= ============= ==================
SS        0.63 V    100 C         ``ibcref_ss.lib``
TT        0.70 V    25 C          ``ibcref_tt.lib``
FF        0.77 V    0 C           ``ibcref_ff.lib``
========= ========= ============= ==================

Each model is written in an OpenROAD session of its own, in which only that
corner's cell libraries and the three macro views are loaded. With several
corners in one session the fast model would take the slow corner's
clock-to-output and hide hold misses at the chip. The session reads the SPEF and
the functional constraints with the clocks propagated through the block's tree.
Every arc therefore counts from the ``clk_core`` or ``clk_recon`` port and
includes the block's insertion delay, which the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock port give for balancing the chip's
tree.

There is no timing model of the scan shift mode. In that mode ``scan_en`` is
held high, and OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so a model written from the shift constraints leaves out
the arcs of every register behind a clock gate. Such a model was written once
and had arcs for only one of the 16 ``scan_out`` ports and for no
``ref_data`` bit. The functional models have no ``scan_out`` arcs either,
because the scan outputs are held low when ``scan_mode`` is low. Time the
chip's scan shift paths flat, with ``ibcref.v``, ``ibcref.spef`` and
``ibcref_shift.sdc``.

``ibcref_views.sdc`` is the functional SDC without its ``set_driving_cell``
line. The timing model would otherwise count the port driver into every arc,
the clock port's included, and the block's hold would then look better at the
chip than in flat timing. Time the block's inputs with the chip's own drivers.

The arcs carry the block's on-chip variation derates (5% on cells and nets)
and the 10% on the SRAM macros. Exclude the block's instance from the chip's
own derates, so that they are not counted twice. The macros have only a
typical view, which is used at every corner, so the macro paths in every model
are estimates.

Building the views
~~~~~~~~~~~~~~~~~~

====================================== ==============================================
Command                                Result
====================================== ==============================================
``make views``                         Every view above from ``build/flow/final.odb``
``make views VIEWS_ODB=path``          The same views from another routed database
``make check-views``                   Checks that the LEF, the netlist and the three
                                       Liberty models give the same pins, and that every
                                       delay arc is shorter at FF than at TT and at TT
                                       than at SS
``make slvt-share NETLIST=path``       SLVT share of a netlist or DEF against the
                                       specification's limit of 28%
====================================== ==============================================

Each step stops with an error, and removes its output, when its database, a
Liberty view of any cell in the design or its constraints are missing, when
the database holds no routed wire to extract, or when OpenROAD reports an
error. ``make views`` ends with the size of each view and states whether the
models were written with a built clock tree.

The SLVT share counts standard cells with a signal function (logic, flops,
clock gates, buffers and tie cells). Macros, taps, fillers and decaps are
listed apart and are not counted, so the share does not change with the amount
of fill.

Early views
~~~~~~~~~~~

To start the chip's floorplan before the block is routed, you can write the
views from the database after the clock tree with
``make views VIEWS_ODB=build/flow/cts.odb VIEWS_PARASITICS=placement``. The
parasitics of such views are estimated from placement, so their timing is an
estimate and they must not be handed over. Before the clock tree the clock
ports drive every register on one net, and the models' clock arcs have no
meaning.
