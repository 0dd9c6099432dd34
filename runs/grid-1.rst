Power grid trial grid-1
=======================

The trial took the final database of run eco-2 and rebuilt only its M8 and M9
straps, with the vias from M7 to M9 and the M9 block pins, by a scratch
OpenROAD script that ran pdngen on a grid holding only the changed straps.
Each trial database was timed by ``signoff run --only ir,grid`` with the
``[power]`` feed points written for its M9 straps. The last setting went into
``flow/pdn.tcl`` in commit ``7e0751d``. The flow's own grid stage was run on
a copy of the floorplan database, and its M8 straps, V7 and V8 vias and M9
straps are the same as those of the trial database.

Cause
-----

Run eco-2 reported:

.. code-block:: text

   drop/VDD: 3.6957 % (at most 3), 25.9 mV at u_palette_store.u_sram.u_macro (164.725, 244.128)
   drop/VSS: 3.1506 % (at most 3), 22.1 mV at g_store_bank[0].u_index_store.u_sram.u_macro (31.99, 232.944)

With a VDD and VSS pair every 21.6 um, the VDD bump column at x = 175 um lands
on no M9 strap, so the east side with the palette macro is fed from the strap
at x = 135.76 um, 29 um away. The index macros draw 5.5 mW each and are fed
from the VDD strap at x = 27.76 um, and the nearest VSS landing straps are 15
and 28 um from them. About 10 mV of each macro's drop lies in M4 to M7, over
the macro, so a landing strap of each rail has to come close to the index
macro column (x = 27.8 to 36.2 um) as well as to the east side.

Trials
------

Each trial changes one thing from the one before.

======== ================================================ =========== =========== =====
Trial    Change                                           VDD worst   VSS worst   Grid
======== ================================================ =========== =========== =====
eco-2    pairs every 21.6 um on M8 and M9, 60 VDD and 56  3.70%       3.15%       pass
         VSS feed points
T1       M9 rails 10.8 um apart, each every 21.6 um       4.35%       3.33%       pass
T2       M9 rails alternating every 5.4 um, 105 and 98    2.89%       3.02%       pass
         points
T3       M9 offset 4.64 um, so a VSS strap at x = 39.2 um 2.85%       2.55%       pass
         lands from the bump column at x = 50 um, 105
         and 112 points
T4       M8 also alternating every 5.4 um, offset 4.44 um 2.35%       2.13%       pass
======== ================================================ =========== =========== =====

T1 fed the east side (17.5 mV at the palette macro) but moved the VDD landing
strap of the west column 10 um away from the index macros, which then rose to
30.5 mV. In T2 every interior bump lands on two straps of its rail, one of
them over the index macros, and only the bump column at x = 50 um missed a VSS
strap by 0.8 um, which T3's offset mends. T4 shortens the run on M9 from each
landing point to an M8 crossing and nearly doubles the V7 vias into the M7
straps over the macros (from 204 to 374 on VDD and 391 on VSS), leaving 4.5 mV
of margin on VDD and 6.1 mV on VSS.

.. code-block:: text

   drop/VDD: 2.3543 % (at most 3), 16.5 mV at g_store_bank[1].u_index_store.u_sram.u_macro (31.99, 202.8)
   drop/VSS: 2.1347 % (at most 3), 14.9 mV at g_store_bank[2].u_index_store.u_sram.u_macro (31.99, 172.608)
   PASS  grid         7 of 7 items passed

On the T4 database ``signoff run --only routing`` found no rule violations, no
shorts, no open nets and no net above M9.

What was not run
----------------

Timing, DRC and LVS were not run on a trial database. The figures rest on the
typical-only SRAM models and the stated macro powers, so they are estimates.
The full flow with the new grid (run route-4) started in the same session and
had not reached its final database when this record was written.
