# Montargis-ICP

Montargis-ICP is the ICP accumulator of the handheld 3-D scanner processor. It takes a source frame of points and a
target frame of pixels as two 128-bit streams, and accumulates the 6 x 6 normal equations of one iteration of
symmetric point-to-plane and color ICP, with their right-hand side, the weighted squared residual and two inlier
counts, which the SoC reads over a 32-bit register ring. It is hardened flat in ASAP7 as one level,
`montargis_icp`, for 1.40 GHz at the SS corner, with seven multiply-accumulate cells (`MAC_CELLS` = 7) and twelve
2048 x 39 SRAMs as its band buffer.

![Routed layout of run signoff_mac7_04, spare islands boxed in white](flow/layout.png)

## Status

This is **release 1.3** (doc/release.rst), a change made in metal alone on the layout of release 1.2:
`STATUS.REFUSED` now holds until `STATUS` is read, and the new bit `STATUS.OVERFLOW` says that an entry wrapped
(doc/interface.rst, Status). The RTL, constraints, flow and testbench of release 1.2 stay as they are; the change is
a set of patches in eco/ that make applies to a copy, and a script on release 1.2's routed database that rewires 33
spare cells and routes the 82 changed nets on M1 to M3 while every other net is held (runs/status_eco.rst).

Release 1.3 is **signed off**: `make eco-signoff` from a clean checkout of commit fb29f41 rebuilt release 1.2's
layout, made the change, wrote and read back the views, and gave `SIGNOFF PASS montargis_icp_status: 29 passed`
with every locked goal and the change's own goals met (no cell added, removed, moved or resized; 82 nets rerouted;
M4 to M9 and their vias unchanged), and every project check passed on the same layout (run ecosignoff_mac7_05,
runs/status_eco.rst, figures in runs/signoff.csv). On the same build, `signoff run signoff/montargis_icp_status.toml --release` gave `SIGNOFF PASS
montargis_icp_status: 30 passed`, with the release bars, the record check (21 of 21 figures within 2% of
runs/signoff.csv) and nothing open (run ecorelease_mac7_01, 55 minutes). runs/status_eco.png shows the change.

Release 1.2 (commit 566385c, design and flow of 912d3d3) is signed off: `make signoff` from a clean checkout gave
`SIGNOFF PASS montargis_icp: 28 passed` and passed every project check (run signoff_mac7_04 and a later whole run of
566385c), and its release run `SIGNOFF PASS montargis_icp: 29 passed` (release_mac7_03). It added to release 1.1 50
islands of spare cells (1,020 cells, every register within 55 um of an island and of a spare flop) and 28,884 decap
cells. Release 1.1 (commit 27bd424) signed off the same RTL at +20.4 ps of setup, 14,540.4 um2 and 88.20 mW, and
release 1.0 (commit 8561b06) at +4.9 ps, 15,002.1 um2 and 89.50 mW. `make signoff` still builds release 1.2,
whose layout ecosignoff_mac7_05 rebuilt identically, and `make eco-signoff` builds release 1.3 on top of it. A whole
`make signoff` of release 1.2 was last run at 566385c; the later commits leave its sources, flow and checks as they
were, apart from an optional input of the spare check (`make spares` passed on the rebuilt layout).

The size is `MAC_CELLS` = 7, the size nearest the plan's estimate of about 85,000 placed cells: 80,604 synthesized
cells for release 1.2's RTL (synth_mac7_04), and 90,151 placed logic cells and 1,020 spare cells without fill,
decap and taps. At that size the sustained rate is 125 points per kcycle. The outline was frozen with the RTL at
this size: a core of 359.208 x 239.220 um inside a die of 363.528 x 243.540 um (88,533.6 um2), which 63%
utilization gave at the floorplan. Later RTL changes name a report, a review finding or a failing test in their
commit messages.

Known limits, each written up in doc/release.rst and runs/:

- The clock trunk runs on M6 and M7 at double spacing but single width, because ASAP7 allows only fixed wire widths
  there.
- The SRAM has only a typical timing view and no layout in the kit. Paths through it at SS and FF, its power and the
  IR drop near it are estimates, and the GDS holds it as a black box.
- Sign-off's DRC deck samples 185 of the die's 925 windows, and the windows that release 1.3's change crosses may
  not all be among them.
- One mutant of release 1.2's RTL survives (the reset term of the START edge detector), which changes no output
  (runs/bench_review_cases.rst).
- Placed setup misses by 39.0 ps (5.5% of the period) in first multiplier stages, a little over the 5% aimed at
  for the RTL; the repair after the clock tree and at global routing closes it (runs/route_mac7.rst).
- The power goal is met with little to spare; the ungated spare flops and the tree that reaches them cost part of
  it.
- The spare flops are not on the scan chains, and the library has no mux cell for the spare mix.
- Decap has no Liberty view, so its leakage is in no power figure, and no check judges the dynamic drop.
- Reading `STATUS` clears `REFUSED`, so a reply lost on the ring loses it (doc/interface.rst, Status).

## Targets and results

Release 1.3's figures come from run ecosignoff_mac7_05 (`make eco-signoff` from a clean checkout of commit fb29f41) and its
project checks; release 1.2's from signoff_mac7_04. runs/runs.csv lists every run, with a record of each deciding
one beside it.

| target | limit | release 1.3 | release 1.2 | source |
|---|---|---|---|---|
| clk_core setup, every mode and corner | 0 ps; goal: 15 ps | +17.2 ps (func, SS) | +17.2 ps | sign-off slack |
| hold, every mode and corner | 0 ps | +5.0 ps (func, FF) | +5.0 ps | sign-off slack |
| new paths of the change, setup and hold at SS and FF | 0 ps | +2,879 ps and +85.3 ps | none | `make eco-timing` |
| slew of the new nets and of the nets they read, SS | 320 ps | 166.4 ps, 259.0 ps | none | `make eco-timing` |
| cells added, removed, moved, resized | goal: 0 | 0, 0, 0, 0 | none | sign-off frozen |
| nets rerouted | goal: 82, the change's nets | 82 | none | sign-off frozen |
| layers M4 to M9 and V3 to V8 | unchanged from release 1.2 | unchanged | none | sign-off frozen |
| standard-cell area, spares included | goal: 14,800 um2 | 14,618.2 um2 | 14,618.2 um2 | sign-off goals |
| power on the workload at TT | goal: 88.5 mW | 88.28 mW | 88.28 mW | sign-off power |
| clk_core insertion delay at SS | 380 ps | 306.1 to 339.9 ps | 306.1 to 339.9 ps | `make eco-clock-check` |
| clk_core skew at SS | 60 ps | 33.8 ps | 33.8 ps | `make eco-clock-check` |
| port-register skew at SS, clk_core | 35.7 ps | 10.7 ps | 10.4 ps | sign-off clocks |
| sustained throughput | 125 points/kcycle | 125 | 125 | bench run workload |
| idle over full-load standard-cell power, TT | 15% | 9.15% | 9.15% | `make idle-power` on the layout |
| flops behind clock gates | 92% | 94.74% | 94.74% | `make gated-share` |
| SLVT share of cells | 35% | 5.21% | 5.21% | `make slvt-share` |
| slice-planned registers from their sites | 2 um | 0.000 um | 0.000 um | `make eco-slice-check` |
| register to nearest spare island, and spare flop | 55 um | 43.8 um, 49.9 um | 43.8 um, 49.9 um | `make eco-spares` |
| spare gates in use and free | none set | 33 in use, 987 free | 1,020 free | `make eco-spares` |
| static IR drop per rail | 2.5% | 1.87% VDD, 1.58% VSS | 1.87%, 1.58% | sign-off ir |
| die area | 88,534 um2 | 88,533.6 um2 | 88,533.6 um2 | sign-off goals |
| router DRC violations | 0 | 0 | 0 | routing session; sign-off routing |
| kit DRC, LVS, routing, grid, placement | pass | pass | pass | sign-off |
| equivalence with the synthesized RTL, RTL comparison, gate simulation | pass | pass (patched RTL) | pass | sign-off |
| lines and branches covered | 90% | 100%, 99.47% | 100%, 99.47% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| scan flush, reset from X | pass | pass (16 chains) | pass | `make scan-shift reset-x` |
| cells: synthesized / placed logic / spare | about 85,000 (estimate) | 81,712 (patched RTL) / 90,151 / 1,020 | 80,604 / 90,151 / 1,020 | sign-off size |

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
| `make eco-bench` | release 1.3: the patches applied to a copy, and sign-off's design and bench checks on the patched testbench and RTL |
| `make eco-layout eco-timing eco-spares` | release 1.3: the change on release 1.2's routed layout, the timing and slew of every new net and of the nets it reads, and the spares in use listed apart |
| `make eco-views eco-picture` | release 1.3: its hand-off views in build/eco/views, each read back, and the picture of the change in runs/ |
| `make eco-signoff` | release 1.3 from a clean checkout: release 1.2's layout, the change, the views, sign-off with signoff/montargis_icp_status.toml and the project's checks |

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
| eco/ | release 1.3: the patches to the RTL and testbench, and the scripts of the change on the routed layout |
| signoff/ | sign-off configurations of releases 1.2 and 1.3, locked limits and the pending list |
| doc/ | specification, interface, arithmetic, design review, integration notes, power report and release notes |
| runs/ | table of runs and a record of each run that decided something |
