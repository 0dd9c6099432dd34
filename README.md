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

![Final layout, run eco-2](runs/eco-2/layout.png)

## Status

The design is not signed off. The figures below come from run `eco-2` and
from two trials on its final database. The committed flow differs from the
one that made eco-2 in its power grid (commit `7e0751d`) and in a flavour
swap stage after the ECO (commit `3f2bf35`), and no full run of the
committed flow has reached its final database yet.

Run `eco-2` took the routed database of run
`route-3` (frozen RTL at commit `a375cc4`, flow of commits `7900895` to
`c588bdf`) through the ECO stage of commit `f16ef9a`, which repairs timing on
the route's extracted parasitics, splits the tie net and then routes every
net again from its guides. The route ended with no marker. The full signoff
run on the final database and GDS, in both modes at SS, TT and FF, passed 22
checks and failed the others only on misses listed in `signoff/pending` or
on pending rows that no longer matched a miss. With those rows renewed
(commit `9e6de17`), `make signoff` gave SIGNOFF OPEN with 25 checks passed
and every project check passing, from a build whose stages all match the
committed scripts. RTL freeze is declared at commit `a375cc4`. SRAM timing
and power rest on the typical-only macro views (timing with a 10% derate), so
every slack through a macro, the power and the IR drop are estimates.

Closed (figures from `eco-2` unless stated):
- The testbench passes all eleven runs on the RTL, the synthesized netlist
  and the final netlist, with the fixed latency and both fetch intervals at
  their targets, and every protocol-model counterexample has a bench case.
- Line and branch coverage and the mutant check pass, and both are in CI.
- Setup is met at SS in both modes (+10.5 ps, extracted parasitics).
- Signoff's routing, DRC and LVS checks pass, as do equivalence, structure,
  crossings, placement, macros, size, constraints, exceptions, corners,
  parasitics, gate-level simulation, power, the supply grid's connectivity
  and the `rtl` pairing of every register with the RTL.
- The scan chains shift correctly in simulation on the final netlist, no
  control output is unknown after reset in the four-state simulation, no
  netlist holds a banned cell, and SLVT is 0.3% of the cells.

Open (figures from `eco-2` unless stated):
- Hold missed by 10.0 ps at FF on 7 endpoints and by 0.8 ps at TT on 2 in
  `eco-2`, and 4 data pins exceeded the 320 ps slew limit at SS (worst
  327.6 ps). The ECO met hold before its route, and routing the clock nets
  again moved their clock arrivals by up to 37 ps (`runs/eco-2.rst`). Commit
  `3f2bf35` adds a stage after the ECO that changes only cell flavours, which
  keeps every wire. On eco-2's final database (trial `vt-1`) signoff then
  measures hold at -2.1 ps at FF on 1 endpoint, a scan input whose hold
  buffers are already the slowest flavour, with setup and every data slew
  met. The stage has not yet run inside a full flow run.
- 3 clock pins exceed the 60 ps slew limit at TT (94.5 ps). The two worst
  are 113 um and 64 um from their clock drivers, one on a far leaf and one
  on a mid-level buffer of the tree (`runs/eco-2.rst`).
- Static IR drop was 3.70% on VDD and 3.15% on VSS against 3% in `eco-2`
  (estimate, with the stated macro powers), because under the assumed bump
  map some bump columns landed on no M9 strap of their rail. Commit
  `7e0751d` alternates the two rails every 5.4 um on M8 and M9. With only
  those layers rebuilt on eco-2's final database (trial `grid-1`), signoff
  measures 2.35% on VDD and 2.13% on VSS and the grid and routing checks
  pass, so the pending row is gone. A full run of the flow with the new grid
  (`route-4`) has not yet reached its final database, so timing, DRC and LVS
  with this grid are not measured.
- Port skew at SS is 61.5 ps against 50 ps on 58 of 1,318 port registers.
  In eco-2 the late ones are the `pal_data` and `pal_index` output
  registers and the pool bank registers fed by `req_valid`, and the early
  ones are the first flops of two scan chains, which are port registers
  because the scan ports are timed in mode `func` (`runs/eco-2.rst`). No
  fix has gone into the flow.
- The size is 1.4 times the planned 50,000 instances at synthesis (69,423
  cells), and 77,571 cells (fillers aside) in the final database.
- Two mutants survive (listed in `doc/verification.rst`).
- CI takes about 29 minutes against the 20-minute aim (1,770 s for `.ci/run`
  in a clean clone of commit `c588bdf` with an empty home folder; 2,302 s
  for commit `ca79288` with a flow run beside it).
  Timing-driven global placement takes most of it: each of the placer's two
  reweighting points is a full repair and rebuffering of the design on one
  core. Reweighting at one point saved only 3 minutes and worsened TNS, and
  discarding the changes saves nothing (`runs/route-3.rst`). Placement
  without timing takes 3 minutes, but it left setup 524 ps short and 23%
  more wire at global routing (`runs/place-2.rst`), so the flow keeps the
  default. Loading the slow corner alone for placement took 23.8 minutes
  against 30.6 beside it, with the first point's rebuffering alone 11 minutes
  on one core (`runs/place-3.rst`). No form of the timing-driven placer that
  was tried gets below 20 minutes.

There is no flat timing across a hierarchy to run, because the design is one
level.

The bench, coverage, mutant, timing, power and layout figures are from the
full signoff run of `eco-2` (`runs/eco-2.rst`), the scan shift, SLVT share,
banned cells and floorplan figures from `make signoff` on its final database
and netlist. The `make signoff` run took 1 hour 44 minutes, almost all of it
in the views and the signoff run, because every flow stage was up to date.
A `make signoff` from a clean checkout also runs the whole flow, about
5 hours on this machine (the first route 1.5 hours and the ECO 2 hours).

Run `route-4`, the flow with the grid of commit `7e0751d`, was stopped in its
first detailed route at the end of its session. Its global placement and
clock tree gave the same figures as route-3's, and its global route gave -5.2 ps of setup
and -47.6 ps of hold before the ECO (route-3: +4.0 and -42.2 ps).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 1.0 GHz, slack >= 0 | +10.5 ps (extracted, signoff) | eco-2 |
| Hold at SS, TT and FF | slack >= 0 | met at SS, -0.8 ps at TT (2 endpoints), -10.0 ps at FF (7); with the flavour swaps of `3f2bf35`, met at SS and TT, -2.1 ps at FF (1) | eco-2; vt-1 on eco-2's database |
| Fetch latency, the same for every fetch | at most 18 | 15 on every fetch | eco-2 signoff bench |
| Fetch interval, tiles of 3 lines or fewer | at most 3.0 | 3.000 | eco-2 signoff bench |
| Fetch interval, incompressible tiles | at most 7.0 | 7.000 | eco-2 signoff bench |
| Coverage of lines and branches | 90% | 99.8% and 99.6% | route-3 signoff, a375cc4 (passes again in eco-2) |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | route-3 signoff, a375cc4 (passes again in eco-2) |
| Placed instances | about 50,000 | 77,571 cells in the final database, fillers aside | eco-2 |
| Starting utilization and aspect | 52%, 1.4 | 52.0%, 1.40 (core 174.9 x 244.9 um) | eco-2 |
| SLVT share of instances | at most 28% | 0.3% (195 of 77,571 cells) | eco-2, final |
| Banned cells, synthesis to final route | none | none | eco-2 |
| Scan | 16 chains, full scan | 16 chains, 14,334 scan flops, shift passes on the final netlist | eco-2 |
| No control output unknown after reset | four-state simulation | passes on the synthesized netlist | eco-2, make four-state |
| DRC | no class beyond a stock block's | signoff drc and routing pass; no router marker | eco-2 |
| LVS | clean | signoff lvs passes | eco-2 |
| Power of the workload | none stated | 92.8 mW at TT, macros at their stated powers (estimate) | eco-2 |
| Static IR drop | 3% per rail | 2.35% VDD, 2.13% VSS with the grid of `7e0751d` (estimate; eco-2's grid gave 3.70% and 3.15%) | grid-1 on eco-2's database |
| Signals on M1 to M7, M8 and M9 for power | as stated | routes on M2 to M7 | eco-2 |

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
