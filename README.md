# Montargis-ICP

Montargis-ICP is the ICP accumulator of the handheld 3-D scanner processor. It takes a source frame of points and a
target frame of pixels as two 128-bit streams, and accumulates the 6 x 6 normal equations of one iteration of
symmetric point-to-plane and color ICP, with their right-hand side, the weighted squared residual and two inlier
counts, which the SoC reads over a 32-bit register ring. It is hardened flat in ASAP7 as one level,
`montargis_icp`, for 1.40 GHz at the SS corner, with seven multiply-accumulate cells (`MAC_CELLS` = 7) and twelve
2048 x 39 SRAMs as its band buffer.

![Routed layout of run signoff_mac7_04, spare islands boxed in white](flow/layout.png)

## Status

This is **release 1.2** (doc/release.rst). The block is **signed off**: `make signoff`, run from a clean checkout of
commit 912d3d3, rebuilt synthesis, the layout, the GDS and the views, and gave `SIGNOFF PASS montargis_icp: 28
passed` with the three goals met: setup slack +17.2 ps (at least 15 ps), 14,618.2 um2 of standard cells with the
spares (at most 14,800 um2) and 88.28 mW on the workload (at most 88.5 mW). Every project check passed on the same
layout but the idle power check, which failed on its own count of parasitics (it took the spare cells' open outputs
for unextracted nets); after the fix in commit 83e7f23 it passed on the same layout and build, at 9.15% (run
signoff_mac7_04, record in runs/signoff_mac7_04.rst, figures in runs/signoff.csv). On the same build, `signoff run
signoff/montargis_icp.toml --release` gave `SIGNOFF PASS montargis_icp: 29 passed`, with the release bars, the
record check (21 of 21 figures within 2% of runs/signoff.csv) and nothing open (run release_mac7_03). Commits after
912d3d3 change checks that read the layout, run records, documents and the layout picture, none of which changes
what `make signoff` builds.

Release 1.2 adds to the layout of release 1.1 50 islands of spare cells for fixes in metal alone (1,020 cells, 20 of
them flops, every register within 55 um of an island and of a spare flop; `make spares` lists and checks them) and
28,884 decap cells near the clock cells, the accumulator array and the SRAM pins. Its ECO repairs on the extraction
that matches sign-off's, in rounds (runs/spares_mac7.rst). Release 1.1 (commit 27bd424, run signoff_mac7_03) signed
off the same RTL at +20.4 ps of setup, 14,540.4 um2 and 88.20 mW, and release 1.0 (commit 8561b06) at +4.9 ps,
15,002.1 um2 and 89.50 mW.

The size is `MAC_CELLS` = 7, the size nearest the plan's estimate of about 85,000 placed cells: 80,604 synthesized
cells (synth_mac7_04), and 90,151 placed logic cells and 1,020 spare cells without fill, decap and taps. At that
size the sustained rate is 125 points per kcycle. The outline was frozen with the RTL at this size: a core of
359.208 x 239.220 um inside a die of 363.528 x 243.540 um (88,533.6 um2), which 63% utilization gave at the
floorplan. Later RTL changes name a report, a review finding or a failing test in their commit messages.

Known limits, each written up in doc/release.rst and runs/:

- The clock trunk runs on M6 and M7 at double spacing but single width, because ASAP7 allows only fixed wire widths
  there.
- The SRAM has only a typical timing view and no layout in the kit. Paths through it at SS and FF, its power and the
  IR drop near it are estimates, and the GDS holds it as a black box.
- Sign-off's DRC deck samples 185 of the die's 925 windows.
- One mutant survives (the reset term of the START edge detector), which changes no output (runs/bench_review_cases.rst).
- Placed setup misses by 39.0 ps (5.5% of the period) in first multiplier stages, a little over the 5% aimed at
  for the RTL; the repair after the clock tree and at global routing closes it (runs/route_mac7.rst).
- The power goal is met with 0.22 mW to spare; the ungated spare flops and the tree that reaches them cost part of
  it, and raise idle power from 8.50% to 9.15% of full load.
- The spare flops are not on the scan chains, and the library has no mux cell for the spare mix.
- Decap has no Liberty view, so its leakage is in no power figure, and no check judges the dynamic drop.

## Targets and results

Unless the last column says otherwise, figures come from the whole sign-off run signoff_mac7_04 (`make signoff`
from a clean checkout of commit 912d3d3) and its project checks. runs/runs.csv lists every run, with a record of
each deciding one beside it.

| target | limit | result | source |
|---|---|---|---|
| clk_core setup, every mode and corner | 0 ps; goal: 15 ps | +17.2 ps (func, SS) | signoff_mac7_04 |
| hold, every mode and corner | 0 ps | +5.0 ps (func, FF) | signoff_mac7_04 |
| standard-cell area, spares included | goal: 14,800 um2 | 14,618.2 um2 | signoff_mac7_04 |
| power on the workload at TT | goal: 88.5 mW | 88.28 mW | signoff_mac7_04 |
| placed setup WNS at SS | about 5% of the period (36 ps) | -39.0 ps (5.5%) | spares_mac7_05, placed stage |
| clk_core insertion delay at SS | 380 ps | 306.1 to 339.9 ps | `make clock-check` |
| clk_core skew at SS | 60 ps | 33.8 ps | `make clock-check` |
| port-register skew at SS, clk_core | 35.7 ps | 10.4 ps | sign-off clocks |
| sustained throughput | 125 points/kcycle | 125 | bench run workload |
| idle over full-load standard-cell power, TT | 15% | 9.15% (4.098 of 44.806 mW) | `make idle-power`, rerun after the fix |
| flops behind clock gates | 92% | 94.74% | `make gated-share` |
| SLVT share of cells | 35% | 5.21% | `make slvt-share` |
| slice-planned registers from their sites | 2 um | 0.000 um (9,181 registers) | `make slice-check` |
| register to nearest spare island, and spare flop | 55 um | 43.8 um, 49.9 um | `make spares` |
| static IR drop per rail | 2.5% | 1.87% VDD, 1.58% VSS | sign-off ir |
| die area | 88,534 um2 | 88,533.6 um2 | sign-off goals |
| utilization at the floorplan | 63% at freeze | 63.06% | floorplan stage |
| router DRC violations | 0 | 0 | signoff_mac7_04 |
| kit DRC, LVS, routing, grid, placement | pass | pass | signoff_mac7_04 |
| equivalence, RTL comparison, gate simulation | pass | pass | signoff_mac7_04 |
| lines and branches covered | 90% | 100%, 99.47% | signoff_mac7_04 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | signoff_mac7_04 |
| scan flush, reset from X | pass | pass (16 chains) | `make scan-shift reset-x` |
| cells: synthesized / placed logic / spare | about 85,000 (estimate) | 80,604 / 90,151 / 1,020 | synth_mac7_04; signoff_mac7_04 |
| decap cells | none set | 28,884 (4,532.9 um2) | signoff_mac7_04 |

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
| `make final gds route-check eqcheck-routed` | spare islands, clock tree, routing, decap, ECO, threshold recovery and GDS, router violations and slack against the pending list, equivalence of the routed netlist with the synthesized one |
| `make spares` | the spare islands of the routed layout, each spare held to its placement, ties, open outputs and reach |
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
- OpenROAD and OpenSTA (pictures, views, checks and the extraction of the ECO and the threshold recovery), Verilator, Yosys,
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
| flow/ | floorplan, power grid, scan, slice plan, placement, spare islands, clock tree, decap, routing, ECO, threshold recovery and view scripts |
| scripts/ | the project's own layout checks, the hold padding table and the views' read-back steps |
| tools/ | tool calls, synthesis script and tool notes |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, arithmetic, design review, integration notes, power report and release notes |
| runs/ | table of runs and a record of each run that decided something |
