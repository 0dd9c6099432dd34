Rebuild rebuild-1
=================

The run asked whether ``make`` rebuilds the signed-off design from the
committed files alone. A fresh clone of commit ``3aaca18`` ran
``make global_route`` in an empty build folder on 8 threads, alone on the
machine, and each stage's output was compared with the build that run
``route-4`` left (its databases carry ``vt-3``, the signed-off design).

What repeats and what does not
-------------------------------

The rebuild took 53 minutes to the global route: synthesis 4.8 minutes,
scan insertion 1 minute, global placement 21.2, repair and detailed
placement 3.9, the clock tree 7 and global routing 15.9. Every stage from
synthesis to detailed placement gave the same database and netlist as
route-4's, byte for byte, and so did the tree stage's database after the tree
was built (``cts_tree.odb``). The tree stage's final database did not. Its
netlist and every cell position were the same, but three cells were mirrored
the other way:

.. code-block:: text

   rebuild:  - _085094_ INVx1_ASAP7_75t_R + PLACED ( 132948 132300 ) N ;
   route-4:  - _085094_ INVx1_ASAP7_75t_R + PLACED ( 132948 132300 ) FN ;
   rebuild:  - input10180 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2268 82080 ) N ;
   route-4:  - input10180 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2268 82080 ) FN ;

A third run of the stage from the same ``detail_place.odb`` differed from
both in the mirroring of another cell (``hold16624``). Only
``optimize_mirroring`` changes a placed cell's orientation, so it breaks ties
in an order that changes from run to run when it follows the hold repair.
The same command in the detailed placement stage gave the same result in both builds. Global routing reacts
strongly to the flips:

========================== ==================== ====================
Global route               route-4              rebuild-1
========================== ==================== ====================
Setup WNS at SS            -5.2 ps              +4.0 ps
Setup TNS at SS            -9 ps                0
Hold WNS                   -47.6 ps             -42.2 ps
Overflow                   0                    0
Wire                       1,088,944 um         1,084,809 um
========================== ==================== ====================

The fix
-------

Commit ``119e3dc`` removes ``optimize_mirroring`` from the tree stage, after
the hold repair. Two runs of the changed stage from the same database gave
identical databases, and two runs of the global routing stage from the
rebuild's tree database gave identical databases. Without the mirroring the
tree stage ends at -11.4 ps of setup (TNS -15 ps) and -47.5 ps of hold before
global routing, against -12.2 ps, -16 ps and -46.8 ps with it.

The same clone, updated to the fixed flow, then ran the tree stage and
global routing again (``rebuild-2`` in the table of runs). The tree stage gave
the same database as the two trial runs, and global routing ended with
+2.7 ps of setup (TNS 0), -49.8 ps of hold ahead of the ECO, no overflow and
1,092,080 um of wire. Its detailed route on 14 threads took 1 hour 47 minutes
and left 108 router markers after 4 iterations (29,642, 4,002, 2,804, 108),
against route-4's 96 (29,678, 4,091, 2,928, 96). The ECO, which routes every
net again, was started and then stopped, so this rebuild has no final
database.

What it means for the signed-off design
---------------------------------------

The database of ``vt-3`` came from a tree stage result that no later run
gives, so ``make`` cannot rebuild it byte for byte, with or without the fix.
The flow at ``119e3dc`` repeats through global routing. Detailed routing on
14 threads, the ECO and the flavour swap stage were not run twice, so whether
they repeat is not known, and the flow at ``119e3dc`` has not yet been run
through the ECO and sign-off.
