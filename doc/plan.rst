Plan
====

Lomnica-ibcref is one flat level, ``ibcref``, closed on ASAP7 with the approved
cell list at 1.0 GHz. The ports and their behaviour are in :doc:`interface`.
This page describes how the block is built.

The block has no hardened partition. Every path is timed in the block's own
run, so there is no flat timing across a hierarchy to run. A partition around
the lanes was considered and not used, because its boundary would fall on the
pool read buses just after the macro access, the tightest paths in the design.

Figures that rest on the kit's typical-only SRAM views (218 ps access, 50 ps
setup and hold, derated by 10%) are estimates and are marked as such. They
are replaced by measured figures once the first routed run is recorded.

Data flow
---------

Tiles enter on the west edge. The stream port takes each 128-bit beat on
``clk_recon`` and passes it through an 8-entry asynchronous FIFO into
``clk_core``. The packet decoder checks the beat sequence and separates tiles
from configuration packets. The compressor reduces each 4x4 sub-block to its
minimum, a width and sixteen offsets, packs the tile into one to seven lines and
hands it to the allocator. The allocator writes the lines into the tile's bank,
then the tile's index entry, and keeps the residency map.

Fetches also enter on the west edge. The requested position addresses the
index macros directly, the accept logic judges the fetch on the entries that
come back and reserves the banks' read slots, and each bank reads its tile in a
fixed window after the accept. One lane a bank decodes the tile, and the crop
network assembles the 912-bit result, which leaves on the east edge exactly L
cycles after the accept.

::

                            +--> palette_store --------------------------------> pal_
                            |
     rc_ --> stream_in --> packet_decode --> compressor --> allocator --> res_
                                                             |      |
                                                      entries|      |lines
                                      +----------------------+      |
                                      v                             v
     req_ --> fetch_accept <-- index_store x4               pool_bank x4 --> lane x4 --> crop --> ref_
                   |                                            ^
                   +---------------- read windows --------------+

The palette store takes snapshot and restore packets from the packet decoder
and drives ``pal_`` from the north-east corner.

Units
-----

================= ============== ==============================================
Unit              Clock          Job
================= ============== ==============================================
``reset_control`` both           Reset synchronizers and the core reset sequence
``stream_in``     recon to core  AXI4-Stream slave and 8-entry asynchronous FIFO
``packet_decode`` core           Beat sequence checks, tiles, configuration
``compressor``    core           Minimum, width and offsets of each sub-block,
                                 packing of a tile into 1 to 7 lines
``palette_store`` core           Snapshot macro and the ``pal_`` readout
``allocator``     core           Bank rings, CTU slots, eviction and fence,
                                 index writes, residency map
``index_store``   core           One 64x64 1R1W index macro a bank
``pool_bank``     core           Two 256x128 macros a bank, read schedule,
                                 write slots and the read register
``fetch_accept``  core           Index lookup, hazard, residency and
                                 reservation checks, ``req_ready``
``lane``          core           Line assembly and ``DECODERS_PER_LANE``
                                 sub-block decoders, one lane a bank
``crop``          core           8x8 luma block and two 5x5 chroma windows,
                                 the ``ref_`` output registers
================= ============== ==============================================

Macros, clock gates and synchronizers are instantiated only through the
wrappers ``sram_pool``, ``sram_index``, ``sram_palette``, ``clock_gate`` and
``sync_cell``.

Internal interfaces
-------------------

Every internal reset is synchronous and active high. ``core_reset`` comes from
``reset_control`` and resets every core-domain unit.

Tile events
~~~~~~~~~~~

The compressor hands every tile, dropped tile and picture start to the
allocator on one valid/ready channel, in stream order.

=================== ====== =====================================================
Signal              Width  Meaning
=================== ====== =====================================================
``event_valid``     1      Event present
``event_ready``     1      Taken by the allocator at this edge
``event_kind``      2      0 tile, 1 dropped tile, 2 picture start
``event_tile_x``    10     Tile column
``event_tile_y``    10     Tile row
``event_count``     3      Line count of a tile, 1 to 7
``event_lines``     896    Line ``k`` in bits ``128k+127:128k``, zero beyond
                           the count
``event_width``     8      Picture width in CTUs (picture start)
``event_height``    8      Picture height in CTUs (picture start)
``event_picture``   2      Picture number (picture start)
=================== ====== =====================================================

The allocator takes a tile event only after it has written all the tile's lines
and its index entry, so the compressor's buffer is free again at that edge.

Lines and fetches to the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle ``A + k`` is the cycle that starts at edge ``A + k``, where A is the
accept edge. All these signals come from registers.

======================= ====== ===================================================
Signal                  Width  Meaning
======================= ====== ===================================================
``pool_line_valid[b]``  1      A line of bank ``b``'s tile is on
                               ``pool_line_data[b]``. The ``n_b`` lines come in
                               order, one a cycle, in cycles ``A + 9 - n_b`` to
                               ``A + 8``
``pool_line_data[b]``   128    The line, straight from the read register beside
                               the macros
``fetch_valid``         1      One cycle, cycle ``A + 8``, for every accepted
                               fetch, error fetches included
``fetch_error``         1      Error fetch; no lines were read
``fetch_read``          4      Banks whose tiles were read
``fetch_offset_x``      3      ``x mod 8``
``fetch_offset_y``      3      ``y mod 8``
``fetch_corner_bank``   2      Bank of tile ``(x / 8, y / 8)``, ``{ty[0], tx[0]}``
======================= ====== ===================================================

The lanes and the crop load ``ref_valid``, ``ref_error`` and ``ref_data`` at
edge ``A + L``, with ``L = 12 + ceil(6 / DECODERS_PER_LANE)``, so they have the
``L - 8`` edges from ``A + 9`` to ``A + L``.

Tile storage
------------

Lines and capacity
~~~~~~~~~~~~~~~~~~

The tile format is given in :doc:`interface` (Tile format). The header of six
11-bit entries is padded to 80 bits, and an offset field of width ``w`` takes
``16 * w`` bits, so every field starts on a 16-bit boundary and the decoders
shift in 16-bit steps. Counted in 16-bit units, ``n`` lines hold ``8n`` units,
of which the header takes five, which leaves ``8n - 5`` units for offsets. An
unpadded 66-bit header would leave ``floor(8n - 4.125)``, the same number, so
the padding never costs a line. A tile whose six widths add up to ``S`` bits
takes the smallest ``n`` with ``8n - 5 >= S``.

===== ============= ==========================================================
Lines Offset units  Example
===== ============= ==========================================================
1     3             Flat tile (all widths 0), or widths adding up to 3
2     11            Luma at 2 bits, chroma at 1 bit (10 units)
3     19            Luma at 4 bits, chroma at 1 and 2 bits (19 units)
7     51            Every sub-block at 8 bits (48 units), the largest tile
===== ============= ==========================================================

The pool holds 4 banks of 512 lines of 16 bytes, which is 32 KiB. A window of 16
CTUs puts 16 tiles of each CTU in every bank, 256 tiles a bank, so it fits when
tiles average 2 lines. A raw tile is 96 bytes, or 6 lines, so the full window
needs about 3:1 compression. An incompressible CTU takes 16 tiles of 7 lines,
112 lines of each bank. Because ``4 * 112 = 448`` lines fit in a 512-line ring
and ``5 * 112 = 560`` do not, the window never falls below four CTUs.

Banks
~~~~~

Tile ``(tx, ty)`` goes to bank ``{ty[0], tx[0]}``. An 8x8 luma block overlaps
at most a 2x2 group of neighbouring tiles, whose column and row parities all
differ, so the tiles of one fetch always lie in different banks and are read in
parallel.

Each bank is a ring of 512 lines. Line ``l`` is stored in macro ``l[0]`` of the
bank at address ``l[8:1]``. A tile's lines are consecutive in the ring, so they
alternate between the bank's two macros, and a write can use the macro that a
read burst leaves idle.

Index
~~~~~

Each bank's index macro holds 64 words of four 16-bit entries, one entry for
each of the 16 tiles that a CTU puts in the bank, in each of the 16 slots.

================== ==========================================================
Address or bits    Content
================== ==========================================================
Word address       ``{slot, tile_in_bank[3:2]}``
Entry in word      ``tile_in_bank[1:0]``, at bits ``16e+15 : 16e`` of the word
``tile_in_bank``   ``{ty[2:1], tx[2:1]}``, from the tile's position in its CTU
Entry bits 8:0     Line pointer, the ring line of the tile's line 0
Entry bits 11:9    Line count, 1 to 7, or 0 for a tile not written
Entry bit 12       Dropped mark
Entry bits 15:13   Zero
================== ==========================================================

The macro's bit mask lets the allocator write one entry without reading the
word first. The read port serves the fetch lookup in every cycle and the write
port serves the allocator, so the two never compete. A read of the word being
written returns the old word.

A CTU's slot is its raster index modulo 16. To keep the request path to a
table lookup and a 4-bit add, the slot is formed as
``slot_base[cy mod 16] + cx`` (modulo 16). The 16-entry table holds
``(cy * width) mod 16`` and is loaded when a picture start is taken.

Allocation and eviction
-----------------------

CTUs arrive in raster order. A tile of the newest resident CTU is stored in
that CTU, and the first tile of a later CTU opens the later CTU:

#. The CTU that held the new CTU's slot, if still resident, is evicted.
#. The slot's four index words in each bank are written to zero, the four banks
   in parallel, so the clear takes four edges.
#. The newest CTU advances only once the cleared words can be read, at the
   edge after the last clear write. A fetch judged against the new CTU
   therefore never sees the previous occupant's entries.
#. The tile is then stored like any other.

A fetch into the CTU after the newest waits whatever its entries say (rule 7 of
the fetch outcome), which covers the cycles in which the slot still holds the
previous CTU's entries. A tile of a CTU beyond the newest plus one evicts every
resident CTU before its own CTU opens.

Each bank keeps a write pointer into its ring, the number of lines in use and
the number that each resident CTU holds. A tile's lines are written at the
pointer. While a tile does not fit in its bank's ring, the oldest CTU is
evicted, also one with no lines in that bank. A tile that does not fit when the
newest CTU is the only resident CTU is dropped with the dropped mark.
A tile is written to the pool before its index entry, and its bit in
``res_written`` is set no earlier than the first lookup that returns the new
entry.

A dropped tile in the newest CTU or a later one gets an entry with count 0 and
the dropped mark, and a fetch that finds the mark is an error fetch. A later
complete copy of the tile replaces the entry.

A picture start evicts every CTU at one edge, sets the picture number and size,
loads the slot-base table and leaves the window empty.

Eviction fence
~~~~~~~~~~~~~~

An eviction clears the CTU's residency at an edge C, and the accept edge orders
every fetch against it. A fetch accepted at C or later becomes an error fetch.
Its reads can still be cancelled, because a tile has at most seven lines and
reads start at ``A + 8 - n_b``, no earlier than ``A + 1``. The last fetch that
can return data is accepted at ``C - 1`` and reads its last line at ``C + 6``.
The allocator writes freed lines from ``C + 8``, one edge clear of that read.
The message model and the accept pipeline model both check this fence.

Write slots
~~~~~~~~~~~

Pool writes take every macro cycle that no read reserved. Within one fetch the
reads alternate between the two macros, and two fetches back to back on a bank
can read one macro in two consecutive cycles (the last line of one and the first
of the next) but never three. A pending write therefore waits at most two cycles
and is never starved.

Stream rate
~~~~~~~~~~~

The allocator sets the rate of the stream. For a tile of the newest CTU it
spends one cycle each in ``IDLE``, ``SETTLE``, ``CLASSIFY``, ``ROOM`` and
``INDEX`` and one cycle a line in ``WRITE``, and it takes the tile event at the
end of ``INDEX``. The compressor's event register is also its packing buffer,
so the next tile's first sub-block waits in stage 4 until that edge, and the
next event is complete five edges later. A tile of ``n`` lines therefore takes
``10 + n`` ``clk_core`` cycles, while its six beats take 8 ns at the port.

Other steps add to this:

- Opening a CTU adds the four clear writes, ``HOLD`` and ``PUBLISH``, which is
  6 cycles. The eviction of the slot's previous CTU in ``CLASSIFY`` adds
  nothing, because its fence has run out by the first write.
- Evicting ``k`` CTUs in ``ROOM`` adds ``k`` cycles there and then the fence of
  6 cycles, less the cycle that ``ROOM`` takes anyway, which is ``5 + k``.
- A fetch's reads of a bank alternate between its two macros, and so do a
  tile's writes, so once a write has waited for a read it keeps to the macro
  that the reads leave idle. Each fetch whose reads meet the writes delays them
  by at most one cycle, at the first read that they meet. The writes of ``n``
  lines with ``s`` such delays take cycles 0 to ``n + s - 1``. The reads of
  successive fetches on a bank end at least 3 cycles apart, so the last of the
  ``s`` fetches starts reading in cycle ``3(s - 2) + 1`` or later, and it must
  do so before the last write. This gives ``s <= (n + 3) / 2``.

The clock crossing adds nothing. The beat written into a FIFO entry that the
core has read reaches the core within five ``clk_recon`` and four ``clk_core``
edges of that read (a synchronizer of up to three edges on each side, the
registered ``rc_tready``, the write and the read), which is 10.7 ns, and later
refills follow one every 1.33 ns. The core reads six beats in consecutive
cycles every ``10 + n`` cycles or more, the first two of them left over from
earlier refills. The refill ``j`` (from 0) of one such burst is therefore
needed no earlier than ``13 + j`` ns after the burst began, and the four that
the next burst reads are there by ``10.7 + 1.33j`` ns.

Fetch pipeline
--------------

================ ==============================================================
Edge or cycle    Step
================ ==============================================================
request cycle    The port's position forms each tile's bank, slot and index
                 word address without a register. The index macros capture it
                 at the next edge.
decision cycle   The index words give each tile's entry. The outcome rules and
                 the bank reservations are checked, and ``req_ready`` is loaded
                 at the end of the cycle.
A                The fetch is accepted. A clear of its CTU at A or earlier
                 turns it into an error fetch.
A+8-n_b to A+7   Bank ``b`` reads the tile's lines, right-aligned, so every
                 last line comes at the same edge.
A+9-n_b to A+8   Each line is registered beside its macro.
A+9 to A+L       Line assembly, decoding, crop, the wire stage to the east edge
                 and the output register.
================ ==============================================================

Latency
~~~~~~~

A tile has at most seven lines, so a bank reads from ``A + 1`` at the earliest
to ``A + 7``, and the last line is in its read register at edge ``A + 8``. With
``c = ceil(6 / DECODERS_PER_LANE)``, the remaining edges are budgeted as
follows.

=========================== ====================================================
Edge                        Step
=========================== ====================================================
``A + 9``                   Line assembly in the lane
``A + 10`` to ``A + 9 + c`` Decoding, ``DECODERS_PER_LANE`` sub-blocks a cycle
``A + 10 + c``              First crop select, under the pool columns
``A + 11 + c``              Wire stage to the east band
``A + 12 + c``              Final select by output row and the output register
=========================== ====================================================

This gives ``L = 12 + ceil(6 / DECODERS_PER_LANE)``. The lane and the crop may
divide the ``L - 8`` edges differently, as long as the result is loaded at
``A + L``.

===================== ============= =====
``DECODERS_PER_LANE`` Decode cycles L
===================== ============= =====
1                     6             18
2 (planned)           3             15
3                     2             14
===================== ============= =====

Every setting keeps L within the 18 cycles that the cost engine allows, and one
decoder a lane uses all of them.

Accept rule
~~~~~~~~~~~

Bank ``b`` reads a fetch's ``n_b`` lines in the window ``A + 8 - n_b`` to
``A + 7``, so every window ends at the same distance from its accept. A later
fetch accepted at ``A'`` starts reading at ``A' + 8 - n'_b``, which is after
``A + 7`` exactly when ``A' - A >= n'_b``. Only the new fetch's own line count
matters, so each bank needs to keep just the number of cycles since its last
accept, saturating at 7. The lane needs ``ceil(6 / DECODERS_PER_LANE)`` cycles
for each tile, which gives the second term of the rule in :doc:`interface`
(Acceptance and latency).

The request side sets a floor of three cycles. After an accept at A, the next
request is on the port in cycle A, the index macros capture its address at
``A + 1``, the decision loads ``req_ready`` at ``A + 2``, and the earliest accept
is ``A + 3``. For fetches that read the same banks, the interval between
accepts is therefore the largest of 3, the line counts of the new fetch's tiles,
and ``ceil(6 / DECODERS_PER_LANE)``.

==================================== ========================= ================
Tiles of every fetch                 Interval at two decoders  At one decoder
==================================== ========================= ================
Three lines or fewer                 3                         6
Seven lines (incompressible)         7                         7
==================================== ========================= ================

The decision reads the per-bank counts that the previous decision wrote, so
the reservation is a loop of one cycle: four 3-bit compares against the new
line counts, an AND, and the ``req_ready`` register. It completes every cycle,
so fetches run back to back.

Palette
-------

The palette macro (64 words of 28 bits) keeps one entry a word: Y, Cb and Cr
in 24 bits, the valid bit and the 3-bit row tag, which fills the word exactly.
A snapshot packet carries four entries a beat, so the palette store writes one
entry a cycle and takes a beat every four cycles. The stream FIFO holds the
packet's later beats meanwhile. A restore packet reads the 64 words in
consecutive cycles and drives them on ``pal_`` through a register. Because the
macro has one port and packets take effect in stream order, a snapshot write
and a restore readout never meet.

Resets and modes
----------------

Each domain has its own reset. ``reset_control`` takes each reset pin through a
two-stage synchronizer into the domains that it resets, and the logic uses the
result synchronously, because no ASAP7 scan flop has an asynchronous reset.
What a reset does at the ports is specified in :doc:`interface` (Resets).

A reconstruction reset alone resets the stream port's handshake and holds
``rc_tready`` low. It leaves the FIFO's pointers and contents alone, so every
beat that was accepted is still delivered, and the beat sequence check
discards the interrupted packet when the next beat breaks its sequence.

A core reset is sequenced so that the stream port is closed before the logic
behind it enters reset, and is opened last.

==== ================ =========================================================
Step Domain           Action
==== ================ =========================================================
1    recon            ``rst_core_n`` is synchronized into the recon domain,
                      which lowers ``rc_tready``
2    core             The acknowledge is synchronized into the core domain, and
                      ``core_reset`` is asserted
3    both             The FIFO's read side is reset, and its write side is held
                      until it sees that, then cleared
4    core             On release, the core leaves reset first
5    recon            The recon side sees the core out of reset and raises
                      ``rc_tready``
==== ================ =========================================================

While the core is in reset, ``req_ready``, ``ref_valid``, ``pal_valid`` and
``res_valid`` are low. After the reset the index and pool macros still hold old
contents and the picture size is gone, so the store discards the stream up to
the next picture start, and every fetch until then is an error fetch. The
picture-start packet carries the picture number, which the store loads, so no
state that a reset loses is needed to judge the next picture's fetches.

Minimum length
~~~~~~~~~~~~~~

The specification sets the minimum reset length at 32 ns. It must cover the
longest sequence that an assertion starts, which is steps 1 to 3 of the core
reset: one round trip between the domains to enter reset and one more crossing
to clear the FIFO's write side. A two-stage synchronizer takes up to three
edges of its destination clock (one to catch the change and two stages), and a
registered source adds one edge of its own clock.

================================ ============================ ==========
Crossing                         Bound                        Time
================================ ============================ ==========
Reset pin into recon (step 1)    3 ``clk_recon`` edges         4.0 ns
Acknowledge into core (step 2)   1 recon + 3 core edges        4.3 ns
Read side reset into recon       1 core + 3 recon edges        5.0 ns
(step 3)
Total                                                         13.3 ns
================================ ============================ ==========

At 32 ns the assertion sequence is complete with more than 18 ns to spare,
which leaves room for the few register stages around the synchronizers. Steps
1 and 2 fit the 10 ``clk_core`` edges that the interface allows for entering
reset. A reconstruction reset alone needs only step 1. Both clocks must run
while either reset is asserted.

Modes
~~~~~

===== =================================== ============ ==============
Mode  Clocks                              ``scan_en``  ``scan_mode``
===== =================================== ============ ==============
func  ``clk_core`` 1.0 GHz,               0            0
      ``clk_recon`` 750 MHz
shift Both clock ports at 100 MHz         1            1
===== =================================== ============ ==============

Clocks and scan
---------------

``clk_core`` (1.0 ns) and ``clk_recon`` (1.333 ns) are asynchronous. They meet
only in the stream FIFO (Gray pointers through two-stage synchronizers, flop
storage written by ``clk_recon``) and in the reset sequence. Every crossing is
bounded with ``set_max_delay`` of 1.0 ns rather than cut, so that the bits of a
Gray pointer arrive within one cycle of the faster clock.

Every flop is a scan flop. The ASAP7 scan flop (``SDFH``) has only an inverted
output, so every flop on a chain inverts the shifted value, and the shift
simulation and the test patterns must count the inversions. There are 16
chains, each within one clock domain, so no lockup latch is needed. No chain
ends on the first stage of a synchronizer. The chains are stitched by the flow
and their lengths come from scan insertion. After the clock tree the flow
stitches each chain again by clock leaf, so the order of flops on a chain is
known only from the final netlist.

Wide registers that load rarely are clock gated through ``clock_gate``. Its
test enable is ``scan_en``, so every gated register shifts in the shift mode.
Clock gates use integer-drive ``ICG`` cells, never SLVT.

The plan was to clock the pool, index and palette macros about 30 ps ahead of
the registers around them. A macro input needs 50 ps of hold (55 ps with the
derate, an estimate) plus 8 ps of uncertainty, which is 63 ps, against 40 to
47 ps of flop clock-to-output at FF, so without an advance each of the about
1,680 macro input pins is short by 16 to 23 ps and needs about two ``BUFx2``,
because the kit's hold buffers are banned.

The tree is built as follows. The macro clock pins are taken off the clock
net before the tree builder runs, because it would give them a tree of their
own. A macro clock pin loads 25 fF, as much as some fifty flops, and a pin
hung on a register leaf arrived up to 150 ps after the registers. Each macro
clock pin therefore gets its own leaf buffer, of the same size as the leaf
buffer of the nearest ungated register, placed beside the pin and driven from
the net one level above that leaf buffer's input. In the tree of run
``route-1`` the macro pins are clocked between 347 and 462 ps at SS (mean 416
ps), against 352 to 529 ps for the registers (see the run record). The spread
of the register tree is larger than the advance, so the advance is not met
everywhere and the macro inputs are held by buffers from the hold repair.

The index macros' read clocks are the exception. Their read address comes
from the request ports, whose budget counts from the registers' mean
arrival, so every picosecond of advance is taken from the request path. In
run ``route-3`` the read clocks fed one level up arrived 100 to 125 ps before
the mean at SS, and the request path missed by 26 ps after the tree, while
the index read data had 204 to 268 ps to spare on its way to ``req_ready``.
Each index read clock buffer is therefore fed through up to two ``BUFx4``
delay cells, which add about 45 ps at SS. The chain starts at the
upper-level clock net whose driver is nearest the macro, with its cells
spread along the line to the macro's buffer, and the tree stage takes a cell
out while the macro is clocked more than 40 ps after the port budgets'
reference register at SS (in the tree on which the request paths met timing at
global routing, run ``grt-1``, the four read clocks came 10 to 44 ps after
the registers' mean). Fed from the nearest register's
tree alone, with both cells beside the macro, one read clock in run
``clean-1`` arrived 180 ps after the mean at SS. Fed beside the registers' leaf buffers instead, the read clocks came
64 ps after the mean at FF, and through five delay cells 88 ps after it at
SS, and either way the short path from ``req_valid`` to the read enable
missed hold. The write clocks keep the full advance, since their inputs come
from registers.

Timing is signed off on this one level. The block has no hardened partition,
so there is no flat timing across a hierarchy to run.

Floorplan
---------

Size
~~~~

The core is sized from the estimated cell area, the macros and the starting
utilization of 52% (cells, taps and macros over the core area).

=============================== ================== ============
Item                            Size (um)          Area (um2)
=============================== ================== ============
Standard cells (estimate)                          about 11,000
``fakeram_256x128`` x 8         16.72 x 84.0       11,236
``fakeregfile_64x64`` x 4       8.36 x 28.0        936
``fakeram7_64x28`` x 1          14.63 x 6.0        88
Total                                              about 23,260
Core at 52%                                        about 44,730
=============================== ================== ============

With the height 1.4 times the width, the width is ``sqrt(44,730 / 1.4)``, about
179 um, so the core is about 180 x 250 um. The tall outline gives the east edge
the length for the 950 ``ref_`` and ``pal_`` pins. The designers recompute the
size from the first synthesis, and the outline joins the signoff limits at RTL
freeze.

Macros are placed in R0 or MY only, because their signal pins are on M4 along
one vertical edge (the west edge in R0).

Regions
~~~~~~~

Across the width, the west band takes about 34 um and each pool bank takes a
macro column and its channel, ``16.72 + 16 = 32.7`` um, so the four banks take
about 131 um and leave an east band of about 15 um. Down the height, a bank's
two macros take 170 um from the north edge, 168 um of macro and a 2.16 um gap
that keeps the upper macro's lowest pin clear of the lower macro, and leave
about 80 um below the columns.

======================= ===================================================
Region                  Contents
======================= ===================================================
West band, south half   Stream FIFO, packet decode and compressor, beside the
                        ``rc_`` pins
West band, north half   The four index macros (112 um stacked), fetch accept,
                        allocator and the residency map, beside the ``req_``
                        and ``res_`` pins, with the index pins facing the
                        request logic
Pool columns            One column a bank, two macros stacked 2.16 um apart,
                        flush with the north edge
Channels (about 16 um)  Each bank's read registers, write drivers, macro-input
                        hold buffers and lane, facing the column's pins
Under the columns       The crop network, about 80 um high
East band (about 15 um) The palette macro and ``pal_`` readout at the north-east
                        corner, then the crop's final select and the ``ref_``
                        output registers by output row
South edge              Scan ports
======================= ===================================================

The compressor's write bus runs east from the west band to the four channels.
Every ``ref_data`` bit depends on all four lanes. The westmost lane sits about
120 um west of the east band, and the output registers span the 250 um of the
east edge, so the westmost lane is 300 to 400 um of wire from its farthest
output register. That wire has its own pipeline stage inside L.

Pins
~~~~

============ ===================================== ===== =====================
Edge         Groups                                Pins  Layer and tracks
============ ===================================== ===== =====================
West         ``rc_`` in the south half, ``req_``   292   M4, 5,200 tracks
             and ``res_`` in the north half,
             clocks and resets
East         ``pal_`` at the north-east corner,    950   M4, 5,200 tracks
             ``ref_`` south of it in sample order
South        ``scan_``                             34    M5, 3,750 tracks
============ ===================================== ===== =====================

The east edge is the densest, with one pin in about five M4 tracks at the
0.048 um pitch.

Power
-----

The grid has M1 and M2 follow-pins along the rows, straps on M5, M6 and M7, and
a mesh on M8 and M9 that carries the block's supply pins. Signals route on M1
to M7 only. The macros' supply pins are M4 straps, which the M5 straps reach
through vias.

Static IR drop must stay within 3% of the supply on each rail. The analysis
takes 1.5 mW for each pool macro, 0.8 mW for each index macro and 0.3 mW for the
palette macro, 15.5 mW in all, and the cell power from the workload run. A pool
column carries 3 mW in 168 um, the densest load in the block, so the straps over
the columns set the grid's pitch.

The drop is analysed with the supply fed as the chip will feed it, from
flip-chip bumps on a 50 um grid for each rail that land on the block's M9
straps. The bump map, the landing rule and the feed points that follow from
them are given once, in :doc:`integration` (Power delivery).
``scripts/power_sources.py`` writes the points from the grid script, and a
chip with another bump pattern must repeat the analysis.

With straps every 21.6 um for each rail, the VDD bumps of the east column and
the VSS bumps next to the index macros landed on no strap, and the drop reached
3.70% on VDD at the palette macro and 3.15% on VSS at an index macro (run
eco-2). The present pitch brings every bump column onto straps of its rail.

Timing budgets
--------------

The clock period is 1000 ps at the slow corner, with 30 ps of setup
uncertainty and 8 ps of hold uncertainty. Budgets that use the SRAM access or
setup are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Budget
   * - Request port to index macro address
     - 1000 - 450 (input delay) - 30 - about 55 (macro setup with the derate)
       leaves about 465 ps for the slot-base lookup, a 4-bit add and the
       wire (estimate). The index read clocks have no advance (see above).
   * - Index data to the ``req_ready`` register
     - 1000 - 240 (218 ps access with a 10% derate) - 30 - register setup, about
       700 ps for the outcome rules and the reservation check (estimate).
   * - Pool macro to its read register
     - 240 ps access plus the channel wire, with the register beside the macro
       pins, about 700 ps of slack (estimate).
   * - Lane outputs to the east band
     - Wire-bound, 300 to 400 um from the westmost lane, in a stage of its own:
       about 80 ps clock-to-output, 220 ps of select, 350 ps of wire and 65 ps
       of setup and uncertainty, 715 ps in all.
   * - Output registers to the ``ref_`` and ``pal_`` pins
     - 1000 - 400 (output delay) - 30 leaves 570 ps for clock-to-output and a
       short wire, with every register beside its pin.
   * - Macro input hold at FF
     - 50 ps + 10% + 8 ps = 63 ps against 40 to 47 ps of flop clock-to-output,
       met by the 30 ps macro clock advance with 7 to 14 ps to spare
       (estimate).

The plan started from about 50,000 placed instances at two decoders a lane.
The first synthesis of the full design (commit of the compressor header fix,
``make synth``) gives 69,789 cells and 10,007 um2 of cell area, of which 14,426
cells are flops. The area is close to the 11,000 um2 of the floorplan estimate,
but the count is 1.4 times the planned one, because most of the area is in many
small cells: the crop network, the tile slots and decoded samples of the four
lanes, and the stream FIFO. The planned size is therefore corrected to about
70,000 synthesized cells, with the placed count (repair and hold buffers
included) taken from the placement runs in ``runs/``.

``DECODERS_PER_LANE`` stays at 2. One decoder does not shrink the block,
because fetches on different banks can then arrive every 3 cycles while each
tile decodes for 6, so the crop needs a second store (four lanes and the crop
come to 30,759 cells at one decoder against 30,908 at two). It would also double
the interval for compressible tiles. Three decoders add about 4,000 cells and
gain no throughput, since the request turnaround already limits the interval
to 3 cycles. SLVT cells stay at or below 28% of instances.

Approved cell list
------------------

The flow builds the approved list by script from the installed ASAP7 Liberty
files on every run. Synthesis and every OpenROAD stage read its dont-use list,
and a second script checks every netlist from synthesis to final route and
fails on any banned cell.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Rule
     - Removes
     - Examples
   * - No fractional drive
     - Every cell with a signal output whose drive has an ``xp`` prefix or a
       ``p`` fraction
     - ``NAND2xp5``, ``NAND2x1p5``, ``ICGx2p67DC``, ``HB1xp67``
   * - No SLVT sequential cells
     - Every SLVT flop, latch and clock gate
     - ``SDFHx1_ASAP7_75t_SL``
   * - No three three-input groups
     - Every AOI, OAI, AO and OA cell with three three-input groups
     - ``AOI333xp33``, ``OAI333xp33``, ``AO333x1``, ``OA333x2``

Physical-only cells (fillers, decaps and taps) have no signal output, so the
drive rule does not apply to them. The one-site ``FILLERxp5`` is needed to fill
every row. The script lists these cells apart, and the check reports them
apart.

The kit's hold buffers (``HB1xp67`` to ``HB4xp67``) fall under the drive rule,
so hold is fixed with integer-drive buffers such as ``BUFx2``. The clock tree
of run ``route-1`` needed 10,274 of them, against the plan's 3,400, because its
register latencies spread over about 180 ps (see the run record).

Status
------

RTL freeze is declared at the commit that adds a synchronous reset to the
compressor's fill count (``u_compressor.fill``), the last RTL change. The
four-state simulation of the synthesized netlist (``make four-state``) had
shown ``res_written`` and ``rc_tready`` unknown after the first tile: the
count's value at the first beat of a tile is never used, but the gate netlist
fed its unknown back to itself. With the reset the simulation passes on the
synthesized netlist. A later RTL change needs a reason from a report, a review
finding or a failing test, and is recorded in ``runs/``.

Run ``route-1`` was made on the RTL before this change (commit ``3225b2d``).
The outline is not yet among the signoff limits. The estimates that rest on
the typical-only SRAM views are replaced by the figures of the routed runs in
``runs/``.
