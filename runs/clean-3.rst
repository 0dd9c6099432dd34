Clean run clean-3
=================

SIGNOFF PASS, with the project's own checks passing. ``make signoff`` at
commit ``6e113f3``, in a clean clone
with ``build/`` linked to an empty folder. Every stage was built in this run:
the approved cell list, synthesis, every stage of the flow to the final
database, the GDS, the hand-off views, the signoff run with ``--record`` and
the project's own checks. The run took 5 h 10 min, from 23:11:36 to 04:21:21.

No input of any flow stage changed between commit ``3bfba89`` (run
``clean-2``) and ``6e113f3``, so every stage had the same hash in both runs.
Each stage's outputs were compared with ``cmp`` against ``clean-2``'s build
(whose stages to detailed placement come from ``clean-1``):

=================================== ==================================================
Stage                               Output against ``clean-2``'s build
=================================== ==================================================
``synth``                           Same netlist
``floorplan`` to ``detail_place``   Same database and netlist at every stage
``cts``, ``global_route``           Same database and netlist
``detail_route``, ``eco``           Same database, SPEF the same apart from its date
``eco_vt``                          Same database
``final``                           Same database, netlist and DEF, SPEF the same
                                    apart from its date
GDS                                 Same records apart from the library and cell dates
Views                               LEF, netlist, Liberty at SS, TT and FF and the
                                    three SDC files the same, SPEF the same apart
                                    from its date
``runs/signoff.csv``                Written by the run with the content committed
=================================== ==================================================

The date line of each SPEF enters the hashes of the ECO and the swap stage,
which read it, so those two stages had other hashes than in ``clean-2`` and
ran again from their inputs. They gave the same databases. The stages from
the first detailed route on had not been run twice before, so the whole flow
is now seen to repeat byte for byte at its pinned thread counts.

Sign-off
--------

The signoff run of ``make signoff`` (``signoff run signoff/ibcref.toml
--record``, both modes, SS, TT and FF) ended:

.. code-block:: text

   04:15:10 PASS  goals        5 of 5 items passed, 0 s
   04:15:10 N/A   record       16 figures were written to runs/signoff.csv, not compared
   04:15:11 SIGNOFF PASS ibcref: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make run-figures RUN=clean-3`` gives the same figures as for ``clean-2``,
and the record check is the only one that differs (not applicable here,
because the run wrote the file):

============================ ===============================================================
Item                         Figure
============================ ===============================================================
Setup, func, SS              +4.62 ps, ``req_valid`` to bank 0's ``schedule_remaining[1][0]``
Setup, func, TT / FF         +141.2 ps / +205.4 ps, ``req_x[7]`` to an index read address
Hold, func, SS               +13.33 ps, ``event_lines[665]`` to a pool write data register
Hold, func, TT               +9.87 ps, ``scan_in[4]`` to a scan input of lane 0
Hold, func, FF               +7.68 ps, ``u_crop.chroma_store[373]`` to ``ref_data[877]``'s scan input
Shift mode                   setup +205.1 ps at SS, hold as in the functional mode
Port skew, ``clk_core``      49.55 ps at SS (``block_data[88]``), 42.0 ps at TT, 42.2 ps at FF
Port skew, ``clk_recon``     13.4 ps at SS, 9.4 ps at TT, 6.9 ps at FF
Clock pin slew at TT         57.4 ps (``u_compressor.shifted_4[197]``)
Static IR drop at TT         2.36% on VDD (16.5 mV), 2.14% on VSS (15.0 mV)
Die area                     44,665 um2 (179.226 x 249.210 um)
Placed cells                 77,851 (fillers, decaps and taps aside)
Power of the workload        92.85 mW at TT (SRAM macros 63.15 mW, estimate)
Clock insertion delay        ``clk_core`` 404 / 299 / 240 ps, ``clk_recon`` 204 / 148 / 117 ps
                             at SS / TT / FF
============================ ===============================================================

Own checks
----------

``make signoff`` then ran the project's own checks on the build, and ended
``signoff: every check passed`` (exit 0) at 04:21:21:

.. code-block:: text

   check_cells: PASS
   check_floorplan: PASS
   slvt_share: PASS SLVT on 186 of 77851 cells (0.2%), limit 28.0%
   scan_shift: PASS 16 chains, 14334 scan flops, 2656 shift cycles (build/flow/final.v, compile 220 s, total 229 s)
   four_state: PASS on the netlist build/flow/synth.v in 30 s
   check_views: PASS 1276 signal pins agree in all five views
   check_views: PASS 1047 arcs (2094 delay tables) ordered ff < tt < ss

``check_cells`` read 11 netlists, those of synthesis through global routing
and of the final stage. The first detailed route, the ECO and the swap stage
wrote no netlist, so the check did not cover them.

After the run, ``make check-pin-tables`` passed on its final database
(``pin_tables: PASS``), and ``make -j2 views-readback`` passed on its views
with the same table as ``clean-2``'s in the read-back notes. ``make
build/flow/final.png`` drew the layout picture (``runs/clean-3/layout.png``),
the same file as ``clean-2``'s.

The first detailed route left 104 markers after its four iterations (30,016,
3,834, 2,893 and 104), and the ECO's route reached 0 in seven (10,448, 1,743,
1,407, 60, 7, 7 and 0), as in ``clean-2``. Both stages were faster than in
``clean-2``, with their extractions 1 h 32 min against 1 h 42 min and
1 h 17 min against 1 h 27 min, with nothing else on the machine.

Stages
------

=============== ========== ====================================
Stage           Started    Time
=============== ========== ====================================
cell lists      23:11:36   0.5 min
synth           23:12:05   5 min
floorplan to    23:17:04   1.5 min
scan
global_place    23:18:25   22.5 min
repair          23:41:09   3 min
detail_place    23:44:05   1 min
cts             23:45:11   9 min
global_route    23:54:15   22.5 min
detail_route    00:16:39   1 h 29 min, extraction 3 min, on 14 threads
eco             01:48:31   1 h 13.5 min, extraction 3.5 min, on 14 threads
eco_vt          03:05:41   29 min
final, GDS,     03:34:36   13 min (views 8.5 min)
views
signoff         03:47:27   28 min
own checks      04:15:11   6 min, ended 04:21:21
=============== ========== ====================================

From 23:40 to 23:52, during repair, detailed placement and the tree stage,
``.ci/run`` ran beside the run in another clean clone of ``6e113f3`` with an
empty home folder, and passed in 711 s (11 passed, 0 failed).
