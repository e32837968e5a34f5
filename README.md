# Montargis-ICP

Montargis-ICP is the ICP accumulator of the handheld 3-D scanner processor. It takes a source frame of points and a
target frame of pixels as two 128-bit streams, and accumulates the 6 x 6 normal equations of one iteration of
symmetric point-to-plane and color ICP, with their right-hand side, the weighted squared residual and two inlier
counts, which the SoC reads over a 32-bit register ring. It is hardened flat in ASAP7 as one level,
`montargis_icp`, for 1.40 GHz at the SS corner, with twelve 2048 x 39 SRAMs as its band buffer.

![Placed layout](flow/placed.png)

## Status

The RTL is frozen at commit 245ddec, with `MAC_CELLS` = 14. The outline is frozen with it: a core of
374.868 x 250.020 um (93,724.5 um2) inside a die of 379.188 x 254.340 um (96,443.7 um2), which 63% utilization gave
at the floorplan. Later RTL changes need a reason from a report, a review finding or a failing test.

The block is **not signed off**. The last whole sign-off run (route_mac14_05, layout of commit 245ddec, record in
runs/route_mac14_05.rst) failed only on items that signoff/pending lists. Two items stay open:

- DRC rule M6.W.2: 321 markers where the power grid's M5-to-M8 via stacks leave M6 pads 0.8 um tall. Narrower M8
  straps would end them, with a new IR-drop figure.
- No sign-off run is recorded in runs/signoff.csv yet.

The current layout (route_mac14_06, constraints of commit 98861c0 and its timing ECO) passed sign-off's slack,
electrical, structure, crossings and exceptions checks in a partial run. DRC, LVS and the rest have not been run
on it.

The cell count is 1.5 times the plan's estimate of 85,000. At 7 cells it would be about 95,000, but then the
sustained rate would be 125 points per kcycle against the required 250 (runs/synth_sizing_02.rst).

Known limits of this state, each written up in runs/:

- The clock trunk runs on M6 and M7 at double spacing but not double width, because ASAP7 allows only fixed wire
  widths there (runs/route_mac14_clock_rule.rst).
- The SRAM clock pins stay on their bank gates, which the tree builder balances with the flops (about 320 ps
  against 297 to 336 ps).
- Two mutants survive: a reset term of the START edge detector and one line of the source skid buffer. The bars are
  met, but neither has a test that catches it yet.
- The idle and full-load power figures come from 1 us windows in the middle of each window of the workload run.

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv and the records beside it).

| target | limit | result | run |
|---|---|---|---|
| clk_core setup at SS, func | 0 ps | +46.1 ps (sign-off); +26.0 ps on the current layout | route_mac14_05; route_mac14_06 (partial) |
| hold, every mode and corner | 0 ps | +9.2 ps | route_mac14_06 (partial sign-off) |
| placed setup WNS at SS | -36 ps | -32.6 ps | route_mac14_05 (placed stage) |
| clk_core insertion delay at SS | 380 ps | 297.4 to 335.5 ps | route_mac14_05, `make clock-check` |
| clk_core skew at SS | 60 ps | 38.1 ps | route_mac14_05, `make clock-check` |
| sustained throughput | 250 points/kcycle | 250 | bench run workload |
| idle over full-load standard-cell power, TT | 15% | 5.82% (5.36 of 92.09 mW) | route_mac14_05, `make idle-power` |
| flops behind clock gates | 92% | 95.54% | route_mac14_05, `make gated-share` |
| SLVT share of cells | 35% | 21.92% | route_mac14_05, `make slvt-share` |
| slice-planned registers from their sites | 2 um | 0.000 um (12,200 registers) | route_mac14_05, `make slice-check` |
| utilization at the floorplan | 63% | 63.00% | route_mac14_05 |
| static IR drop per rail | 2.5% | passed | route_mac14_05 (sign-off ir) |
| router DRC violations | 0 | 0 | route_mac14_06 |
| kit DRC | no rule beyond a stock block's | 321 markers of M6.W.2 | route_mac14_05 (sign-off drc) |
| LVS, routing, antenna, grid, equivalence, gate simulation | pass | pass | route_mac14_05 (sign-off) |
| lines and branches covered | 90% | 99.82%, 99.47% | sign-off coverage on commit 98861c0 |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off mutants on commit 98861c0 |
| cells, synthesized / placed and routed | about 85,000 (estimate) | 110,386 / 131,727 | synth_mac14_02; route_mac14_06 |

The picture shows the placed layout of an earlier netlist (commit 8665698, run place_mac14_06), with the same
floorplan.

## Running it

The test command, which continuous integration runs:

    make ci

It runs every step below and ends with a line `N passed, M failed`. Single steps:

| command | what it does |
|---|---|
| `make model-test` | the reference model's unit tests and the solved-pose check |
| `make cases` | regenerates tests/cases from the model and fails on any difference |
| `make unit-system unit-datapath` | unit tests of the RTL units |
| `make -f tb/bench.mk bench` | the top-level testbench, all runs, in Verilator |
| `make reset-x` | four-state simulation from X: no control output unknown after reset |
| `make signoff-bench` | sign-off's lock, design, bench, mutants and coverage checks |
| `make synth counts` | synthesis at 714 ps and cell counts by unit |
| `make eqcheck` | equivalence of the synthesized netlist with the RTL |
| `make place` | floorplan, power grid, scan, slice plan and placement |
| `make signoff-early` | sign-off's constraint and tap checks on the placed layout |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make scan-shift gated-share slvt-share` | scan flush, clock-gated flop share and SLVT share on the layout's netlist |
| `make final gds route-check eqcheck-routed` | clock tree, routing, ECO and GDS, router violations and slack against the pending list, equivalence of the routed netlist |
| `make clock-check slice-check idle-power` | clock insertion and skew, slice sites and idle power on the routed layout |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/views |
| `make signoff` | everything from a clean checkout, then the whole sign-off and the project's own checks |

Stages are redone when the content of their inputs changes. Build products go to build/, which may be a link to a
folder elsewhere.

## Required tools

- `signoff`, the machine's sign-off command, is the project's sign-off. Only `SIGNOFF PASS` counts as signed off.
- Synthesis, the router, the simulator and equivalence are the tools named in tools/README.rst, which also gives
  their versions and the step each one runs. Everything that calls them lives in tools/.
- OpenROAD (pictures and checks), Verilator, Yosys, KLayout, Python 3.11 with pytest and NumPy, and the ASAP7
  platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| tb/ | the self-checking top-level testbench and the models of the SRAM and the clock gate |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated cases, unit tests, reset and netlist checks |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | floorplan, power grid, scan, slice plan, placement and clock tree scripts |
| tools/ | tool calls, synthesis script and tool notes |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, arithmetic, design review and integration notes |
| runs/ | table of runs and a record of each run that decided something |
