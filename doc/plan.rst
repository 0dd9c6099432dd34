Plan
====

Lomnica-ibcref is one flat level, ``ibcref``, closed on ASAP7 with the approved
cell list at 1.0 GHz. The ports and their behaviour are in :doc:`interface`.
This page describes how the block is built.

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
