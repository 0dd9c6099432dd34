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

![Placed layout](runs/place-1/layout.png)

## Status

The design is not signed off. It is at its first milestone: the specification,
the protocol and reference models, the full RTL and its testbench, the
constraints, and the flow from synthesis to detailed placement on the designed
floorplan. The clock tree, routing, GDS and the full signoff run have not been
done yet.

Closed:
- The testbench passes all eleven runs on the RTL and on the RTL as synthesis
  reads it, with the fixed latency and both fetch intervals at their targets.
- Line and branch coverage and the mutant check pass.
- Placed setup timing at SS meets 1.0 GHz with ideal clocks, and the placed
  design meets the floorplan, scan and approved-cell targets.

Open:
- Hold at FF on the macro inputs (-40.2 ps before any clock tree), for the
  clock-tree run.
- The request path from `req_x` to the index macro address has 2.0 ps of setup
  slack, no margin for the clock tree.
- Clock tree, routing, GDS, IR drop, power, DRC, LVS and every other check of
  the full signoff run.
- The size is 1.5 times the planned 50,000 instances. The plan now gives the
  measured size and why two decoders a lane stay.
- Two mutants survive (listed in `doc/verification.rst`).

Figures come from the runs named in the table. The bench, coverage and mutant
figures are from `signoff run signoff/ibcref.toml --only
lock,design,bench,coverage,mutants` on commit `a0cf49a`. The placement
figures are from run `place-1` (commit `87c5e39`, record in
`runs/place-1.rst`). Timing rests on the typical-only SRAM views with a 10%
derate and on parasitics estimated from placement, so it is an estimate.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 1.0 GHz, slack >= 0 | +2.0 ps WNS, 0 TNS (ideal clocks, placement) | place-1 |
| Hold at FF | slack >= 0 | -40.2 ps on macro inputs, before the clock tree | place-1 |
| Fetch latency, the same for every fetch | at most 18 | 15 on every fetch | bench, a0cf49a |
| Fetch interval, tiles of 3 lines or fewer | at most 3.0 | 3.000 | bench, a0cf49a |
| Fetch interval, incompressible tiles | at most 7.0 | 7.000 | bench, a0cf49a |
| Coverage of lines and branches | 90% | 99.6% and 98.9% | signoff, a0cf49a |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff, a0cf49a |
| Placed instances | about 50,000 | 77,180 (69,789 after synthesis) | place-1 |
| Starting utilization and aspect | 52%, 1.4 | 52.0%, 1.40 (core 174.9 x 244.9 um) | place-1 |
| SLVT share of instances | at most 28% | 0.1% | place-1 |
| Banned cells, synthesis to placement | none | none | place-1 |
| Scan | 16 chains, full scan | 16 chains, 14,334 scan flops | place-1 |
| Static IR drop | 3% per rail | not run | |
| Signals on M1 to M7, M8 and M9 for power | as stated | set in the flow, not routed yet | |

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | The checks that CI runs: signoff's lock, design, bench, coverage and mutants; the model tests; the self-tests of the banned-cell and floorplan checks; the flow to global placement with its checks and `signoff run --early` |
| `make model` | The two protocol models under rumur (about 6 minutes, outside CI) |
| `make place` | The flow from synthesis to detailed placement, one database a stage under `build/flow/` |
| `make check-cells` | The banned-cell check on every netlist that has been built |

The documents are in `doc/` (reStructuredText): the interface specification
that verification works from, the plan with its floorplan, clocking and
budgets, the integration notes with the pin orders, the verification and flow
guides, the protocol models and the review table. `runs/` holds the run
records and layout pictures.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off, together with Yosys with `read_slang`, OpenROAD,
Verilator, Python 3 with the `klayout` module (`$PYTHON_EXE`), the ORFS ASAP7
platform in `$FLOW_HOME`, and `rumur` (Debian package) for `make model`.
pytest is not installed on the machine, so the model tests use `unittest`.
