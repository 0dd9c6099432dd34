Protocol models
===============

The ordering rules of the store are checked in two Murphi models under
``model/murphi/``, run with the rumur model checker. The message model follows
the allocator, the index, the pool and one fetch as messages between them, with
no clock. The pipeline model follows the fetch accept pipeline and the
allocator of one bank edge by edge, with the index lookup, the ``req_ready``
register, the bank's read schedule and the write slots. Both are small: they
are cut to the fewest CTUs, lines and fetches at which the requests still
collide.

Running the models
------------------

Run ``make model``. It needs the ``rumur`` package (``apt-get install rumur``)
and a C compiler, and it installs nothing. The target generates each verifier,
compiles it with ``cc -O2 -mcx16`` and runs it on two threads, with the files in
``build/model/murphi/``. It runs both models as they stand, which must report no
error, and then one variant of each model for every protocol rule with that
rule turned off, which must fail with the expected counterexample. Every run
must finish within five minutes. The whole target takes about six minutes.

=============== =========== ======= ======================================
Model           States      Time    Scale
=============== =========== ======= ======================================
``messages.m``  23,484,800  134 s   One bank, three CTUs a picture, two
                                    slots, one tile of each CTU in the
                                    bank, a ring of three lines, tiles of
                                    one or two lines, one fetch
``pipeline.m``  15,217,013  182 s   One bank of two macros, the evicted
                                    tile at 1 to 7 lines, the opening tile
                                    at 1, 4 or 7 lines, other tiles at 1 to
                                    7 lines on either macro, D = 2
=============== =========== ======= ======================================

What they check
---------------

The message model checks data, ownership, order and progress:

- A data fetch returns only lines that were written with the samples of its
  own picture, CTU, tile and copy. A stale or unwritten line is an error.
- No pool line is written while a fetch accepted before its CTU's eviction can
  still read it.
- An index entry is published only after its lines are written.
- Every fetch outcome matches what the stream has delivered (the outcome table
  in :doc:`interface`).
- A message that the receiving state does not expect is an error, and a
  waiting fetch can always be resolved by further stream traffic (deadlock
  check).

The pipeline model checks the timing of the same rules edge by edge:

- A fetch whose CTU is cleared at or before its accept edge is an error fetch.
- A freed line is not written before the last read of every fetch accepted
  before the clear.
- No two reads of one bank fall on one edge, a write never uses a macro at an
  edge where it is read, and a write waits at most two edges.
- A data fetch never uses another CTU's index entry, and a waiting fetch is
  accepted no earlier than three edges after its tile's index write.

Rules the models fix
--------------------

The models pass with the rules below. Each rule has a switch at the top of its
model, and the variant with the switch off reproduces the counterexample.

Accept-edge re-check
   The decision is made two edges before the accept edge A, so in cycle A the
   accepted fetch is compared again with the oldest CTU and the picture number
   as loaded at edge A. A fetch that fails becomes an error fetch and its reads
   from A + 1 on are suppressed. Without it, a fetch requested in cycle 1 is
   decided in cycle 2 and accepted at edge 4, the edge of its CTU's eviction,
   as a data fetch.

Fence
   A fetch accepted at C - 1 makes its last read at C + 6, so a freed line can
   be written at C + 7 at the earliest. The store keeps every pool write of an
   eviction back until C + 8. A fence of five edges fails: a one-line fetch
   accepted at edge 4 reads at edge 11, its CTU is evicted at edge 5, and the
   freed line is rewritten at edge 10. A fence of six passes only because a
   write gives way to a read of its macro, which the design must not rely on.

Newest CTU after the slot clear
   The newest CTU advances at least one edge after the last index write that
   clears its slot. If both happen at edge 2, the lookup of edge 2 returns the
   old entry, because the 1R1W macro returns old data at the write edge, and a
   fetch of the new CTU is accepted with the evicted CTU's line pointer.

Write before publish
   A tile's index entry is written after its last line. A one-line tile
   published at edge 4 while its line waits for the fence until edge 9 lets a
   fetch be accepted at edge 7.

Reservations
   The accept rule uses the line count of the new fetch. With the decode
   interval alone, a one-line fetch accepted at edge 4 and a four-line fetch
   accepted at edge 7 both read at edge 11.

Write slots
   A write takes its macro only at an edge with no read of that macro. A
   seven-line fetch accepted at edge 8 reads macro 0 at edge 9, the first edge
   at which the fence lets the allocator write line 0.

Dropped marks of a CTU that is not resident
   The index entries of the CTU being coded still belong to the slot's previous
   CTU until the slot is cleared, so the dropped-mark rule of the outcome table
   applies to resident CTUs only. Otherwise a tile of CTU 0 dropped in one
   picture makes a fetch of CTU 0 of the next picture an error instead of a
   wait.

Ring full of the newest CTU
   A tile that fits only over its own CTU's lines (which needs many copies of
   tiles in one CTU) is dropped with the dropped mark. If the allocator waited
   for room instead, it would wait forever, and so would a fetch of the CTU.

What they leave out
-------------------

The message model has one bank and one tile of each CTU in it, so a slot clear
is a single index write. It has one fetch at a time and no bank reservations,
and it replaces the fence timing by the condition that every fetch accepted
before the last clear has finished its reads. It forgets the contents of lines
that nothing can read, to keep the state space small. The pipeline model has
one bank, one eviction a run, and the opening tile at 1, 4 or 7 lines. Its
allocator writes as early as the rules allow, never makes the eviction and the
slot clear at one edge, and runs with two decoders a lane only. Neither model
covers the resets.

Reference model
---------------

``model/ibcref_model.py`` is the Python reference model of the store, written
with the standard library only. It contains the compressor, the tile format
and its decoder, the crop and the 912-bit result, the allocator with its rings,
slots, evictions and dropped marks, and the fetch timing, and it follows the
rules above. You give it stream events with the edge at which their residency
and slot clears land (the newest CTU advances one edge later, and the index
entry is written at a publish edge of your choice) and a list of requests, and
it returns the accept edge, the result edge, the error flag and ``ref_data`` of
every request. Run its tests with ``make model-test``. They are written for
``unittest`` and include one case for each counterexample above, with the
timing of each case in ``tests/cases/model_counterexamples.json``.
