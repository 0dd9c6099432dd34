# Lomnica-ibcref

Lomnica-ibcref is the intra-block-copy and palette reference store of one
HEVC-SCC screen-content encode core. It takes the reconstructed, unfiltered
samples of the current picture as 8x8 tiles on a 128-bit AXI4-Stream,
compresses each tile losslessly into one to seven 128-bit lines, and keeps a
window of up to 16 CTUs in 13 SRAM macros (eight 256x128 pool macros, four
64x64 1R1W index macros and one 64x28 palette macro). The block-vector search
asks for an 8x8 luma position and receives the 8x8 luma block and the two 5x5
chroma windows (912 bits) exactly 15 cycles later, or an error flag for a CTU
that is no longer resident. The block also keeps the palette predictor
snapshot for wavefront restart. It is one flat block on ASAP7, built only from
the yield-approved cell list, for a 1.0 GHz core clock.

![Final layout, run clean-4 (commit 6b58c53)](runs/clean-4/layout.png)

## Status

The design is signed off at commit `6b58c53`. Run `clean-4` (`make
signoff` at that commit in a clean clone, with `build/` linked to an empty
folder, `runs/clean-4.rst`) built every stage from the cell lists and
synthesis to the final database, the GDS and the hand-off views, and gave
SIGNOFF PASS in both modes at SS, TT and FF, with 27 checks passed and none
pending (the lock check had no lock beside the clean clone to compare with,
and `signoff lock` passed in the working checkout). The project's own checks
passed on its build: no banned cell in the netlists of all 14 stages from
synthesis to the final route, the three routed stages' netlists included,
the floorplan and scan targets, the SLVT share, the scan shift through all
16 chains, the four-state simulation and the views check. The run took
4 h 13 min.

Commit `6b58c53` changes no input of any flow stage from release 1.0
(commit `6e113f3`, run `clean-3`), and clean-4 gave the same layout picture,
the same signoff figures and `runs/signoff.csv`, the same routing marker
counts and the same view read-back as clean-3. Checked out at `6e113f3` in
clean-4's build, `make final` found every stage's input hash unchanged and
ran no stage. The build of clean-3 was not kept, so its databases were not
compared byte for byte. `runs/clean-4.rst`
lists the checksums of clean-4's databases, netlists and views for the next
comparison. Runs `clean-2` and `clean-3` showed the flow repeating byte for
byte from synthesis to the final database.

The figure with the least room is port skew on `clk_core` at SS, 49.55 ps
against 50 ps. Setup has +4.6 ps at SS and hold +7.7 ps at FF. SRAM timing and
power rest on the typical-only macro views, so every slack through a macro,
the power and the IR drop are estimates. Later commits change no input of any
stage of the flow; they add the run's record and update the documents.

Open:
- The hand-off timing models carry no on-chip variation derate, because
  `write_timing_model` leaves them out. Read back against flat timing, the
  models of run clean-2 were optimistic by up to 69 ps at the request inputs
  (`doc/readback.rst`). Time the request paths flat at the chip, and apply
  the chip's derates to the block's instance.
- The size is 1.4 times the planned 50,000 instances at synthesis (69,410
  cells), and 77,851 cells (fillers, decaps and taps aside) in the final
  database.
- Port skew on `clk_core` at SS is 0.45 ps inside its limit, and the swap
  stage ended with one port register over its own 45 ps aim. Any change to
  the tree or the ECO needs this figure checked first.
- One mutant survives: bank 1's index write enable stuck at 1. Its proof
  holds only while no index write coincides with a core reset, which the
  design does not keep. The crop's pending-y survivor is proved equivalent at
  the block's ports in functional mode (`doc/verification.rst`).

## Release 1.1

Release 1.1 is commit `6b58c53`, which run `clean-4` signed off. It builds
the same layout, views and figures as release 1.0 (commit `6e113f3`, run
`clean-3`), and its banned-cell check also reads the netlists of the first
detailed route, the ECO and the swap stage. The later commits of `main`
change only the run records and the documents, so `make signoff` at any of
them builds what clean-4 built. Build it with `make signoff` (or `make gds
views` for the layout and views alone) with `build/` linked to an empty
folder. The hand-off views are written by `make views` from
`build/flow/final.odb` into `build/views`: LEF, Liberty at SS, TT and FF, the
final netlist, the SPEF, and the SDC of each mode, with the GDS in
`build/flow/final.gds` (`doc/integration.rst`). `make check-views` passed on
clean-4's views as part of its `make signoff`, and `make views-readback` and
`make check-pin-tables` passed on its build.

Known limits: the SRAM macros have typical views only, so their timing and
power are estimates; there is no timing model of the scan shift mode; the
timing models carry no derate (see Open above); the bump map and landing
rule of the IR analysis are the chip's to confirm (`doc/integration.rst`).

## Targets and results

Every figure is from run `clean-4` (`make signoff` at commit `6b58c53` from
an empty build folder, `runs/clean-4.rst`) unless the row says otherwise. SRAM timing and power rest
on the typical-only macro views (timing with a 10% derate), so every slack
through a macro, the power and the IR drop are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 1.0 GHz, slack >= 0 | +4.6 ps (extracted, signoff) | clean-4 |
| Hold at SS, TT and FF | slack >= 0 | +13.3 ps at SS, +9.9 ps at TT, +7.7 ps at FF | clean-4 |
| Fetch latency, the same for every fetch | at most 18 | 15 on every fetch | clean-4 signoff bench |
| Fetch interval, tiles of 3 lines or fewer | at most 3.0 | 3.000 | clean-4 signoff bench |
| Fetch interval, incompressible tiles | at most 7.0 | 7.000 | clean-4 signoff bench |
| Coverage of lines and branches | 90% | 99.8% and 99.6% | clean-4 signoff |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; one of the two survivors proved equivalent | clean-4 signoff; make mutant-proofs |
| Placed instances | about 50,000 | 77,851 cells in the final database (fillers, decaps and taps aside) | clean-4 |
| Starting utilization and aspect | 52%, 1.4 | 52.0%, 1.40 (core 174.9 x 244.9 um) | clean-4, check-floorplan |
| Die area (outline at RTL freeze) | 44,600 to 44,700 um2 | 44,665 um2 (179.2 x 249.2 um) | clean-4 signoff |
| SLVT share of instances | at most 28% | 0.2% (186 of 77,851 cells) | clean-4, final |
| Banned cells, synthesis to final route | none | none in the netlists of all 14 stages | clean-4 |
| Scan | 16 chains, full scan | 16 chains, 14,334 scan flops, shift passes on the final netlist | clean-4 |
| No control output unknown after reset | four-state simulation | passes on the synthesized netlist | clean-4 |
| Clock pin slew | at most 60 ps at TT | 57.4 ps | clean-4 |
| Port skew at port registers | at most 50 ps | 49.55 ps at SS, 42.0 ps at TT, 42.2 ps at FF | clean-4 |
| DRC | no class beyond a stock block's | signoff drc and routing pass; no router marker | clean-4 |
| LVS | clean | signoff lvs passes | clean-4 |
| Power of the workload | none stated | 92.85 mW at TT, macros at their stated powers (estimate) | clean-4 |
| Static IR drop | 3% per rail | 2.36% VDD, 2.14% VSS (estimate) | clean-4 |
| Signals on M1 to M7, M8 and M9 for power | as stated | routes on M2 to M7 | clean-4 |

## Using the repository

| Command | What it does | Time on this machine |
| --- | --- | --- |
| `make test` | The checks that CI runs: signoff's lock, design, bench, coverage and mutants; the model tests; the self-tests of the banned-cell, SLVT, view, figure and floorplan checks; the flow to global placement without timing drive, with its checks, the SLVT share and `signoff run --early`; the pin-table check; the mutant proofs and their self-test | about 12 minutes |
| `make signoff` | Every stage of the flow from synthesis to the final database, its GDS and the hand-off views, the full signoff run and the project's own checks | 4 h 13 min from an empty folder (clean-4: cell lists and synthesis 3.5 min, floorplan to detailed placement 21 min, tree 7 min, global route 21 min, first detailed route and its extraction 1 h 15 min, ECO and its extraction 1 h 6 min, swaps 21.5 min, final, GDS and views 8.5 min, signoff 24 min, own checks 5.5 min); clean-3 took 5 h 10 min for the same stages |
| `make place` | The flow from synthesis to detailed placement, one database a stage under `build/flow/` | about 35 minutes |
| `make route`, `make gds` | The flow on through detailed routing and the ECO stage to the final database and its GDS | |
| `make views` | The hand-off views (LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC) from `build/flow/final.odb` | about 5 minutes (clean-4) |
| `make check-views` | Pins of the views against each other, and the delay arcs' order from FF to SS | |
| `make views-readback` | The views read back as the chip reads them, with each port group's timing from the models and from the netlist with its SPEF (`doc/readback.rst`) | about 5 minutes |
| `make run-figures RUN=name` | The figures of the last signoff run as tables for a run record | seconds |
| `make check-pin-tables` | The pin order tables of `doc/pin_order.rst` against `constraints/ibcref_pin_order.txt` and the placed pins of a database (`CHECK_PLACED`) | |
| `make mutant-proofs` | Equivalence proofs of the two surviving mutants (`make mutant-proofs-selftest` shows them failing on planted mutants) | |
| `make check-cells` | The banned-cell check on the netlist of every stage present, the routed stages' netlists first written from their databases (all 14 with `CHECK_CELLS_ALL=1`, as in `make signoff`) | |
| `make scan-shift`, `make four-state` | The scan shift and four-state simulations | |
| `make model` | The two protocol models under rumur | about 6 minutes, outside CI |

Link `build/` to an empty folder with about 10 GB of space before `make
signoff` (clean-4's build took 4.6 GB). The detailed routing and ECO stages
run on 14 threads and need up to about 41 GB of memory. A stage runs again
only when the content of its inputs changes, so an interrupted run resumes
from the stage it was in.

CI runs `.ci/run`, which calls `make test`. It places without timing drive
(`PLACE_TIMING_DRIVEN=0`), because its checks at placement (unconstrained
endpoints, constraints that match nothing, macros, supplies, utilization,
keep-outs, pins, chains and routing layers) do not depend on how well the
cells are placed, and the timing-driven placer alone takes about 21 minutes.
The setting is hashed with the placement stage's inputs, so `make place` and
`make signoff` never reuse such a database. In a clean clone with an empty
home folder, `.ci/run` passed in 555 s for commit `93a2129` (11 steps,
alone on the machine), in 621 s for commit `6b58c53` (beside the synthesis
and global placement of run clean-4), in 711 s for
commit `6e113f3` (beside the repair, detailed placement and tree stages of
run clean-3), in
751 s for commit `4583441` (beside the swap stage of run clean-2) and in
686 s for commit `01edc0c` alone on the machine.

`runs/signoff.csv` holds clean-4's figures, written by the `signoff run
signoff/ibcref.toml --record` of its `make signoff` (the record check is not
applicable while the run writes the file). They are the same as clean-3's
and clean-2's.

The documents are in `doc/` (reStructuredText): the interface specification
that verification works from, the plan with its floorplan, clocking and
budgets, the integration notes with the pin orders and the view read-back,
the verification and flow guides, the protocol models and the review table.
`runs/` holds the run records and layout pictures.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off, together with Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with the `klayout` module
(`$PYTHON_EXE`), the ORFS ASAP7 platform in `$FLOW_HOME`, and `rumur` (Debian
package) for `make model`. pytest is not installed on the machine, so the
model tests use `unittest`.
