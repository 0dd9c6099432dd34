Clean run clean-4
=================

SIGNOFF PASS, with the project's own checks passing. ``make signoff`` at
commit ``6b58c53``, in a clean clone with ``build/`` linked to an empty
folder. Every stage was built in this run: the approved cell list, synthesis,
every stage of the flow to the final database, the GDS, the hand-off views,
the signoff run with ``--record`` and the project's own checks. The run took
4 h 13 min, from 17:25:09 to 21:38:38.

Commit ``6b58c53`` adds the netlists of the first detailed route, the ECO and
the swap stage to the banned-cell check. Those stages save only their
database, so ``flow/stage_netlist.tcl`` writes each netlist from it after the
stage, and ``make signoff`` runs the check on the netlists of all 14 stages.
No input of any flow stage changed from ``6e113f3`` (run ``clean-3``): the
commits between them change the check's make rules, the new netlist script
and documents only.

The build of ``clean-3`` was not kept, so the databases could not be compared
with ``cmp``. The comparison rests on what the repository holds from
``clean-3``:

=============================== =========================================================
Output                          Against ``clean-3``
=============================== =========================================================
Layout picture of ``final``     Same file as ``runs/clean-3/layout.png``
``runs/signoff.csv``            Written by the run with the content committed
Signoff figures                 Every figure of ``make run-figures`` the same
Detailed routing markers        30,016, 3,834, 2,893 and 104, then the ECO's 10,448,
                                1,743, 1,407, 60, 7, 7 and 0, as in ``clean-3``
View read-back                  The same table as in the read-back notes
=============================== =========================================================

After the run, the clone was checked out at ``6e113f3`` and ``make final``
was run in the same build. Every stage from synthesis to the final database
had the same input hash at ``6e113f3`` as at ``6b58c53``, and no stage ran
again.

The checksums of this run's outputs are below, so that a later run can be
compared with it byte for byte. The GDS and the SPEF files carry their date,
so their checksums change from run to run.

.. code-block:: text

   2a3f2831bc3456a597d170414ba20ef17967083ec25f24518d70ed6fce6f0ad6  flow/synth.v
   0580e16560d8f8eabd4e844c640f18c2c6bd3ebc968e83eb99f71470e719eef4  flow/global_route.odb
   6d9fde838a712e6292cf7eb198dfdf4283ddf9fa47ac0f129caa3dab8eb2e8f7  flow/detail_route.odb
   75986f1f0ffc6fcc7c79e1d197dafc2715f4e44ee2f850e154d52ee353b17e0b  flow/eco.odb
   11cb0e2205c65a1569fe2880ef0a74bd92b6f0cb9c73b0edd21e4f8082c1a361  flow/eco_vt.odb
   11cb0e2205c65a1569fe2880ef0a74bd92b6f0cb9c73b0edd21e4f8082c1a361  flow/final.odb
   7f4c90c7ac22eaa1cf9c8b693fca0f09546c1ff14b003189657b39f7fb78e402  flow/final.def
   f520e6047e442b6b7077db96319ad379cc2b8bbab15d4e537612206de618ea5b  flow/detail_route.v
   91077747f0bf91c8d39e6143d8426bfd9088580fa9fe953c9dc9af2f55ca75c6  flow/eco.v
   3b3c362af1a6b94b95db6a3097b734872d8a9463b5291bc569e73e762d000de1  flow/eco_vt.v
   3b3c362af1a6b94b95db6a3097b734872d8a9463b5291bc569e73e762d000de1  flow/final.v
   f989f57b757dd9b82afc1be33fe38b5bcdeb6a5a64c9906a225eb7fdaeb3edd2  views/ibcref.lef
   f4f51df8914332c1a4baae0b23786d6552da1fd538d780bc80fbc4788c9bea1b  views/ibcref.v
   19c0dc9ea5503ae5c3248468d9637dca69059bdf974ea46385ee98173c4e7b01  views/ibcref_ss.lib
   abbd97dd4463305305d271f889101daec2ee41a07956594a3d91ebfdfccd5bee  views/ibcref_tt.lib
   aebc6a57939affe3113e3bdf29089a6944a53bf5dbc1af68821d591182a78e53  views/ibcref_ff.lib

The final stage writes the swap stage's database again unchanged, so
``final.odb`` and ``eco_vt.odb`` have the same checksum, as do their
netlists.

Sign-off
--------

The signoff run of ``make signoff`` (``signoff run signoff/ibcref.toml
--record``, both modes, SS, TT and FF) ended:

.. code-block:: text

   21:33:14 PASS  goals        5 of 5 items passed, 0 s
   21:33:14 N/A   record       16 figures were written to runs/signoff.csv, not compared
   21:33:15 SIGNOFF PASS ibcref: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable, because the clean clone had no lock beside
it to compare with. ``signoff lock`` in the working checkout, whose
``signoff/`` folder is the same as at ``6b58c53``, printed ``LOCK PASS``.

``make run-figures RUN=clean-4`` gives the figures of ``clean-3``:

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

``make signoff`` then wrote the three routed stages' netlists and ran the
project's own checks on the build, and ended ``signoff: every check passed``
(exit 0) at 21:38:38:

.. code-block:: text

   21:33:44 flow: writing the netlist of detail_route
   21:33:49 flow: writing the netlist of eco
   21:33:53 flow: writing the netlist of eco_vt
   21:33:56 python3 scripts/check_cells.py --lists build/flow/cells --macro fakeram_256x128
            --macro fakeregfile_64x64 --macro fakeram7_64x28 build/flow/synth.v build/flow/floorplan.v
            build/flow/pdn.v build/flow/taps.v build/flow/scan.v build/flow/global_place.v
            build/flow/repair.v build/flow/detail_place.v build/flow/cts.v build/flow/global_route.v
            build/flow/detail_route.v build/flow/eco.v build/flow/eco_vt.v build/flow/final.v
   21:34:09 check_cells: detail_route.v: 212819 instances, 77585 approved cells, 13 macros, 135221 physical-only
   21:34:10 check_cells: eco.v: 213189 instances, 77851 approved cells, 13 macros, 135325 physical-only
   21:34:12 check_cells: eco_vt.v: 213189 instances, 77851 approved cells, 13 macros, 135325 physical-only
   21:34:13 check_cells: final.v: 213189 instances, 77851 approved cells, 13 macros, 135325 physical-only
   21:34:13 check_cells: PASS
   check_floorplan: PASS
   slvt_share: PASS SLVT on 186 of 77851 cells (0.2%), limit 28.0%
   scan_shift: PASS 16 chains, 14334 scan flops, 2656 shift cycles (build/flow/final.v, compile 172 s, total 180 s)
   four_state: PASS on the netlist build/flow/synth.v in 30 s
   check_views: PASS 1276 signal pins agree in all five views
   check_views: PASS 1047 arcs (2094 delay tables) ordered ff < tt < ss

The physical-only cells of the routed netlists are the fillers, decaps and
taps. The ECO adds 266 cells to the first detailed route's 77,585, and the
swap stage changes cell flavours only.

After the run, ``make check-pin-tables`` passed on its final database
(``pin_tables: PASS``), and ``make -j2 views-readback`` passed on its views.
``make build/flow/final.png`` drew the layout picture
(``runs/clean-4/layout.png``).

Stages
------

=============== ========== ====================================
Stage           Started    Time
=============== ========== ====================================
cell lists      17:25:09   0.2 min
synth           17:25:22   3 min
floorplan to    17:28:33   1 min
scan
global_place    17:29:46   17 min
repair          17:46:43   2 min
detail_place    17:48:50   1 min
cts             17:49:44   7 min
global_route    17:56:51   21 min
detail_route    18:17:50   1 h 12 min, extraction 3 min, on 14 threads
eco             19:33:18   1 h 3 min, extraction 3 min, on 14 threads
eco_vt          20:39:43   21.5 min
final, GDS,     21:01:06   8.5 min (views 5 min)
views
signoff         21:09:31   24 min
own checks      21:33:15   5.5 min, of which the three netlists 12 s
=============== ========== ====================================

From 17:26 to 17:36, during synthesis and global placement, ``.ci/run`` ran
beside the run in another clean clone of ``6b58c53`` with an empty home
folder, and passed in 621 s (11 passed, 0 failed). Every stage was faster
than in ``clean-3``. The reason was not looked into.
