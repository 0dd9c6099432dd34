Runs
====

Each row is one run of the flow on the full design. Timing is at the SS corner
with 5% derates, 10% on the SRAM macros, 30 ps of setup uncertainty and ideal
clocks, from parasitics estimated from placement. Hold is at the FF corner with
8 ps of uncertainty, before any clock tree or hold repair. Global routing and
DRC have not been run yet, so those columns are empty.

=========== =============== ============== ========= ========= ======== ===== ==================
Run         Stage reached   WNS (ps)       TNS (ps)  Hold (ps) Overflow DRC   Cell area (um2)
=========== =============== ============== ========= ========= ======== ===== ==================
``place-0`` global place    -148.2         -1,065    -45.8     not run  none  about 9,950
``place-1`` global place    -135.5         -3,098    -26.3     not run  none  10,007 (synthesis)
``place-1`` repair          +2.4           0         -40.0     not run  none
``place-1`` detail place    +2.0           0         -40.2     not run  none  11,093
=========== =============== ============== ========= ========= ======== ===== ==================

Records: :doc:`place-1`, which also covers ``place-0``.
