Runs
====

Each row is one run of the flow on the full design. Setup is at the SS corner
with 5% derates, 10% on the SRAM macros and 30 ps of uncertainty. Hold is at
the FF corner with 8 ps of uncertainty for ``place-1``, before any clock tree,
and at both corners from the clock tree on. Up to detailed placement the
clocks are ideal and the parasitics estimated from placement. From the clock
tree on the clocks are propagated, with parasitics estimated from placement
(``cts``) or from the global routes (``global route``). The ``final`` row
is from the extracted parasitics, as signoff timed them.

============= =============== ========= ========= ========= ======== ============== =====================
Run           Stage reached   WNS (ps)  TNS (ps)  Hold (ps) Overflow DRC            Size
============= =============== ========= ========= ========= ======== ============== =====================
``place-0``   global place    -148.2    -1,065    -45.8     not run  not run        about 9,950 um2
``place-1``   global place    -135.5    -3,098    -26.3     not run  not run        10,007 um2 (synthesis)
``place-1``   repair          +2.4      0         -40.0     not run  not run
``place-1``   detail place    +2.0      0         -40.2     not run  not run        11,093 um2, 77,180
                                                                                    instances
``route-1``   cts             +1.9      0         -119.7    not run  not run        89,281 instances
``route-1``   global route    -6.6      -66       -123.6    0        not run        90,578 instances
``route-1``   detail route    not timed not timed not timed 0        5,970 router
                                                                     markers when
                                                                     stopped in the
                                                                     third
                                                                     iteration
``route-2``   cts             -14.7     -47       -129.2    not run  not run        84,610 instances
``route-2``   global route    -12.8     -26       -131.7    0        not run        84,962 instances
``route-2``   detail route    not timed not timed not timed 0        65 router
                                                                     markers after
                                                                     4 iterations
``route-2``   final           -10.7     -16       -107.7    0        65 markers,    12,003 um2 cells,
                                                                     signoff DRC    44,665 um2 die
                                                                     passes
``eco-1``     ECO route       not timed not timed not timed 0        4 router       76,423 cells (fillers
                                                                     markers after  aside)
                                                                     64 iterations
``eco-1``     final           -38.0     -173      -46.4     0        4 markers,
                                                                     signoff DRC
                                                                     passes
``route-3``   global place    -105.3    -1,636    -27.5     not run  not run        69,423 cells
                                                                                    (synthesis)
``route-3``   cts             -12.2     -16       -46.8     not run  not run        5,180 hold buffers
``route-3``   global route    +4.0      0         -42.2     0        not run
``route-3``   detail route    not timed not timed not timed 0        98 router
                                                                     markers after
                                                                     4 iterations
``route-3``   ECO             +18.1     0         -23.3     0        stopped in its 77,257 cells (fillers
              (before route)                                         first route    aside, final)
                                                                     iteration
``route-3``   final (route's  -8.6      -9        -47.5     0        98 markers,
              database)                                              signoff DRC
                                                                     passes
``eco-2``     ECO route       not timed not timed not timed 0        0 router       77,571 cells (fillers
                                                                     markers after  aside, final)
                                                                     8 iterations
``eco-2``     final           +10.5     0         -10.0     0        0 markers,     12,092 um2 cells
                                                                     signoff DRC
                                                                     passes
``grid-1``    final, M8 and   not timed not timed not timed 0        DRC not run,   IR 2.35% VDD,
              M9 rebuilt                                             signoff        2.13% VSS
                                                                     routing passes (estimate)
``route-4``   global place    -105.3    -1,636    -27.5     not run  not run        the same
                                                                                    figures as route-3
``place-3``   global place    -92.2     -2,178    not timed not run  not run        SS views alone
``route-4``   cts             -12.2     -16       -46.8     not run  not run        5,180 hold buffers
``route-4``   global route    -5.2      -9        -47.6     0        not run        1,088,944 um of
                                                                                    wire
``route-4``   detail route    not timed not timed not timed 0        96 router      925,750 um of wire
                                                                     markers after
                                                                     4 iterations
``route-4``   ECO route       not timed not timed not timed 0        0 router       3 clock pins
                                                                     markers after  re-homed, 5 clock
                                                                     7 iterations   buffers added
``route-4``   final           -7.8      -13       +3.8      0        0 markers,     78,025 cells (fillers
                                                                     signoff DRC    aside, final)
                                                                     passes
``vt-1``      final, flavours +10.5     0         -2.1      0        DRC not run    9 cells slower,
              swapped                                                               3 faster
``vt-2``      final, setup    +6.5      0         +3.8      0        DRC not run    25 cells faster
              swaps
``vt-3``      final, port     +6.5      0         +3.4      0        0 markers,     36 clock buffers and
              skew and setup                                         signoff DRC    35 other cells swapped
              swaps                                                  passes
``place-2``   global place    -344.5    -235,218  -27.2     not run  not run        not timing driven
``place-2``   global route    -523.9    -118,276  -435.4    2 gcells not run        82,737 cells
``place-4``   global place    -104.5    -589      -37.4     not run  not run        synthesis buffers
                                                                                    removed first
``rebuild-1`` global route    +4.0      0         -42.2     0        not run        1,084,809 um of
                                                                                    wire, empty build
                                                                                    folder
``rebuild-2`` global route    +2.7      0         -49.8     0        not run        1,092,080 um of
                                                                                    wire, tree stage
                                                                                    without mirroring
``rebuild-2`` detail route    not timed not timed not timed 0        108 router     ECO stopped, no
                                                                     markers after  final database
                                                                     4 iterations
``timer-1``   vt-3 final,     +6.5      0         +3.4      0        not run        signoff's figures at
              flow's timer                                                          SS and FF, port skew
              read as signoff                                                       38.7 ps at SS
``eco-3``     ECO route       not timed not timed not timed 0        0 router       touched nets and
                                                                     markers after  2,250 at M2 pins
                                                                     7 iterations   routed again
``eco-3``     ECO database,   -6.1      -7        -9.4      0        not run        rebuild-2's route,
              extracted                                                             routes kept
``eco-3``     swaps of        +6.9      0         -2.4      0        not run        one FF hold
              119e3dc                                                               endpoint left
``grt-1``     global route,   -1.0      -1        +8.4      0        not run        hold on failing
              rebuild-2's                                                           branches first,
              tree                                                                  clocks mended
``clean-1``   global route    -0.05     -0.05     -42.3     0        not run        1,079,504 um of
                                                                                    wire, index macro 0
                                                                                    read clock late
``clean-2``   cts             +0.4      0         -120.3    not run  not run        read clock delay
                                                                                    chains trimmed
``clean-2``   global route    +1.5      0         +6.0      0        not run        1,076,972 um of
                                                                                    wire
``clean-2``   ECO, extracted  +3.3      0         +3.3      0        0 router       870 nets touched
                                                                     markers
``clean-2``   final           +4.6      0         +7.7      0        signoff DRC    SIGNOFF PASS, 77,851
                                                                     and LVS pass   cells, 44,665 um2 die
``clean-3``   final           +4.6      0         +7.7      0        signoff DRC    SIGNOFF PASS from an
                                                                     and LVS pass   empty folder, every
                                                                                    database as clean-2's
``clean-4``   final           +4.6      0         +7.7      0        signoff DRC    SIGNOFF PASS from an
                                                                     and LVS pass   empty folder, all 14
                                                                                    netlists free of
                                                                                    banned cells
============= =============== ========= ========= ========= ======== ============== =====================

Records: :doc:`place-1`, which also covers ``place-0``, :doc:`route-1`,
:doc:`route-2`, :doc:`eco-1` (the ECO stage on route-2's routed database),
:doc:`route-3`, :doc:`eco-2` (the ECO stage on route-3's routed database)
:doc:`place-2` (a trial of placement without timing), :doc:`place-3`,
:doc:`grid-1`, :doc:`vt-1` and :doc:`route-4` (the first full run of the
flow with the new grid, the flavour swap stage and the ECO's clock pin
edits, with trial ``vt-2`` of the setup swaps) and :doc:`vt-3` (the swap
stage with its port skew pass on route-4's ECO database, through to GDS and
signoff), :doc:`place-4` (placement after removing the synthesis
buffers) and :doc:`rebuild-1` (a rebuild in an empty build folder, which
found the tree stage's mirroring changing from run to run) , :doc:`timer-1`
(the flow's timer against signoff on vt-3's database), :doc:`eco-3` (the
ECO that keeps untouched routes, on rebuild-2's routed database),
:doc:`grt-1` (the global routing stage with hold repaired branch by branch
and far clock drivers mended), :doc:`clean-1` (the first ``make signoff``
in an empty build folder, stopped in detailed routing) and :doc:`clean-2`
(``make signoff`` at commit ``3bfba89`` in clean-1's folder, from the tree
stage on, which gave SIGNOFF PASS) and :doc:`clean-3` (``make signoff`` at
commit ``6e113f3`` in an empty build folder, which gave SIGNOFF PASS and the
same databases as clean-2) and :doc:`clean-4` (``make signoff`` at commit
``6b58c53`` in an empty build folder, with the routed stages' netlists in the
banned-cell check, which gave SIGNOFF PASS and the same figures and layout
picture as clean-3).

``signoff.csv`` holds the signoff figures of ``clean-4``, written by the
``signoff run signoff/ibcref.toml --record`` of its ``make signoff`` (SIGNOFF
PASS).
