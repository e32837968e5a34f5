# Montargis-ICP

Montargis-ICP is the ICP accumulator of the handheld 3-D scanner processor. It takes a source frame of points and a
target frame of pixels as two 128-bit streams, and accumulates the 6 x 6 normal equations of one iteration of
symmetric point-to-plane and color ICP, with their right-hand side, the weighted squared residual and two inlier
counts, which the SoC reads over a 32-bit register ring. It is hardened flat in ASAP7 as one level,
`montargis_icp`, for 1.40 GHz at the SS corner, with seven multiply-accumulate cells (`MAC_CELLS` = 7) and twelve
2048 x 39 SRAMs as its band buffer.

![Routed layout of run route_mac7_06](flow/layout.png)

## Status

This is **release 1.1** (doc/release.rst). The block is **signed off**: `make signoff`, run from a clean checkout of
commit efbcd1f, rebuilt synthesis, the layout, the GDS and the views, and gave `SIGNOFF PASS montargis_icp: 28
passed`; every project check passed on the same layout (run signoff_mac7_03, record in runs/signoff_mac7_03.rst,
figures in runs/signoff.csv). On the same build, `signoff run signoff/montargis_icp.toml --release` gave `SIGNOFF
PASS montargis_icp: 29 passed`, with the release bars, the record check (21 of 21 figures within 2% of
runs/signoff.csv) and nothing open (run release_mac7_02). The three goals of release 1.1 are met: setup slack +20.4
ps (at least 15 ps), 14,540.4 um2 of standard cells (at most 14,800 um2) and 88.20 mW on the workload (at most 88.5
mW). Commits after efbcd1f change only run records, documents and the layout picture, none of which `make signoff`
reads.

Release 1.0 (commit 8561b06, layout route_mac7_04, run signoff_mac7_01) signed off the same RTL at +4.9 ps of setup,
15,002.1 um2 and 89.50 mW. Release 1.1 pads hold only where routing leaves it short, with the kit's delay cells
(6,324 hold cells fell to 1,172), and gives spare setup slack back as power by swapping cells to slower flavours on
the routed design (runs/hold_mac7.rst).

The size is `MAC_CELLS` = 7, the size nearest the plan's estimate of about 85,000 placed cells: 80,604 synthesized
cells (synth_mac7_04) and 90,448 placed and routed cells without fill and taps. At that size the sustained rate
is 125 points per kcycle. The outline was frozen with the RTL at this size: a core of 359.208 x 239.220 um inside a
die of 363.528 x 243.540 um (88,533.6 um2), which 63% utilization gave at the floorplan. Later RTL changes name a
report, a review finding or a failing test in their commit messages.

Known limits, each written up in doc/release.rst and runs/:

- The clock trunk runs on M6 and M7 at double spacing but single width, because ASAP7 allows only fixed wire widths
  there.
- The SRAM has only a typical timing view and no layout in the kit. Paths through it at SS and FF, its power and the
  IR drop near it are estimates, and the GDS holds it as a black box.
- Sign-off's DRC deck samples 185 of the die's 925 windows.
- One mutant survives (the reset term of the START edge detector), which changes no output (runs/bench_review_cases.rst).
- Placed setup misses by 39.0 ps (5.5% of the period) in first multiplier stages, a little over the 5% aimed at
  for the RTL; the repair after the clock tree and at global routing closes it (runs/route_mac7.rst).
- The router's own extraction reads some nets faster than sign-off's, so the threshold recovery times the wires
  that OpenROAD extracts (runs/hold_mac7.rst).

## Targets and results

Unless the last column says otherwise, figures come from the whole sign-off run signoff_mac7_03 (`make signoff`
from a clean checkout of commit efbcd1f, layout route_mac7_06) and its project checks. runs/runs.csv lists every
run, with a record of each deciding one beside it.

| target | limit | result | source |
|---|---|---|---|
| clk_core setup, every mode and corner | 0 ps; goal of release 1.1: 15 ps | +20.4 ps (func, SS) | signoff_mac7_03 |
| hold, every mode and corner | 0 ps | +4.6 ps (func, FF) | signoff_mac7_03 |
| standard-cell area | goal of release 1.1: 14,800 um2 | 14,540.4 um2 | signoff_mac7_03 |
| power on the workload at TT | goal of release 1.1: 88.5 mW | 88.20 mW | signoff_mac7_03 |
| placed setup WNS at SS | about 5% of the period (36 ps) | -39.0 ps (5.5%) | route_mac7_06, placed stage |
| clk_core insertion delay at SS | 380 ps | 295.3 to 335.3 ps | `make clock-check` |
| clk_core skew at SS | 60 ps | 40.0 ps | `make clock-check` |
| port-register skew at SS, clk_core | 35.7 ps | 14.3 ps | sign-off clocks |
| sustained throughput | 125 points/kcycle | 125 | bench run workload |
| idle over full-load standard-cell power, TT | 15% | 8.50% (3.850 of 45.269 mW) | `make idle-power`, whole windows |
| flops behind clock gates | 92% | 94.85% | `make gated-share` |
| SLVT share of cells | 35% | 5.21% | `make slvt-share` |
| slice-planned registers from their sites | 2 um | 0.000 um (9,181 registers) | `make slice-check` |
| static IR drop per rail | 2.5% | 1.93% VDD, 1.63% VSS | sign-off ir |
| die area | 88,534 um2 | 88,533.6 um2 | sign-off goals |
| utilization at the floorplan | 63% at freeze | 63.06% | route_mac7_06 |
| router DRC violations | 0 | 0 | route_mac7_06 |
| kit DRC, LVS, routing, grid, placement | pass | pass | signoff_mac7_03 |
| equivalence, RTL comparison, gate simulation | pass | pass | signoff_mac7_03 |
| lines and branches covered | 90% | 100%, 99.47% | signoff_mac7_03 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | signoff_mac7_03 |
| scan flush, reset from X | pass | pass (16 chains) | `make scan-shift reset-x` |
| cells, synthesized / placed and routed | about 85,000 (estimate) | 80,604 / 90,448 | synth_mac7_04; signoff_mac7_03 |

## Running it

The test command, which continuous integration runs:

    make ci

It runs every step below that needs no sign-off layout, and ends with a line `N passed, M failed`. Single steps:

| command | what it does |
|---|---|
| `make model-test` | the reference model's unit tests and the solved-pose check |
| `make cases` | regenerates tests/cases from the model and fails on any difference |
| `make unit-system unit-datapath` | unit tests of the RTL units at 7, 14 and 28 cells, in the simulator |
| `make bench-sim` | the top-level testbench, all runs, in the simulator |
| `make bench` | the top-level testbench, all runs, in Verilator, as sign-off builds it |
| `make reset-x` | four-state simulation from X: no control output unknown after reset |
| `make signoff-bench` | sign-off's lock, design, bench, mutants and coverage checks |
| `make synth counts` | synthesis at 714 ps and cell counts by unit |
| `make eqcheck` | equivalence of the synthesized netlist with the RTL |
| `make place` | floorplan, power grid, scan, slice plan and placement |
| `make signoff-early` | sign-off's constraint and tap checks on the placed layout |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make final gds route-check eqcheck-routed` | clock tree, routing, ECO, threshold recovery and GDS, router violations and slack against the pending list, equivalence of the routed netlist with the synthesized one |
| `make scan-shift gated-share slvt-share` | scan flush, clock-gated flop share and SLVT share on the layout's netlist |
| `make clock-check slice-check idle-power` | clock insertion and skew, slice sites, and idle against full-load power on the routed layout |
| `make hold-padding` | the hold cells of the routed layout by path class, with setup at SS and hold at FF |
| `make views` | hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) in build/views, each read back |
| `make picture` | the layout picture above |
| `make signoff` | everything from a clean checkout, then the whole sign-off (recorded in runs/signoff.csv) and the project's own checks; `SIGNOFF_JOBS` sets sign-off's parallel jobs (4) |

Stages are redone when the content of their inputs changes, and one make command rebuilds every result from the
committed files. Build products go to build/, which may be a link to a folder elsewhere.

## Required tools

- `signoff`, the machine's sign-off command, is the project's sign-off. Only `SIGNOFF PASS` counts as signed off.
- Synthesis, the router, the simulator and equivalence are the tools named in tools/README.rst, which also gives
  their versions and the step each one runs. Everything that calls them lives in tools/.
- OpenROAD and OpenSTA (pictures, views, checks and the extraction of the threshold recovery), Verilator, Yosys,
  KLayout, ImageMagick, a C compiler, Python 3 with pytest and NumPy, and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| tb/ | the self-checking top-level testbench, a second ring node, and the models of the SRAM and the clock gate |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated cases, unit tests, reset, netlist and power checks |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | floorplan, power grid, scan, slice plan, placement, clock tree, routing, ECO, threshold recovery and view scripts |
| scripts/ | the project's own layout checks, the hold padding table and the views' read-back steps |
| tools/ | tool calls, synthesis script and tool notes |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, arithmetic, design review, integration notes, power report and release notes |
| runs/ | table of runs and a record of each run that decided something |
