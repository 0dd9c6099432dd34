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

![Final layout, run eco-1](runs/eco-1/layout.png)

## Status

The design is not signed off. Run `route-2` (RTL of commit `a375cc4`, flow of
commits `140df6d` and `1879492`) took it from synthesis to a routed database.
Run `eco-1` then ran the ECO stage of commit `bcc96d7` on that database, and
its final database and GDS went through a full signoff run in both modes at
SS, TT and FF: SIGNOFF FAIL with 17 checks passed. Every miss stands in
`signoff/pending` with its figure. RTL freeze is declared at commit `a375cc4`.
SRAM timing and power rest on the typical-only macro views (timing with a 10%
derate), so every slack through a macro and the power figure are estimates.
The ECO script at the head of `main` mends three faults that `eco-1` showed
and has not run since (`runs/eco-1.rst`).

Closed:
- The testbench passes all eleven runs on the RTL, the synthesized netlist
  and the final netlist, with the fixed latency and both fetch intervals at
  their targets, and every protocol-model counterexample has a bench case.
- Line and branch coverage and the mutant check pass, and both are in CI.
- Signoff's DRC, equivalence with the synthesized netlist, placement,
  structure, crossings, macros, constraints, exceptions, corners, mutants and
  goals checks pass. Clock-pin slew and hold at SS are met.
- The scan chains shift correctly in simulation on the final netlist, no
  control output is unknown after reset in the four-state simulation, no
  netlist holds a banned cell, and SLVT is 0.3% of the cells.

Open (figures from `eco-1`):
- Setup is 38.0 ps short at SS on 12 endpoints (request ports to the index
  macros' read address), partly from ECO delay buffers that went on
  logic-gate inputs. Hold misses by 28.0 ps at TT and 46.4 ps at FF on
  `req_valid` to the index macros' read enable. Port skew at SS is 63.9 ps
  against 50 ps, and 2 data pins exceed the 320 ps slew limit.
- Four scan nets were left unrouted by the ECO, and a row sliver 2.16 um
  wide beside the palette macro lost its supply, so the grid is in pieces,
  LVS finds 6 opens, and the static IR drop cannot be computed. The router
  leaves 4 M4 spacing markers where each pool column's two macros abut.
- The `rtl` check pairs 128 registers of `u_compressor.offsets_3` with the
  wrong RTL bits, because synthesis widens the array into two 64-bit words
  and names the flops by them. A synthesis that keeps the RTL names was
  proved on an unplaced netlist but has not been through the flow.
- The size is 1.5 times the planned 50,000 instances at synthesis, and 76,423
  placed cells (fillers aside) in the final database.
- Two mutants survive (listed in `doc/verification.rst`).
- CI takes about 29 minutes against the 20-minute aim (1,757 s for `.ci/run`
  in a clean clone with an empty home folder). The function checks run beside
  the flow, and the early sign-off beside the placement checks. Timing-driven
  global placement takes 20 of the 29 minutes, and about 18 of them go to the
  repair and rebuffering between its placement iterations, which run on one
  core. It takes the same time and gives the same placement at 8 and at 14
  threads, so the aim can be met only by changing its timing-driven settings,
  and with them the placement that the flow builds.

There is no flat timing across a hierarchy to run, because the design is one
level.

The bench, coverage, mutant, timing, power and layout figures are from the
full signoff run of `eco-1` (`runs/eco-1.rst`). The placement figures are from
run `place-1` (commit `87c5e39`, `runs/place-1.rst`), the scan shift and SLVT
share from `make scan-shift` and `make slvt-share` on the final netlist of
`eco-1`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 1.0 GHz, slack >= 0 | -38.0 ps, 12 endpoints (extracted, signoff) | eco-1 |
| Hold at SS, TT and FF | slack >= 0 | met at SS, -28.0 ps at TT, -46.4 ps at FF, 2 and 5 endpoints | eco-1 |
| Fetch latency, the same for every fetch | at most 18 | 15 on every fetch | eco-1 signoff bench |
| Fetch interval, tiles of 3 lines or fewer | at most 3.0 | 3.000 | eco-1 signoff bench |
| Fetch interval, incompressible tiles | at most 7.0 | 7.000 | eco-1 signoff bench |
| Coverage of lines and branches | 90% | 99.8% and 99.6% | eco-1 signoff, a375cc4 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | eco-1 signoff, a375cc4 |
| Placed instances | about 50,000 | 76,423 cells in the final database, fillers aside | eco-1 |
| Starting utilization and aspect | 52%, 1.4 | 52.0%, 1.40 (core 174.9 x 244.9 um) | place-1 |
| SLVT share of instances | at most 28% | 0.3% (262 of 76,423 cells) | eco-1, final |
| Banned cells, synthesis to final route | none | none | eco-1 |
| Scan | 16 chains, full scan | 16 chains, 14,334 scan flops, shift passes on the final netlist | eco-1 |
| No control output unknown after reset | four-state simulation | passes on the synthesized netlist | make four-state, a375cc4 |
| DRC | no class beyond a stock block's | signoff drc passes; 4 router markers left | eco-1 |
| Power of the workload | none stated | 92.6 mW at TT, macros at their stated powers (estimate) | eco-1 |
| Static IR drop | 3% per rail | not measured (grid in pieces) | eco-1 |
| Signals on M1 to M7, M8 and M9 for power | as stated | routes on M2 to M7 | eco-1 |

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
