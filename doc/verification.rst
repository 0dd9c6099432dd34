Verification
============

The top-level testbench ``ibcref_tb`` (``tb/ibcref_tb.sv``) drives the block
only through its ports and checks every result against its own model of the
store, written from :doc:`interface`. It keeps a picture of its own, sends it as
tile packets, compresses each tile on paper to find its line count, and follows
the bank rings, CTU slots, evictions, picture numbers and dropped marks event by
event. Every accepted fetch must return ``ref_valid`` exactly L = 15 cycles
after its accept edge, with the samples cropped from the picture or with
``ref_error``, as the fetch outcome table gives.

Running the testbench
---------------------

The bench is built by Verilator from the design files of ``design.json``,
followed by ``tb/ibcref_tb.sv``. You select a run with ``+test=NAME`` and vary
the stimulus and the phase of ``clk_recon`` with ``+seed=N``. ``+period_ns``
sets the ``clk_core`` period (1.0 by default), and ``clk_recon`` always runs at
1.333 ns.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module ibcref_tb \
     -o ibcref_tb -Mdir build/bench/obj <design files> tb/ibcref_tb.sv
   build/bench/obj/ibcref_tb +test=workload +seed=1 +period_ns=1.0

A run prints its progress, ends with ``BENCH PASS`` or ``BENCH FAIL``, and
stops at the twelfth failed check. ``+trace`` adds a line for every accept,
every judged outcome and every change of the residency map, and ``+gaps=N``
puts up to N idle ``clk_recon`` cycles before each beat in every run.

Checks in every run
-------------------

The checks below are made in every cycle after the power-up reset has acted.

======================== =====================================================
Check                    Rule
======================== =====================================================
Latency                  ``ref_valid`` in the cycle after edge A + L for every
                         accept A, errors included, and at no other time
Result                   Data equal to the crop of the bench's picture, with
                         the chroma fifth column and row rule, or an error
                         fetch with zero data, as the outcome table allows
Wait                     A fetch accepted with data only after ``res_written``
                         showed its tiles, and never while every rule says
                         wait
Liveness                 A request whose outcome is data or error is accepted
                         within 32 cycles
Request handshake        ``req_ready`` only for a request seen at two edges,
                         low after the accept edge, and an error fetch accepted
                         at the earliest edge
Bank reservations        A data fetch reads bank b no sooner than
                         max(n_b, 3) cycles after the last fetch that read it
Residency map            ``res_valid``, ``res_picture``, ``res_oldest``,
                         ``res_newest`` and ``res_written`` follow the model's
                         events in order, with ``res_oldest``, ``res_newest``
                         and ``res_written`` zero while ``res_valid`` is low
Palette                  64 consecutive entries per restore, ``pal_index`` 0
                         to 63, ``pal_last`` on entry 63, data of the last
                         snapshot with its row tag, and no packet behind a
                         restore taken before its readout ends
Resets                   No beat taken from the fourth ``clk_recon`` edge of
                         either reset, no request taken and ``ref_valid``,
                         ``pal_valid`` and ``res_valid`` low from the tenth
                         ``clk_core`` edge of a core reset
======================== =====================================================

The store's progress through the stream is read from the residency map. A
fetch is judged against every model state from the one shown in the cycle
before its decision to the one shown two cycles after its accept, so an
eviction or a replaced tile near the accept edge may give either outcome. A
dropped tile must show as not written in ``res_written``.

Runs
----

=============== =============================================================
Run             What it checks
=============== =============================================================
``workload``    Sustained stream and back-to-back fetches of a compressible
                picture (4x4 CTUs) and an incompressible one (4x2 CTUs),
                with snapshots and restores. Prints ``FIGURE fetch_latency``,
                ``FIGURE fetch_interval_compressible`` and
                ``FIGURE fetch_interval_incompressible``
``align``       All 64 alignments inside a CTU, across four CTUs, at the right
                and bottom picture edges and across a CTU row boundary, random
                positions inside and outside the picture, the last tile column
                and row of a picture 128 CTUs wide, and a one-CTU picture.
                Blocks across the right, bottom and corner border of every
                resident CTU at every tile row, repeated while a 7x5 and a
                9x17 picture stream. In the 9x17 picture every CTU row modulo
                16 lies above a border and the CTU below takes all 16 slots.
                Data fetches of mixed tile sizes with a new y offset each,
                with error fetches between them and idle gaps of 0 to 23
                cycles
``hazard``      Fetches of the newest CTU ahead of its tiles wait for the
                write. Blocks of written tiles beside unwritten ones are
                accepted (review case R1). A fetch into the CTU after the
                newest waits for its tiles (R2). Errors beyond the newest plus
                one and for a tile never written. Back-to-back fetches of
                bank 0 whose tiles have 1, 4 and 7 lines
``eviction``    Slot reuse in a picture of 24 CTUs, ring capacity with 7-line
                tiles in one bank while fetches hammer the oldest CTU, and
                incompressible CTUs shrinking the window. A 5x8 picture of
                incompressible, sparse flat and 3-line CTUs in turn, with
                different tile masks in the CTUs that share a slot. After
                every CTU and an idle stretch of 150 to 300 cycles, every tile
                of the oldest CTU and of the one before the newest is fetched
                on its own, along with CTUs up to 16 before the oldest and
                blocks across the oldest CTU's left and top border. The ring
                moves the oldest CTU past row 4 (CTU 25 or later), and
                ``res_oldest`` is checked at every eviction. Then the clear
                sweep and the ring full of the newest CTU, both described
                below
``picture``     Picture starts with a size out of range are discarded, a fetch
                of the next picture waits for its start, 15- and 21-CTU
                pictures (slots from 0 again), a leftover request of the old
                picture, and a core reset in picture 1 followed by picture 2
``palette``     Restore before any snapshot, the last snapshot wins, restores
                back to back and between tiles
``stream``      Random gaps in ``rc_tvalid`` with mixed tiles, then
                back-pressure from incompressible tiles, fetches and restores
``sequence``    Every beat sequence rule: a tile cut short, skipped beat
                number, wrong ``rc_tlast``, position and type changes, stray
                beats, replaced tiles, tiles outside the picture or in an
                older CTU, dropped marks before and after the next CTU opens,
                and a tile cut by a recon reset then sent again from beat 0.
                A fetch into CTU 16 waits although slot 0 holds CTU 0's
                dropped mark, and so does a fetch of CTU 0 of the next picture
                over a mark left by the previous one
``reset_recon`` Recon resets in mid-traffic, then a 32 ns reset at 18 offsets
                across one beat's transfer; every tile still completes
``reset_core``  A core reset in mid-traffic, errors until the next picture
                start and correct data after it (R4), then a 32 ns reset at 14
                offsets across a picture start's or a tile beat's transfer
``reset_both``  Both resets at 32 ns, together, staggered and nested, at
                offsets across a beat's transfer and at random points
=============== =============================================================

The throughput targets are an interval of 3.0 cycles while every tile read has
three lines or fewer and 7.0 while every tile has seven. An interval is counted
only between two fetches of the same kind, the second presented in the cycle
after the first was accepted.

Eviction at the accept edge
---------------------------

The *eviction* run places the clear of a CTU's residency on chosen edges
around the accept edge of a fetch of that CTU. The testbench takes as the clear
edge C the first edge after which the residency map no longer shows the CTU
(``res_oldest`` passes it, ``res_valid`` falls or ``res_picture`` changes). A
fetch accepted at C or later must return ``ref_error``, and one accepted before
C must return the CTU's old samples, both at exactly L. With ``+trace`` you see
each probe's accept edge, clear edge and outcome.

Each point of the sweep sends the packet that causes the eviction with a mark on
its first beat, and presents the probing fetch a chosen number of cycles after
that beat is taken. The delay comes from the previous point, which measured the
cycles from the beat to C and from the request to its accept. The first point
only measures. The points aim at accept edges from C - 6 to C + 5, then at C,
C + 1 and C - 1 again until each has been hit, with 24 points at most. The run
fails if no fetch was accepted at C, at C + 1 (the clear between the decision
and the accept) or at C - 1 (the last fetch that may return data).

Two more fetches follow each probe. One reads a seven-line tile of a CTU that
stays resident, so its reads meet the first writes to the freed lines. The
other asks for the first tile of the new CTU or picture and waits for it, so it
shows a tile published before its lines were written over the freed ones.

============== ================================================= ===============
Trigger        Stimulus                                          Evicted
============== ================================================= ===============
Slot reuse     Picture of 44x1 CTUs, each with eight bank-0      CTU k when CTU
               tiles of 1 and 7 lines in turn. These are 32      k + 16 opens
               lines a CTU, so 16 CTUs fill the ring exactly and
               the new CTU is written over the evicted lines.
               The probe reads a one-line and a seven-line tile
               in turn
Ring capacity  Picture of 32x1 CTUs, each with 16 bank-0 tiles   CTU k - 4 when
               of 7 lines                                        the tenth tile
                                                                 of CTU k comes
Picture start  Picture of 2x1 CTUs with one tile of 1 or 7       Every CTU
               lines. The second fetch is for the next picture
============== ================================================= ===============

With seed 4 the run gives the counts below (fetches accepted at each edge).

============== ======= ====================== ===== ===== =====
Trigger        Fetches Accept edges from C    C - 1 C     C + 1
============== ======= ====================== ===== ===== =====
Slot reuse     14      C - 6 to C + 8         1     1     2
Ring capacity  13      C - 5 to C + 6         1     1     2
Picture start  13      C - 6 to C + 14        1     1     1
============== ======= ====================== ===== ===== =====

Ring full of the newest CTU
---------------------------

The *eviction* run sends 73 copies of one seven-line tile of CTU 0, which leave
one free line in the ring of bank 0, and fetches the tile while the copies
arrive. Each result must be one of the copies. A fetch of another bank-0 tile
of the CTU then waits until that tile arrives with seven lines, is dropped, and
turns the fetch into an error fetch. A further seven-line copy of the first
tile is dropped and its fetch gives an error, and a one-line copy fits the last
line and gives data again. Finally a fetch into CTU 1 waits while one more
copy is dropped, and returns data once the first tile of CTU 1 evicts CTU 0. A
store that waited for room would stop the stream there, and the progress check
would fail after 4000 cycles.

Model counterexamples
---------------------

Every counterexample of the protocol models in :doc:`models` and every rule
that they settled in :doc:`interface` (Requests on one resource) has a case.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Rule
     - Failing case or rule
     - Run and case
   * - Accept-edge re-check
     - A clear at the accept edge of a fetch decided as data (pipeline
       model). A picture start between a fetch's decision and its accept
       (message model).
     - *eviction*, clear sweep with all three triggers, accepts at C and
       C + 1
   * - Fence
     - With a fence of five edges, a one-line fetch accepted before the clear
       reads its line after the freed line is written again.
     - *eviction*, clear sweep by slot reuse and ring capacity, accept at
       C - 1 with the new CTU written over the probed tile
   * - Newest CTU after the slot clear
     - A fetch of the opening CTU is judged on the evicted CTU's entry.
     - *hazard*, fetch into CTU 17 while slot 1 holds CTU 1's entries.
       *eviction*, clear sweep by slot reuse, fetch of the new CTU's first
       tile
   * - Write before publish
     - A one-line tile is published while its line waits for the fence.
     - *eviction*, clear sweep by slot reuse and ring capacity, fetch of the
       tile written over freed lines. Seen only through its data
   * - Reservations
     - A one-line and a four-line fetch read bank 0 at the same edge.
     - *hazard*, back-to-back fetches of 1, 4 and 7 lines on bank 0, with the
       bank reservation check of every run
   * - Write slots
     - A freed line is written on the macro that a seven-line fetch reads.
     - *eviction*, clear sweep, the seven-line fetch after each probe. Seen
       only through its data
   * - Dropped marks of a CTU that is not resident
     - A fetch of CTU 0 of the next picture, or of CTU k + 16, is an error
       because of the slot's old mark.
     - *sequence*, dropped mark in the slot of the CTU after the newest, and
       one left by the previous picture
   * - Ring full of the newest CTU
     - The allocator waits for room that never comes, and a fetch of the next
       CTU waits with it.
     - *eviction*, ring full of the newest CTU
   * - Index write seen one lookup later
     - A waiting fetch is accepted at W + 3 at the earliest.
     - *hazard*, fetches of the newest CTU ahead of their tiles, with the wait
       check against ``res_written``
   * - Dropped tile of a later CTU
     - The dropped tile opens its CTU before its mark is written.
     - *sequence*, dropped tiles after the next CTU opens
   * - Two tiles of one position
     - Fetches up to W + 2 return the earlier samples, later ones the later
       samples.
     - *sequence*, a later copy replaces the earlier one. *eviction*, fetches
       during the 73 copies return one of them. The edge W is not visible for
       a replaced tile, so W + 2 itself is not checked
   * - Order of the steps of one tile event
     - Clear, slot clear, newest CTU, ring evictions, fence, lines, index entry.
     - Residency map check of every run, each map between two model states.
       Steps that change no port are not checked

What the ports cannot show
--------------------------

- The W + 3 rule is checked against ``res_written`` only. If the map shows a
  tile one cycle before the spec's cycle, an accept at W + 2 passes.
- Outside the clear sweep, a fetch within about one event of an eviction may
  return the old data or an error. The sweep takes the clear edge from the
  residency map, so it also requires the map to show a clear from the edge at
  which it takes effect.
- The fence, the write slots and write before publish are seen only through
  data that would be wrong. A fence that is long enough only because a write
  gives way to a read of its macro cannot be told apart at the ports.
- When the store takes a restore packet from its buffer is not visible, so the
  bench requires the readout to start within 400 cycles of the beat. It does
  not check the start within 8 cycles that :doc:`interface` gives for a
  restore with no earlier packet still waiting.
- A reset's internal sequence (the acknowledge between the domains, the buffer
  clear) is judged only through the port bounds and the beats that follow.
- The bench starts from a random state only in the gate-level runs. In RTL
  runs the resets fall at seeded points of live traffic instead.

Mutants
-------

``signoff run signoff/ibcref.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic. In the sign-off run on the frozen RTL
(commit ``a375cc4``) every other mutant was caught or set aside, and two
survived. Both are within the bars of the check (26 of 30 and 14 of 20).

You check the two survivors with a proof instead of a test:

.. code-block:: sh

   make mutant-proofs
   make mutant-proofs-selftest

``formal/mutant_proof.py`` applies the survivor's patch from ``formal/`` to a
copy of the unit, renames the copy's modules and builds a miter of the unit
and the mutant (``formal/*_miter.sv``). Both copies get the same inputs in
every cycle and start from the all-zero state, which is also the start of the
sign-off's own proofs. Yosys reads the RTL with ``read_slang`` and models the
clock gates' latches and the index macro model as written (``clk2fflogic``).
yosys-abc then folds the two half cycles of the clock into one step
(``phase``) and merges the registers of the two copies by signal
correspondence (``scorr``, two-cycle induction). A proof passes only when
every assertion reduces to constant false. Otherwise a bounded check looks
for a counterexample and ``pdr`` gets 120 s, and an undecided result fails.
Every line of output names its step, and a failure names the port that
differs and the cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Survivor
     - Level and environment of the proof
     - Result
   * - Bank 1's index write enable stuck at 1 at the macro (``sram_index``,
       ``formal/mutant_index_enable.patch``)
     - ``index_store`` with the project's model of the index macro, because
       at ``sram_index`` alone the write address, data and mask are free
       while the enable is low. Every input is free, except that
       ``write_valid`` is never high while ``core_reset`` is high.
     - Equivalent at ``read_data`` under that environment (``scorr``, 57 s).
       The design does not keep the environment, so the mutant stays a
       survivor.
   * - The condition that loads the crop's pending y offset stuck at 1
       (``crop``, ``formal/mutant_crop_pending_y.patch``)
     - ``crop`` with ``scan_en`` low and every other input free, except
       that ``fetch_offset_y`` changes only at an edge that raises
       ``fetch_valid`` or ends a cycle of ``core_reset``. A second check
       proves that ``fetch_accept`` keeps this rule with all of its own
       inputs free (``formal/fetch_accept_guarantee.sv``).
     - Equivalent at ``ref_valid``, ``ref_error`` and ``ref_data``
       (``scorr``, 58 s), and the rule proved on ``fetch_accept``
       (``scorr``, 2 s). The crop's outputs drive only block ports, so the
       mutant is equivalent at the ports of ``ibcref`` in functional mode from
       the zero start.

The crop proof holds at the package's setting of two decoders per lane. Scan
shift is not covered, because ``scan_en`` only reaches the clock gates' test
enable and is held low.

The index proof needs its environment. The allocator drives
``index_write_valid`` from its state register, which ``core_reset`` clears
at the next edge, so a core reset that starts in a clear, mark or index cycle
has ``write_valid`` and ``core_reset`` high together. ``index_store`` then
loads the write registers while ``write_enable_q`` is reset, and the unit
drops that write. The mutant writes it at the next edge and again at every
edge until the next index write. With that case let through, the miter fails:

.. code-block:: sh

   python3 formal/mutant_proof.py index_store \
     --mutant formal/mutant_index_enable.patch --define WRITE_DURING_RESET

reports ``read_data differs between the unit and its mutant in cycle 3``.
From a power-up state with a nonzero write mask, the mutant also writes the
registers' power-up value before the first write, which the zero start leaves
out. After a core reset every fetch is an error fetch until the next picture
start, and each CTU's slot is cleared before its first tile is published, so
the extra write is not expected to reach a port. That argument spans the
allocator, the index banks and ``fetch_accept``, and no proof at that level
was run.

``make mutant-proofs-selftest`` runs the same script on planted mutants in
``tests/cases/`` and passes only when each one fails and names the expected
output:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Planted mutant
     - Failure seen
   * - ``mutant_index_enable_low.patch`` (index write enable stuck at 0)
     - ``read_data`` differs in cycle 3
   * - ``mutant_crop_pending_y_never.patch`` (pending y offset never loaded)
     - ``ref_data`` differs in cycle 8
   * - ``mutant_fetch_offset_every_cycle.patch`` (``fetch_offset_y`` loaded
       in every cycle)
     - ``offset_held`` fails in cycle 5

The times above are from one run on the shared 15-core build machine under
full load, in which ``make mutant-proofs`` took 118 s (59 s with
``make -j2``) and ``make mutant-proofs-selftest`` took 37 s, with at most
0.5 GB of memory.
