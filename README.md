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

The design is signed off on the database of run `vt-3`: the full
`signoff run` on its final database and GDS, in both modes at SS, TT and FF, gave SIGNOFF PASS with
nothing pending, and the project's own checks pass. Run `vt-3` is route-4's
routed and ECO database (frozen RTL `a375cc4`, flow of commit `9c8ab24`)
with the flavour swap stage, the final stage, GDS and views of commit
`56ae748` (`runs/vt-3.rst`, `runs/route-4.rst`). The build ran stage by
stage, and each stage's inputs matched commit `56ae748` by content.

A rebuild in an empty build folder (`runs/rebuild-1.rst`) repeated every
stage byte for byte up to the clock tree stage, whose `optimize_mirroring`
mirrored a different handful of cells in each run. So `make` cannot rebuild
`vt-3`'s database exactly. Commit `119e3dc` takes the mirroring out of the
tree stage, and the flow then repeats through global routing, but it changes
the layout from the tree stage on, and the flow at that commit has not yet
been run through the ECO and signoff. SRAM
timing and power rest on the typical-only macro views (timing with a 10%
derate), so every slack through a macro, the power and the IR drop are
estimates.

Closed (figures from `vt-3`):
- Setup is met at SS with +6.5 ps, and hold at SS, TT and FF in both modes
  (+3.4 ps at FF).
- Port skew at the port registers is 38.7 ps at SS against 50 ps (30.0 ps
  at TT, 30.3 ps at FF). The swap stage brings the port registers' clocks
  towards their mean by changing the flavour of 36 clock buffers.
- The testbench passes all eleven runs on the RTL, the synthesized netlist
  and the final netlist, with the fixed latency and both fetch intervals at
  their targets, and every protocol-model counterexample has a bench case.
- Line and branch coverage and the mutant check pass, and both are in CI.
- Every clock pin is within the 60 ps slew limit at TT, and every data pin
  within its limits of slew, capacitance and fanout.
- Static IR drop is 2.36% on VDD and 2.13% on VSS against 3% (estimate).
- Signoff's routing, DRC and LVS checks pass, as do equivalence, structure,
  crossings, placement, macros, size, constraints, exceptions, corners,
  parasitics, gate-level simulation, power and the supply grid.
- The scan chains shift correctly in simulation on the final netlist, no
  control output is unknown after reset in the four-state simulation, no
  netlist holds a banned cell, and SLVT is 0.3% of the cells.
- The hand-off views give the same 1,276 signal pins in the LEF, the netlist
  and the SS, TT and FF Liberty models, and each of the models' 1,047 delay
  arcs is shorter at FF than at TT and at TT than at SS (`make check-views`
  on the views of `vt-3`).

Open:
- The flow at commit `119e3dc` and later (the tree stage without mirroring)
  has not been run to sign-off. Its rebuild from an empty build folder
  reached global routing with +2.7 ps of setup, -49.8 ps of hold ahead of
  the ECO and no overflow (`rebuild-2` in `runs/rebuild-1.rst`), close to
  route-4's -5.2 ps and -47.6 ps there, and its detailed route left 108
  router markers (route-4: 96) for the ECO to clear. The ECO, the swap
  stage and signoff were not run on it. The signed-off figures are those of
  `vt-3`.
- The size is 1.4 times the planned 50,000 instances at synthesis (69,423
  cells), and 78,025 cells (fillers aside) in the final database.
- Two mutants survive (listed in `doc/verification.rst`).
- The flow's timer puts registers behind clock gates about 10 ps later,
  relative to the mean of the port registers, than signoff does. The swap
  stage aims at 38 ps for that reason. Parasitics are not the cause: with
  signoff's own SS parasitics the flow's timer gives the same arrival at the
  gated register `g_lane[0].u_lane.g_middle[1].slot[81]` as with the flow's
  (321.3 ps with the early derate, against 319.5 ps in signoff), so the
  rest of the difference lies in how each computes the mean and its
  derates. It was not looked into further.
- CI takes 30 to 45 minutes against the 20-minute aim (1,770 s for
  `.ci/run` in a clean clone of commit `c588bdf` with an empty home folder,
  2,451 s for commit `4a4c155`, of which global placement took 29 minutes,
  2,681 s for commit `56ae748` beside a flow stage and a signoff run,
  2,035 s for commit `5358411` alone, and 2,013 s for commit `119e3dc`, of
  which the flow to global placement took 1,971 s, with a rebuild's tree and
  routing stages beside it for the first 22 minutes). In an empty build
  folder alone on the machine, synthesis takes 4.8 minutes and global
  placement 21.2 (`runs/rebuild-1.rst`).
  Timing-driven global placement takes most of it: each of the placer's two
  reweighting points is a full repair and rebuffering of the design on one
  core. Reweighting at one point saved only 3 minutes and worsened TNS, and
  discarding the changes saves nothing (`runs/route-3.rst`). Placement
  without timing takes 3 minutes, but it left setup 524 ps short and 23%
  more wire at global routing (`runs/place-2.rst`), so the flow keeps the
  default. Loading the slow corner alone for placement took 23.8 minutes
  against 30.6 beside it, with the first point's rebuffering alone 11 minutes
  on one core (`runs/place-3.rst`). Removing the synthesis buffers first
  took about 31 minutes, because the first point then has more to repair
  (`runs/place-4.rst`). No form of the timing-driven placer that was tried
  gets below 20 minutes.

There is no flat timing across a hierarchy to run, because the design is one
level.

The bench, coverage, mutant, timing, power and layout figures are from the
full `signoff run --record` of `vt-3` (`runs/signoff.csv`), and the scan
shift, SLVT share, banned cells and floorplan figures from the project's
checks on its final database and netlists. Route-4 took about 5 hours on
this machine: the first detailed route 1 hour 50 minutes and the ECO, whose
route starts again from the guides, 2 hours. The swap stage of `vt-3` took
21 minutes.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 1.0 GHz, slack >= 0 | +6.5 ps (extracted, signoff) | vt-3 |
| Hold at SS, TT and FF | slack >= 0 | +13.4 ps at SS, +10.8 ps at TT, +3.4 ps at FF | vt-3 |
| Fetch latency, the same for every fetch | at most 18 | 15 on every fetch | vt-3 signoff bench |
| Fetch interval, tiles of 3 lines or fewer | at most 3.0 | 3.000 | vt-3 signoff bench |
| Fetch interval, incompressible tiles | at most 7.0 | 7.000 | vt-3 signoff bench |
| Coverage of lines and branches | 90% | passes; 99.8% and 99.6% when last read out, on the same RTL and bench | vt-3 signoff; figures route-3 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | vt-3 signoff |
| Placed instances | about 50,000 | 78,025 cells in the final database, fillers aside | vt-3 |
| Starting utilization and aspect | 52%, 1.4 | 52.0%, 1.40 (core 174.9 x 244.9 um) | route-4 |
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
| `make test` | The checks that CI runs: signoff's lock, design, bench, coverage and mutants; the model tests; the self-tests of the banned-cell, SLVT, view and floorplan checks; the flow to global placement with its checks, the SLVT share and `signoff run --early` |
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
