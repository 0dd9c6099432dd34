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

![Layout after global routing, run route-1](runs/route-1/layout.png)

## Status

The design is not signed off. The flow runs from synthesis through the clock
tree and global routing (run `route-1`). Detailed routing was stopped after
3 hours 20 minutes in its third iteration, with 5,970 violations left. No final database, GDS, extraction or full signoff run
exists yet, so every timing figure below is an estimate from placement or
global-route parasitics and from the typical-only SRAM views with a 10%
derate. RTL freeze is declared at commit `a375cc4`, which added the last RTL
change, a reset that the four-state simulation called for. Run `route-1` was
made on the RTL before it (commit `3225b2d`).

Closed:
- The testbench passes all eleven runs on the RTL and on the RTL as synthesis
  reads it, with the fixed latency and both fetch intervals at their targets,
  and every protocol-model counterexample has a bench case.
- Line and branch coverage and the mutant check pass, and both are in CI.
- The scan chains shift correctly in simulation on the placed netlist.
- Global routing has no overflow.
- No control output is unknown after reset in the four-state simulation of the
  synthesized netlist (after the reset of the compressor's fill count).

Open:
- Detailed routing does not converge in useful time: 39,157 violations after
  its first iteration (50 minutes, 34 GB), 7,685 after the second (62 minutes)
  and 5,970 when stopped. A run without the fillers was no faster, so the M2
  violations in the crowded channels come first in the next run.
- The clock tree spreads the register latencies over about 180 ps at SS, the
  request registers and the palette read-out registers arrive 100 to 130 ps
  after the mean, and hold repair needed 10,274 buffers, three times the
  plan's estimate (review finding R7). Hold at the request registers is
  -123.6 ps after global routing.
- Setup is 6.6 ps short after global routing, on the request path to the
  index macro address.
- The ECO and final stages, the GDS, the hand-off views from a routed database,
  power, IR drop, DRC, LVS and every other check of the full signoff run.
  There is no flat timing across a hierarchy to run, because the design is one
  level.
- The size is 1.5 times the planned 50,000 instances at synthesis, and 90,578
  instances after global routing. The plan gives the measured size and why
  two decoders a lane stay.
- Two mutants survive (listed in `doc/verification.rst`).
- CI takes about 33 minutes against the 20-minute aim (1,968 s for `.ci/run`
  in a clean clone of commit `106161f`), 28 of them in the flow to global
  placement, most of that in timing-driven global placement.

Figures come from the runs named in the table. The bench, coverage and mutant
figures are from `signoff run signoff/ibcref.toml --only
lock,design,bench,coverage,mutants` on commit `a375cc4`. The placement
figures are from run `place-1` (commit `87c5e39`, `runs/place-1.rst`), the
clock-tree and routing figures from run `route-1` (flow of commit `69b383d`,
`runs/route-1.rst`), the scan shift from `make scan-shift` on the placed
netlist of `place-1`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 1.0 GHz, slack >= 0 | -6.6 ps WNS, -66 ps TNS (global route, propagated clocks) | route-1 |
| Hold at SS and FF | slack >= 0 | -123.6 ps, 32 endpoints (global route) | route-1 |
| Fetch latency, the same for every fetch | at most 18 | 15 on every fetch | bench, a375cc4 |
| Fetch interval, tiles of 3 lines or fewer | at most 3.0 | 3.000 | bench, a375cc4 |
| Fetch interval, incompressible tiles | at most 7.0 | 7.000 | bench, a375cc4 |
| Coverage of lines and branches | 90% | 99.8% and 99.6% | signoff, a375cc4 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff, a375cc4 |
| Placed instances | about 50,000 | 77,180 placed, 90,578 after the tree and global routing | place-1, route-1 |
| Starting utilization and aspect | 52%, 1.4 | 52.0%, 1.40 (core 174.9 x 244.9 um) | place-1 |
| SLVT share of instances | at most 28% | 0.2% (126 of 81,715 cells) | route-1, global route |
| Banned cells, synthesis to global route | none | none | route-1 |
| Scan | 16 chains, full scan | 16 chains, 14,334 scan flops, shift passes | place-1 |
| No control output unknown after reset | four-state simulation | passes on the synthesized netlist (failed before the last RTL change) | make four-state, a375cc4 |
| Static IR drop | 3% per rail | not run | |
| Signals on M1 to M7, M8 and M9 for power | as stated | global routes on M2 to M7 | route-1 |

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
