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

![Final layout, run route-2](runs/route-2/layout.png)

## Status

The design is not signed off. Run `route-2` (RTL of commit `a375cc4`, flow of
commits `140df6d` and `1879492`) took it from synthesis to a routed database,
its GDS and the first full signoff run in both modes at SS, TT and FF, which
ended in SIGNOFF FAIL with 18 checks passed. Every miss stands in
`signoff/pending` with its figure. RTL freeze is declared at commit `a375cc4`.
SRAM timing rests on the typical-only macro views with a 10% derate, so every
slack through a macro is an estimate.

Closed:
- The testbench passes all eleven runs on the RTL and on the synthesized
  netlist, with the fixed latency and both fetch intervals at their targets,
  and every protocol-model counterexample has a bench case.
- Line and branch coverage and the mutant check pass, and both are in CI.
- Signoff's DRC, equivalence of the synthesized netlist, placement, grid,
  macros, structure, constraints, exceptions and corners checks pass.
- The scan chains shift correctly in simulation on the final netlist, no
  control output is unknown after reset in the four-state simulation, no
  netlist holds a banned cell, and SLVT is 0.3% of the cells.

Open (figures from `route-2`):
- Setup is 10.7 ps short at SS on 2 endpoints (request port to the index
  macro address). Hold misses by up to 107.7 ps on 13 to 18 endpoints, the
  request registers, which are clocked 60 to 130 ps after the mean arrival.
  The port skew at SS is 66.2 ps against 50 ps, clock-pin slew at TT 90.8 ps
  against 60 ps, and 96 data pins exceed the 320 ps slew limit.
- Detailed routing stops after 4 iterations with 65 markers, and the routing
  check also finds 35 shorts of VDD to the macros' M2 obstructions. LVS finds
  7 shorts. The ECO stage, whose route is to clear them, has not run.
- The gate simulation of the final netlist stops on the bench's check that
  `scan_out` is low in functional mode, which holds for the RTL only. Power
  and IR drop, which use the same workload run, are therefore not measured.
- The `rtl` check finds 128 registers in `u_compressor.offsets_3` whose next
  states differ from the RTL, not yet diagnosed.
- The size is 1.5 times the planned 50,000 instances at synthesis, and 84,962
  instances after global routing (5,014 of them hold buffers).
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

The bench, coverage and mutant figures are from the full signoff run of
`route-2`. The placement figures are from run `place-1` (commit `87c5e39`,
`runs/place-1.rst`), the routing and signoff figures from run `route-2`
(`runs/route-2.rst`), the scan shift from `make scan-shift` on the final
netlist of `route-2`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 1.0 GHz, slack >= 0 | -10.7 ps, 2 endpoints (extracted, signoff) | route-2 |
| Hold at SS, TT and FF | slack >= 0 | -107.7 ps at SS, -79.5 ps at FF, 13 to 18 endpoints | route-2 |
| Fetch latency, the same for every fetch | at most 18 | 15 on every fetch | route-2 signoff bench |
| Fetch interval, tiles of 3 lines or fewer | at most 3.0 | 3.000 | route-2 signoff bench |
| Fetch interval, incompressible tiles | at most 7.0 | 7.000 | route-2 signoff bench |
| Coverage of lines and branches | 90% | 99.8% and 99.6% | signoff, a375cc4 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff, a375cc4 |
| Placed instances | about 50,000 | 78,016 placed, 84,962 after the tree and global routing | route-2 |
| Starting utilization and aspect | 52%, 1.4 | 52.0%, 1.40 (core 174.9 x 244.9 um) | place-1 |
| SLVT share of instances | at most 28% | 0.3% (244 of 76,112 cells) | route-2, final |
| Banned cells, synthesis to final route | none | none | route-2 |
| Scan | 16 chains, full scan | 16 chains, 14,334 scan flops, shift passes on the final netlist | route-2 |
| No control output unknown after reset | four-state simulation | passes on the synthesized netlist | make four-state, a375cc4 |
| DRC | no class beyond a stock block's | signoff drc passes; 65 router markers left | route-2 |
| Static IR drop | 3% per rail | not measured (workload run blocked) | route-2 |
| Signals on M1 to M7, M8 and M9 for power | as stated | routes on M2 to M7 | route-2 |

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | The checks that CI runs: signoff's lock, design, bench, coverage and mutants; the model tests; the self-tests of the banned-cell, SLVT and floorplan checks; the flow to global placement with its checks, the SLVT share and `signoff run --early` |
| `make model` | The two protocol models under rumur (about 6 minutes, outside CI) |
| `make place` | The flow from synthesis to detailed placement, one database a stage under `build/flow/` |
| `make check-cells` | The banned-cell check on every netlist that has been built |
| `make route`, `make gds` | The flow on to the final database and its GDS |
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
