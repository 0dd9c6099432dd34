Design review
=============

Before design work the plan was read against the requirements alone, with the
aim of breaking it. Concrete cases were worked through it step by step: area
and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the store's own hazards. Every fault
below was shown with a failing case and has been fixed in the specification.
Findings R1 to R11 come from the first reading of the plan, and S1 to S5 from
a second reading of the plan, after which :doc:`interface` was changed.

In the last column, a name in italics is a run of the top-level testbench
(``+test=NAME``). The message model and the accept pipeline model are the
protocol models that ``make model`` runs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 34 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A fetch whose x or y was a multiple of 8 also claimed the next tile
       column or row for the fifth chroma sample. In the CTU being coded, the
       fetch at (56, 64) then waited for tiles (8, 8) and (8, 9), which hold the
       block being searched for, and the request port never moved again. At the
       picture's right and bottom edges and in a CTU row's last tile row, the
       same fetches returned false errors.
     - A fetch reads and checks only the one, two or four tiles that its luma
       block overlaps. The chroma windows start at (x/2, y/2) rounded down, and
       for an even coordinate the fifth column or row repeats the fourth.
     - *align* (every alignment, picture edges, last tile row), *hazard*
       (aligned fetches beside unwritten tiles)
   * - R2
     - high
     - The store learns of the CTU being coded only when its first tile
       arrives. The search for the second CU of a CTU can ask for the first CU
       before then, and the store answered with an error instead of waiting.
     - The CTU after the newest counts as the CTU being coded, and a fetch into
       it waits. Errors are given only before the oldest resident CTU, beyond
       the newest plus one, and outside the picture.
     - *hazard*, message model
   * - R3
     - high
     - With plain two-stage synchronizers, a core reset put the core logic in
       reset about 2 ns after the pin, while ``rc_tready`` stayed high until
       about 4 ns, so beats were accepted into logic in reset. Resetting both
       sides of the FIFO on a reconstruction reset lost accepted beats and let
       the read side see the Gray pointer step back.
     - A reconstruction reset alone closes ``rc_tready`` and keeps the FIFO's
       pointers and contents. A core reset closes ``rc_tready`` first, enters
       reset on the acknowledge, clears the FIFO with its write side held, and
       releases in the reverse order. The minimum length of 32 ns covers the
       round trip between the domains.
     - *reset_recon*, *reset_core*, *reset_both* (each reset at 32 ns in each
       cycle of a beat's transfer)
   * - R4
     - high
     - After a core reset alone in mid-CTU, the macros kept their old entries
       and the stream went on in mid-CTU. Once the next CTU opened, a fetch of
       an old tile passed every check and returned another CTU's samples. The
       slot-base table and the picture size were lost as well.
     - After a core reset the store discards the stream up to the next picture
       start, and every fetch until then is an error fetch.
     - *reset_core*, *picture*
   * - R5
     - high
     - A residency clear at the edge between a fetch's decision and its accept
       let the fetch through as a data fetch of an evicted CTU. With the fence
       counted from accepts, a one-line tile read at C + 8 could be overwritten
       by the new CTU's write at C + 7.
     - The accept edge orders fetches against eviction. A fetch accepted at the
       clear or later is an error fetch with its reads cancelled, and freed
       lines are written only after the last read of every fetch accepted
       before the clear.
     - *eviction*, message model, accept pipeline model (clear in every cycle
       around a decision)
   * - R6
     - medium
     - The CTU tag in the index was stored but never compared. A tile dropped
       by a reconstruction reset left the entry of the slot's previous CTU,
       whose lines had been rewritten, and a later fetch read them without an
       error. For pictures of 16 CTUs or fewer, a fetch of a new picture sent
       while its picture start was still in the FIFO returned the previous
       picture's samples.
     - A CTU clears its slot's entries when it opens (count 0 means not
       written), and an unwritten tile in an older resident CTU is an error
       fetch. A fetch carries its picture number and waits while it is one
       ahead of the store's.
     - *sequence* (dropped tiles after the next CTU opens), *picture* (a fetch
       of the next picture before its picture start)
   * - R7
     - medium
     - With the kit's hold buffers banned, macro-input hold falls to ``BUFx2``.
       Each input needs 63 ps (50 ps, the derate and 8 ps of uncertainty)
       against 40 to 47 ps of flop clock-to-output at FF, so about two buffers
       for each of 1,680 macro input pins, some 3,400 cells missing from the
       cell and channel budgets.
     - The macros are clocked about 30 ps ahead of their registers, which the
       paths into the macros can afford. The budgets keep room for the buffers
       until the first clock tree.
     - Clock tree run ``route-1``: each macro clock pin has its own buffer one
       level up the register tree, which clocks the macros at 347 to 462 ps
       against 352 to 529 ps for the registers, so the advance is not met
       everywhere. Hold repair needed 10,274 buffers. After global routing 8
       macro inputs (index read addresses, which share the setup-critical
       request path, and three pool write-data bits) are still among the 27
       hold misses, estimated from placement parasitics. Open until the tree
       spreads less
   * - R8
     - medium
     - Read by name, the fractional-drive rule also bans ``FILLERxp5``, the
       only one-site filler, so either one-site gaps stay unfilled or the
       banned-cell check fails on the final netlist.
     - The drive rule applies to cells with a signal output. Fillers, decaps
       and taps are listed and reported apart.
     - The approved-list check's own test: a planted ``NAND2xp5`` fails, and
       ``FILLERxp5`` is reported as physical-only
   * - R9
     - low
     - The plan allowed about 100 um from the lanes to the east pins. With the
       pool columns across the die and every ``ref_data`` bit depending on all
       four lanes, the westmost lane is 300 to 400 um from its farthest output
       register, about 280 to 350 ps of buffered wire at SS.
     - The distance is stated, the crop's final select sits in the east band by
       output row, and the wire has a pipeline stage of its own inside L.
     - Placed timing of the lane-to-output paths, recorded in the run records
   * - R10
     - low
     - The allocator gave a new CTU the next slot, while the fetch path looked
       in slot raster index modulo 16. After a picture start they disagreed (CTU
       0 after CTU 509 went to slot 14, and fetches looked in slot 0).
     - The slot is always the raster index modulo 16.
     - *eviction* (22 CTUs of a 6x4 picture), *picture* (pictures of 15 and 21
       CTUs)
   * - R11
     - low
     - The ``ref_`` pins were to take the whole east edge while the ``pal_``
       pins also sat at its north-east corner.
     - ``pal_`` pins at the north-east corner, ``ref_`` pins south of them.
     - Floorplan target check (pin sides and order)
   * - S1
     - high
     - The store toggled a picture parity at each picture start, and a core
       reset cleared it while the search kept its own. When the two disagreed
       after the reset, every fetch waited for a picture that never came, and
       the search hung.
     - The picture-start packet carries a 2-bit picture number, which the store
       loads.
     - *picture* (core reset in a picture, then the next picture),
       *reset_core*
   * - S2
     - high
     - A request left on the port from the previous picture had the other
       parity after a picture start, so it waited for the next picture start,
       which could not come while the search was stuck on it.
     - ``req_picture`` is a 2-bit picture number. A fetch for the picture after
       the store's waits, and a fetch for any other picture than the store's is
       an error fetch.
     - *picture* (a leftover request of the previous picture)
   * - S3
     - high
     - A fetch into the CTU after the newest read its slot's index entry before
       the slot was cleared. An entry left by the slot's previous CTU was taken
       as the new CTU's own, and the fetch returned the old CTU's samples.
     - Every tile of the CTU after the newest waits whatever its entry says,
       and the newest CTU advances only once the slot's cleared index words can
       be read.
     - *hazard* (a fetch into CTU 17 while slot 1 still holds CTU 1's
       entries), *eviction* (slot reuse under random fetches), message model
   * - S4
     - high
     - A tile cut short by a reconstruction reset and sent again from its first
       beat was merged with the beats received before the reset, because the
       store could not see where a packet began.
     - ``rc_tuser`` carries the packet type and the beat number. Beat 0 always
       starts a packet, and a beat out of sequence discards the partial packet.
     - *sequence* (a tile cut by a reconstruction reset and sent again, beats
       out of sequence)
   * - S5
     - high
     - A tile dropped from the newest CTU stayed unwritten, so a fetch of it
       waited for a copy that was never sent, and the search stopped for good.
     - The dropped tile's index entry gets a dropped mark, and a fetch that
       finds the mark is an error fetch.
     - *sequence* (a fetch of a tile cut short by another tile's first beat)

The first reading also rechecked these parts and found them sound: the tile
format and its padding, the bank parity and index addressing, the capacity (2
lines a tile for 16 CTUs, never fewer than four incompressible CTUs), the
right-aligned read windows and the accept rule (intervals of 3 and 7, at most
two consecutive reads of one macro), L of 14, 15 and 18 for three, two and one
decoders, the 465 ps request path before the clock advance, the area and
outline (about 180 x 250 um at 52%), the pin counts against the M4 tracks, and
the palette word.
