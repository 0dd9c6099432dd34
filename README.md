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

![Final layout, run route-4 (vt-3 changed only cell flavours)](runs/route-4/layout.png)

## Status

The design is not signed off. It is signed off when one commit's `make
signoff`, started in an empty build folder, gives SIGNOFF PASS in both modes
at SS, TT and FF and the project's own checks pass on that build, and no such
run has finished yet. Run `vt-3` gave SIGNOFF PASS with nothing pending, but
on a database that was built stage by stage, partly by a tree stage whose
mirroring did not repeat from run to run (`runs/rebuild-1.rst`), so no
commit rebuilds it. Its figures below are the latest full set measured by
signoff, and they are history, not a sign-off of any commit. SRAM timing and
power rest on the typical-only macro views (timing with a 10% derate), so
every slack through a macro, the power and the IR drop are estimates.

Since `vt-3` the flow has changed in ways that a clean run must still show:
- The tree stage no longer mirrors cells, and the flow repeats byte for byte
  through global routing (`runs/rebuild-1.rst`).
- The floorplan stage gives every tie load its own tie cell, which the ECO
  did before.
- Each OpenROAD stage runs at a fixed thread count that is hashed with its
  inputs (`doc/flow.rst`).
- Routed stages read their parasitics before the constraints, so the port
  budgets' reference register is picked on the routed clock tree, and the
  swap stage measures port skew as signoff does. On `vt-3`'s database the
  flow's timer now gives signoff's worst setup and hold at SS and FF and its
  port skew within 0.1 ps (`runs/timer-1.rst`). The swap stage's skew target
  is 45 ps and its hold target 9 ps, because a session with both corners
  reads FF hold up to 5.9 ps high.
- The ECO keeps the routes of the nets it does not touch. Every earlier
  attempt stopped with `DRT-1231`, because a kept route that enters a scan
  flop's M2 pin from its side across a gcell line leaves the pin's access
  point outside the router's window; such nets are now routed afresh. On
  `rebuild-2`'s routed database the ECO's route finished with no marker in
  1 hour 28 minutes and kept 74,001 of 76,742 signal routes and 1,793 of
  2,046 clock routes (`runs/eco-3.rst`).
- The global routing stage mends far clock drivers before the first detailed
  route, and repairs hold on the branch that needs it, so that it no longer
  puts hold buffers in front of the index read address. On `rebuild-2`'s
  tree the stage ends at -1.0 ps of setup and +8.4 ps of hold, against
  +2.7 ps and -45.7 ps at FF before (`runs/grt-1.rst`).

Open:
- No clean `make signoff` has finished. The first one (`runs/clean-1.rst`)
  was started in an empty build folder at commit `7717531`. Before its global
  routing stage ran, its checkout moved to commit `35a63f2`, which changes
  only the global routing and ECO scripts among the flow's inputs, so every
  stage it builds has the inputs of `35a63f2`. It was stopped during
  detailed routing, because it could not pass: its global routing stage left
  hold 42.3 ps short on the read address of index macro 0, whose read clock
  arrives about 110 ps later than in `rebuild-2`'s tree, and the pins' setup
  slack cannot pay for the hold delay. The tree stage places that clock's two
  delay cells beside the macro, at the end of a long wire from a feed chosen
  by distance alone, and the feed has to be chosen by its arrival (or the
  delay sized per macro) before the flow is run again from the tree stage.
- The ECO has not yet given a database that passes. Its trial on
  `rebuild-2`'s routed database (`runs/eco-3.rst`), carried through the
  swap stage of commit `119e3dc`, GDS and a full signoff run, gave SIGNOFF
  FAIL with 28 checks passed and one endpoint of hold at FF 2.36 ps short in
  both modes; setup was +7.0 ps, port skew 38.8 ps at SS, clock-pin slew
  51.9 ps, IR drop 2.36% and routing, DRC and LVS passed. The ECO's slew
  repair had buffered that endpoint's net, which its view kept timing on the
  old route's parasitics. The ECO now takes the placement estimate for the
  nets it changes and repairs hold again after legalization, and the global
  routing stage mends far clock drivers before the first detailed route;
  neither has been through a route yet.
- The size is 1.4 times the planned 50,000 instances at synthesis (69,423
  cells), and 78,025 cells (fillers aside) in `vt-3`'s final database.
- One mutant survives: bank 1's index write enable stuck at 1. Its proof
  holds only while no index write coincides with a core reset, which the
  design does not keep. The crop's pending-y survivor is proved equivalent at
  the block's ports in functional mode (`doc/verification.rst`).
- The tree stage still leaves three hold buffers on request paths (on
  `req_y[9]`, `req_x[6]` and `req_y[5]`), and the ECO's hold repair can add
  more there, because only the global routing stage repairs hold branch by
  branch.
- Detailed routing, the ECO, extraction, the swap stage and the final stage
  have not been run twice, so whether they repeat byte for byte is unknown.

CI runs `.ci/run`, which calls `make test`. It places without timing drive
(`PLACE_TIMING_DRIVEN=0`), because its checks at placement (unconstrained
endpoints, constraints that match nothing, macros, supplies, utilization,
keep-outs, pins, chains and routing layers) do not depend on how well the
cells are placed, and the timing-driven placer alone takes about 21 minutes.
The setting is hashed with the placement stage's inputs, so `make place` and
`make signoff` never reuse such a database. In a clean clone with an empty
home folder, `.ci/run` passed in 651 s for commit `842db24` (7 steps, global
placement under 3 minutes, beside a routing run and a signoff run), in 778 s
for commit `35a63f2` (9 steps, with the mutant proofs) and in 801 s for
commit `44aa0d5` (10 steps, with the pin-table check), the last two beside
the tree and global routing stages of a flow run, and in 686 s for commit
`01edc0c` alone on the machine (10 steps, the flow to global placement with
its checks 563 s).

The table gives the latest full set of signoff figures, from `vt-3`
(`runs/signoff.csv`), with the scan shift, SLVT share, banned cells and
floorplan figures from the project's checks on its final database and
netlists. They are history: no commit rebuilds that database. Route-4 took
about 5 hours on this machine, the first detailed route 1 hour 50 minutes and
the ECO, whose route then started again from the guides, 2 hours.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 1.0 GHz, slack >= 0 | +6.5 ps (extracted, signoff) | vt-3 |
| Hold at SS, TT and FF | slack >= 0 | +13.4 ps at SS, +10.8 ps at TT, +3.4 ps at FF | vt-3 |
| Fetch latency, the same for every fetch | at most 18 | 15 on every fetch | vt-3 signoff bench |
| Fetch interval, tiles of 3 lines or fewer | at most 3.0 | 3.000 | vt-3 signoff bench |
| Fetch interval, incompressible tiles | at most 7.0 | 7.000 | vt-3 signoff bench |
| Coverage of lines and branches | 90% | passes; 99.8% and 99.6% when last read out, on the same RTL and bench | vt-3 signoff; figures route-3 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; one of the two survivors proved equivalent | vt-3 signoff; make mutant-proofs |
| Placed instances | about 50,000 | 78,025 cells in the final database, fillers aside | vt-3 |
| Starting utilization and aspect | 52%, 1.4 | 52.0%, 1.40 (core 174.9 x 244.9 um) | route-4 |
| Die area (outline at RTL freeze) | 44,600 to 44,700 um2 | 44,665 um2 (179.2 x 249.2 um) | vt-3 signoff |
| SLVT share of instances | at most 28% | 0.3% (232 of 78,025 cells) | vt-3, final |
| Banned cells, synthesis to final route | none | none | vt-3 |
| Scan | 16 chains, full scan | 16 chains, 14,334 scan flops, shift passes on the final netlist | vt-3 |
| No control output unknown after reset | four-state simulation | passes on the synthesized netlist | vt-3, make four-state |
| Clock pin slew | at most 60 ps at TT | 51.8 ps | vt-3 |
| Port skew at port registers | at most 50 ps | 38.7 ps at SS, 30.0 ps at TT, 30.3 ps at FF | vt-3 |
| DRC | no class beyond a stock block's | signoff drc and routing pass; no router marker | vt-3 |
| LVS | clean | signoff lvs passes | vt-3 |
| Power of the workload | none stated | 92.9 mW at TT, macros at their stated powers (estimate) | vt-3 |
| Static IR drop | 3% per rail | 2.36% VDD, 2.13% VSS (estimate) | vt-3 |
| Signals on M1 to M7, M8 and M9 for power | as stated | routes on M2 to M7 | route-4 |

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | The checks that CI runs: signoff's lock, design, bench, coverage and mutants; the model tests; the self-tests of the banned-cell, SLVT, view and floorplan checks; the flow to global placement without timing drive, with its checks, the SLVT share and `signoff run --early`; the mutant proofs and their self-test |
| `make mutant-proofs` | Equivalence proofs of the two surviving mutants (`make mutant-proofs-selftest` shows them failing on planted mutants) |
| `make check-pin-tables` | The pin order tables of `doc/pin_order.rst` against `constraints/ibcref_pin_order.txt` and the placed pins of a database (`CHECK_PLACED`) |
| `make model` | The two protocol models under rumur (about 6 minutes, outside CI) |
| `make place` | The flow from synthesis to detailed placement, one database a stage under `build/flow/` |
| `make check-cells` | The banned-cell check on every netlist that has been built |
| `make route`, `make gds` | The flow on through detailed routing and the ECO stage to the final database and its GDS |
| `make views` | The hand-off views (LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC) |
| `make check-views` | Pins of the views against each other, and the delay arcs' order from FF to SS |
| `make signoff` | GDS and views, the full signoff run and the project's own checks |
| `make scan-shift`, `make four-state` | The scan shift and four-state simulations |

The documents are in `doc/` (reStructuredText): the interface specification
that verification works from, the plan with its floorplan, clocking and
budgets, the integration notes with the pin orders, the verification and flow
guides, the protocol models and the review table. `runs/` holds the run
records and layout pictures.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off, together with Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with the `klayout` module (`$PYTHON_EXE`), the ORFS ASAP7
platform in `$FLOW_HOME`, and `rumur` (Debian package) for `make model`.
pytest is not installed on the machine, so the model tests use `unittest`.
