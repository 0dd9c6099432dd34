Interface
=========

Lomnica-ibcref is the intra-block-copy and palette reference store of one
HEVC-SCC encode core. It receives the reconstructed, unfiltered samples of the
current picture as 8x8 tiles on a 128-bit AXI4-Stream, compresses every tile
losslessly, and answers fetch requests from the block-vector search with the
8x8 luma block and the two 5x5 chroma windows at a requested luma position. It
also keeps the palette predictor snapshot used for wavefront restart.

This page gives everything that is seen at the ports and is needed to verify the
block. Numbers given here are given once. The implementation is described in
:doc:`plan`.

Parameters
----------

============================ ======= =============================================
Parameter                    Value   Meaning
============================ ======= =============================================
``DECODERS_PER_LANE`` (D)    2       Sub-block decoders in each of the four lanes
                                     (1 to 3 are legal)
Fetch latency L              15      ``12 + ceil(6 / D)`` clk_core cycles
Decode interval              3       ``ceil(6 / D)`` cycles
============================ ======= =============================================

Clocks and resets
-----------------

=============== ========= ============================================================
Port            Direction Description
=============== ========= ============================================================
``clk_core``    in        Core clock, 1.0 GHz
``clk_recon``   in        Reconstruction clock, 750 MHz, asynchronous to ``clk_core``
``rst_core_n``  in        Core reset, active low, asserted asynchronously
``rst_recon_n`` in        Reconstruction reset, active low, asserted asynchronously
=============== ========= ============================================================

Both clocks run in every reset state. While neither reset is asserted, either
clock may pause. In the shift mode both clock ports run at 100 MHz with
``scan_en`` and ``scan_mode`` high.

Ports
-----

Every port except the clocks and resets is synchronous to one clock. Outputs
are driven from registers.

Reconstruction stream (``clk_recon``, west edge)

================ === ====== ===================================================
Port             Dir Width  Description
================ === ====== ===================================================
``rc_tvalid``    in  1      Beat valid
``rc_tready``    out 1      Beat accepted at a rising edge with ``rc_tvalid``
``rc_tdata``     in  128    Beat payload
``rc_tuser``     in  32     Packet type, beat number and position
``rc_tlast``     in  1      Last beat of a packet
================ === ====== ===================================================

The store needs at most ``10 + n`` ``clk_core`` cycles for each tile of ``n``
lines, more than the 8 ns of its six beats, so ``rc_tready`` is low for part of
a full-rate stream. A tile that opens a CTU needs 6 cycles more, and one that
evicts ``k`` CTUs to make room in its bank's ring needs ``5 + k`` more. Each
fetch that reads the tile's bank while its lines are written adds at most one
cycle, and all fetches together add at most ``(n + 3) / 2`` cycles, rounded
down.

Fetch request (``clk_core``, west edge)

================ === ====== ===================================================
Port             Dir Width  Description
================ === ====== ===================================================
``req_valid``    in  1      Request valid, held until accepted (AXI rules)
``req_ready``    out 1      Request accepted at a rising edge with ``req_valid``
``req_x``        in  13     Luma column of the block's top-left sample
``req_y``        in  13     Luma row of the block's top-left sample
``req_picture``  in  2      Picture number of the search (modulo 4)
================ === ====== ===================================================

Residency map (``clk_core``, west edge)

================= === ====== ==================================================
Port              Dir Width  Description
================= === ====== ==================================================
``res_valid``     out 1      At least one CTU is resident
``res_picture``   out 2      The store's picture number
``res_oldest``    out 14     Raster index of the oldest resident CTU
``res_newest``    out 14     Raster index of the newest resident CTU
``res_written``   out 64     Written tiles of the newest CTU, bit ``8 * row + column``
================= === ====== ==================================================

``res_oldest``, ``res_newest`` and ``res_written`` are zero while ``res_valid``
is low. ``res_picture`` is zero from a core reset until the next picture start.

Reference block (``clk_core``, east edge)

================= === ====== ==================================================
Port              Dir Width  Description
================= === ====== ==================================================
``ref_valid``     out 1      Result of one accepted fetch, one cycle
``ref_error``     out 1      The fetch was an error fetch, ``ref_data`` is zero
``ref_data``      out 912    Luma 8x8 in 511:0, Cb 5x5 in 711:512,
                             Cr 5x5 in 911:712
================= === ====== ==================================================

Every field of ``ref_data`` is in raster order with 8 bits a sample: luma sample
(column ``i``, row ``j``) is at bits ``8 * (8 * j + i) + 7 : 8 * (8 * j + i)``,
and chroma sample (``i``, ``j``) of a window at ``base + 8 * (5 * j + i)``.
``ref_error`` and ``ref_data`` are zero while ``ref_valid`` is low.

Palette restore (``clk_core``, east edge, north-east corner)

================= === ====== ==================================================
Port              Dir Width  Description
================= === ====== ==================================================
``pal_valid``     out 1      One snapshot entry
``pal_last``      out 1      Entry 63
``pal_index``     out 6      Entry number
``pal_data``      out 28     Y in 7:0, Cb in 15:8, Cr in 23:16, valid bit in 24,
                             row tag in 27:25
================= === ====== ==================================================

``pal_last``, ``pal_index`` and ``pal_data`` are zero while ``pal_valid`` is
low.

Test (south edge)

================= === ====== ==================================================
Port              Dir Width  Description
================= === ====== ==================================================
``scan_en``       in  1      Shift enable, also the clock gates' test enable
``scan_mode``     in  1      Test mode, enables the scan outputs
``scan_in``       in  16     Chain inputs
``scan_out``      out 16     Chain outputs, low while ``scan_mode`` is low
================= === ====== ==================================================

The chains are stitched by the flow, and each chain's last flop reaches its
``scan_out`` pin through an AND gate with ``scan_mode``. In the RTL the scan
outputs are tied low and the scan inputs are unused.

Stream packets
--------------

Every packet is a sequence of beats numbered from 0, with ``rc_tlast`` on its
last beat. ``rc_tuser`` has the same value on every beat of a packet except the
beat number.

=========== ====================================================================
Bits        ``rc_tuser`` field
=========== ====================================================================
3:0         Beat number
5:4         Packet type: 0 tile, 1 picture start, 2 palette snapshot,
            3 palette restore
15:6        Tile column (``tx``, luma x / 8); zero for other types
25:16       Tile row (``ty``, luma y / 8); for a palette snapshot, bits 18:16
            carry the row tag (CTU row modulo 8) and 25:19 are zero
31:26       Zero
=========== ====================================================================

=================== ===== ======================================================
Type                Beats Payload
=================== ===== ======================================================
Tile                6     Beat ``s`` is sub-block ``s``: luma 4x4 blocks in
                          z-order (top-left, top-right, bottom-left,
                          bottom-right), then Cb and Cr 4x4. Sample ``i`` of the
                          sub-block in raster order is in bits ``8i+7:8i``.
Picture start       1     Width in CTUs in 7:0 (1 to 128), height in CTUs in
                          15:8 (1 to 128), picture number in 17:16, other bits
                          zero
Palette snapshot    16    Beat ``k`` carries entries ``4k`` to ``4k+3``. Entry
                          ``4k+e`` is in bits ``32e+24:32e`` as valid (bit 24),
                          Cr, Cb and Y (bits 7:0), and bits ``32e+31:32e+25``
                          are ignored
Palette restore     1     Payload unused
=================== ===== ======================================================

A CTU is 64x64 luma samples. CTU ``(cx, cy) = (tx / 8, ty / 8)`` has the raster
index ``cy * width + cx``. Within a CTU, tile ``(tx mod 8, ty mod 8)`` is tile
``8 * (ty mod 8) + (tx mod 8)``.

Beat sequence rules
~~~~~~~~~~~~~~~~~~~

The store checks every beat against the packet that it is receiving.

- A beat with beat number 0 and the right ``rc_tlast`` starts a new packet. A
  packet that was not complete is discarded first.
- A beat whose number is not the next one, whose type or position differs from
  the packet's, or whose ``rc_tlast`` is wrong for its number discards the
  packet that was in progress and is discarded itself. A beat 0 with a wrong
  ``rc_tlast`` leaves its tile's entry as it was. Every beat up to the next
  beat 0 is then discarded too.
- A discarded tile is a dropped tile. If its position is inside the picture and
  its CTU is the newest resident CTU or a later one, its index entry is written
  with the dropped mark (see `Fetch outcome`_).
- After a core reset, every beat is discarded up to beat 0 of a picture start.
- A picture start whose width or height is 0 or over 128 is discarded. After a
  core reset the store goes on waiting for a legal one.
- A palette snapshot that is cut short leaves the entries that it has already
  written, each with its row tag.
- ``rc_tuser`` bits 31:26 are ignored.
- A tile outside the picture (``tx >= 8 * width`` or ``ty >= 8 * height``), or
  in a CTU older than the newest resident CTU, is discarded without a mark.

Tile format
-----------

For each sub-block the store finds the minimum and maximum of its 16 samples
and takes the smallest width ``w`` of 0, 1, 2, 4 and 8 bits with
``max - min < 2 ** w``. Each sample is stored as its offset ``sample - min`` in
``w`` bits.

A tile is one bit string, cut into 128-bit lines (line ``k`` holds bits
``128k+127:128k``), and takes ``ceil((80 + 16 * sum(w)) / 128)`` lines, 1 to 7.

============================ ==================================================
Bits                         Content
============================ ==================================================
``11s+7 : 11s``              Minimum of sub-block ``s`` (``s`` = 0 to 5)
``11s+10 : 11s+8``           Width code of sub-block ``s``: 0, 1, 2, 3, 4 for
                             0, 1, 2, 4, 8 bits
79:66                        Zero
from 80                      Offset fields of sub-blocks 0 to 5 in order. Field
                             ``s`` takes ``16 * w`` bits, and sample ``i`` is in
                             its bits ``w*i + w - 1 : w*i``
after the last field         Zero up to the end of the last line
============================ ==================================================

Fetch
-----

A fetch for the luma position ``(x, y)`` reads the tiles that its 8x8 luma block
overlaps: tile ``(x / 8, y / 8)``, its right neighbour when ``x mod 8 != 0``,
the one below when ``y mod 8 != 0``, and the diagonal one when both hold. These
are one, two or four tiles, each in a different bank.

The chroma windows start at ``(x / 2, y / 2)`` rounded down in chroma samples.
For an odd ``x`` the fifth column is chroma column ``x / 2 + 4``. For an even
``x`` the fifth column repeats the fourth. Rows follow the same rule with ``y``.
So every sample of a result comes from the tiles that the luma block overlaps.

Acceptance and latency
~~~~~~~~~~~~~~~~~~~~~~

A fetch is accepted at the rising edge A at which ``req_valid`` and
``req_ready`` are both high. Its result appears with ``ref_valid`` high in
exactly the cycle that follows edge ``A + L``, for every accepted fetch, error
fetches included. Every fetch is accepted at the earliest edge that the rules
below allow, and L never changes.

``req_ready`` is registered. It rises no earlier than the second edge after the
request appears, so the request is accepted at the third edge at the earliest,
and it falls at the edge that accepts the request. So a fetch is accepted at the
earliest three cycles after the previous one.

Let ``n_b`` be the line count of the tile that a fetch reads from bank ``b``. A
fetch that reads bank ``b`` is accepted at ``A'`` only if ``A' - A_b >= n_b``
and ``A' - A_b >= ceil(6 / D)``, where ``A_b`` is the accept edge of the last
fetch that read bank ``b``. An error fetch reads no bank and is accepted as
soon as ``req_ready`` can rise. With requests always waiting, fetches are
accepted every 3 cycles while every tile has three lines or fewer, and every 7
cycles while every tile has seven.

Fetch outcome
~~~~~~~~~~~~~

A tile's index entry holds its line pointer, its line count (0 for a tile never
written) and a dropped mark. The store keeps the oldest and the newest resident
CTU, its picture number P and whether a picture is open. Each fetch is judged
again in every cycle that it waits, in the order below.

=== ================================================================ ==========
#   Condition                                                        Outcome
=== ================================================================ ==========
1   No picture is open (after a core reset, before the next picture  error
    start)
2   ``req_picture == P + 1`` (modulo 4)                              wait
3   ``req_picture != P``                                             error
4   A tile lies outside the picture                                  error
5   A tile lies in a CTU before the oldest resident CTU, or beyond   error
    the newest plus one
6   A tile in a resident CTU carries the dropped mark                error
7   A tile lies in the CTU after the newest (the CTU being coded),   wait
    whatever its index entry says
8   A tile lies in the newest CTU and is not written                 wait
9   A tile lies in an older resident CTU and is not written          error
10  The bank reservations above are not met                          wait
11  Otherwise                                                        data
=== ================================================================ ==========

When the window is empty (after a picture start) the newest CTU counts as the
one before CTU 0, so a fetch in CTU 0 waits and every later CTU is an error.

An error fetch returns ``ref_error`` high and ``ref_data`` zero at ``A + L``. A
data fetch returns the samples that were stored in its tiles when it was
accepted.

Requests on one resource
------------------------

================================= =============================================
Case                              Outcome
================================= =============================================
A fetch and the write of its tile The tile's lines are written to the pool
                                  before its index entry. An index write at
                                  edge W is seen by the lookup of edge W + 1, so
                                  a waiting fetch is accepted at W + 3 at the
                                  earliest, and ``res_written`` shows the tile
                                  from the cycle that starts at edge W + 1.
A fetch and an eviction           An eviction clears the CTU's residency at an
                                  edge C. A fetch of that CTU accepted at C or
                                  later is an error fetch. One accepted before C
                                  returns the old data, because the freed lines
                                  are not written before C + 8. The residency
                                  map shows the clear from the cycle that
                                  starts at edge C.
The index read during its write   The lookup of edge W returns the old entry.
                                  The fetch is judged on the old entry, which is
                                  the same outcome as a lookup one cycle earlier.
A fetch and a picture start       A picture start evicts every CTU at one edge
                                  and sets P to the packet's number. A fetch of
                                  the old picture accepted at or after that edge
                                  is an error fetch. A fetch of the new picture
                                  waits until that edge (rule 2).
Two configuration packets         Packets take effect in stream order. A
                                  palette restore reads the snapshot written by
                                  the last snapshot packet before it.
Two tiles of one position         The later tile replaces the earlier index
                                  entry at edge W. A fetch accepted at W + 2 or
                                  earlier returns the earlier samples, whose
                                  lines stay intact while the CTU is resident,
                                  and one accepted later returns the later
                                  samples.
A tile and a dropped copy of it   The dropped mark replaces the entry, and
                                  fetches of the tile are error fetches until a
                                  complete copy arrives.
================================= =============================================

Window and eviction
-------------------

CTUs arrive in raster order, and a CTU's slot is its raster index modulo 16.
The first tile of a CTU later than the newest opens it: the CTU that held its
slot is evicted, the slot's index entries are cleared, and then the new CTU
becomes the newest. A tile of a CTU beyond the newest plus one evicts every
resident CTU before its own opens. Each bank is a ring of 512 lines. While a
tile does not fit in its bank's ring, the oldest CTU is evicted, also one with
no lines in that bank. The oldest CTU advances by one at each eviction. A tile
that does not fit when the newest CTU is the only resident CTU (possible only
when tiles of that CTU are sent again many times) is dropped and its entry gets
the dropped mark, because waiting for room would never end.

A picture start evicts every CTU, sets the picture number and size, and leaves
the window empty (``res_valid`` low) until the first tile of the new picture.

Palette
-------

A palette snapshot writes its 64 entries, with the packet's row tag, into the
snapshot store. A palette restore then drives the 64 entries on ``pal_`` in
consecutive cycles, entry 0 first, with ``pal_last`` on entry 63. When no
earlier packet is still waiting, the readout starts within 8 ``clk_core`` cycles
after the restore beat is accepted. Otherwise it follows the packets ahead of it
in stream order. Packets behind it wait until the readout ends. Entries that no
snapshot wrote are undefined.

Resets
------

Each reset must be held low for at least 32 ns. The two may overlap in any way.
After power-up both resets must be asserted together.

Reconstruction reset alone
   ``rc_tready`` is low from the fourth ``clk_recon`` edge after
   ``rst_recon_n`` falls until after it rises. Every beat accepted before is
   delivered. The packet that was interrupted is discarded when the next beat
   breaks its sequence, and complete tiles and CTUs stay resident.

Core reset
   The reset is taken into the reconstruction domain first, which lowers
   ``rc_tready`` within four ``clk_recon`` edges. The core logic enters reset
   within 10 ``clk_core`` edges after ``rst_core_n`` falls. While the core is in
   reset, ``req_ready``, ``ref_valid`` and ``pal_valid`` are low, ``res_valid``
   is low, and the stream buffer is emptied. Results due before the core enters
   reset are still delivered. A fetch whose result is due later returns none. A
   core reset keeps the snapshot entries. On release the core leaves reset first
   and ``rc_tready`` rises last. The store then discards the stream up to the
   next picture start, and every fetch until then is an error fetch.

Both resets
   The core reset rules apply.

A port never completes a transfer while the logic behind it is in reset.
