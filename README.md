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

![Final layout, run route-3](runs/route-3/layout.png)

## Status

The design is not signed off. Run `route-3` rebuilt the frozen RTL (commit
`a375cc4`) from synthesis to a routed database with the flow of commits
`7900895` to `c588bdf`, which moves every mend that run `eco-1` made by ECO
into the stage where its fault arises. Its ECO stage stopped in detailed
routing (`DRT-1231` on a pin that it had not touched), so the final database
and GDS are the route's own, with 98 router markers, and they went through a
full signoff run in both modes at SS, TT and FF: SIGNOFF FAIL, with the
results below. Every miss stands in `signoff/pending` with its figure, and
`--only` reruns of the missed checks give OPEN against those rows. RTL
freeze is declared at commit `a375cc4`. SRAM timing and power rest on the
typical-only macro views (timing with a 10% derate), so every slack through a
macro, the power and the IR drop are estimates. Commit `9ed962d` lists the pin
that stopped the ECO, and the ECO has not been run since.

Closed (figures from `route-3` unless stated):
- The testbench passes all eleven runs on the RTL, the synthesized netlist
  and the final netlist, with the fixed latency and both fetch intervals at
  their targets, and every protocol-model counterexample has a bench case.
- Line and branch coverage and the mutant check pass, and both are in CI.
- Signoff's equivalence, structure, crossings, placement, macros, size,
  constraints, exceptions, corners, gate-level simulation and power checks
  pass, as do DRC and the `rtl` pairing of every register with the RTL. The
  supply grid is connected, and the static IR drop is measured.
- The scan chains shift correctly in simulation on the final netlist, no
  control output is unknown after reset in the four-state simulation, no
  netlist holds a banned cell, and SLVT is 0.2% of the cells.

Open (figures from `route-3`):
- The ECO did not land, so the route's own misses stand: setup is 8.6 ps
  short at SS on 1 endpoint, hold misses by 47.5 ps at SS, 37.2 ps at TT and
  39.1 ps at FF on `req_x[7]` into a request register that is clocked late,
  35 clock pins exceed the 60 ps slew limit at TT (pool write-data registers)
  and 35 data pins the 320 ps limit at SS. The router leaves 98 markers, and
  LVS finds 9 shorts at them.
- Static IR drop is 3.70% on VDD and 3.15% on VSS against 3% (estimate, with
  the stated macro powers).
- Port skew at SS is 64.9 ps against 50 ps on 22 of 1,318 port registers,
  the worst a lane register 65 ps before the mean. On the global-route
  database every port register more than 50 ps late hung on one branch of
  the core tree (`runs/route-3.rst`). No fix has gone into the flow.
- The size is 1.4 times the planned 50,000 instances at synthesis (69,423
  cells), and 77,257
  cells (fillers aside) in the final database.
- Two mutants survive (listed in `doc/verification.rst`).
- CI takes about 29 minutes against the 20-minute aim (1,770 s for `.ci/run`
  in a clean clone of commit `c588bdf` with an empty home folder, with the
  ECO stage running beside it). Timing-driven global placement takes most of
  it: each of the placer's two reweighting points is a full repair and
  rebuffering of the design on one core. Reweighting at one point saved only
  3 minutes and worsened TNS, and discarding the changes saves nothing
  (`runs/route-3.rst`), so the flow keeps the default.

There is no flat timing across a hierarchy to run, because the design is one
level.

The bench, coverage, mutant, timing, power and layout figures are from the
full signoff run of `route-3` (`runs/route-3.rst`), the scan shift, SLVT share,
banned cells and floorplan figures from `make scan-shift`, `make slvt-share`,
`make check-cells` and `make check-floorplan` on its final database and
netlist.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 1.0 GHz, slack >= 0 | -8.6 ps, 1 endpoint (extracted, signoff) | route-3 |
| Hold at SS, TT and FF | slack >= 0 | -47.5, -37.2 and -39.1 ps, 2, 2 and 7 endpoints | route-3 |
| Fetch latency, the same for every fetch | at most 18 | 15 on every fetch | route-3 signoff bench |
| Fetch interval, tiles of 3 lines or fewer | at most 3.0 | 3.000 | route-3 signoff bench |
| Fetch interval, incompressible tiles | at most 7.0 | 7.000 | route-3 signoff bench |
| Coverage of lines and branches | 90% | 99.8% and 99.6% | route-3 signoff, a375cc4 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | route-3 signoff, a375cc4 |
| Placed instances | about 50,000 | 77,257 cells in the final database, fillers aside | route-3 |
| Starting utilization and aspect | 52%, 1.4 | 52.0%, 1.40 (core 174.9 x 244.9 um) | route-3 |
| SLVT share of instances | at most 28% | 0.2% (191 of 77,257 cells) | route-3, final |
| Banned cells, synthesis to final route | none | none | route-3 |
| Scan | 16 chains, full scan | 16 chains, 14,334 scan flops, shift passes on the final netlist | route-3 |
| No control output unknown after reset | four-state simulation | passes on the synthesized netlist | route-3, make four-state |
| DRC | no class beyond a stock block's | signoff drc passes; 98 router markers left | route-3 |
| Power of the workload | none stated | 92.7 mW at TT, macros at their stated powers (estimate) | route-3 |
| Static IR drop | 3% per rail | 3.70% VDD, 3.15% VSS (estimate) | route-3 |
| Signals on M1 to M7, M8 and M9 for power | as stated | routes on M2 to M7 | route-3 |

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | The checks that CI runs: signoff's lock, design, bench, coverage and mutants; the model tests; the self-tests of the banned-cell, SLVT and floorplan checks; the flow to global placement with its checks, the SLVT share and `signoff run --early` |
| `make model` | The two protocol models under rumur (about 6 minutes, outside CI) |
| `make place` | The flow from synthesis to detailed placement, one database a stage under `build/flow/` |
| `make check-cells` | The banned-cell check on every netlist that has been built |
| `make route`, `make gds` | The flow on through detailed routing and the ECO stage to the final database and its GDS |
| `make views` | The hand-off views (LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC) |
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
