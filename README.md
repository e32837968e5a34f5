# Montargis-ICP

Montargis-ICP is the ICP accumulator of the handheld 3-D scanner processor. It takes a source frame of points and a
target frame of pixels as two 128-bit streams, and accumulates the 6 x 6 normal equations of one iteration of
symmetric point-to-plane and color ICP, with their right-hand side, the weighted squared residual and two inlier
counts, which the SoC reads over a 32-bit register ring. It is hardened flat in ASAP7 as one level,
`montargis_icp`, for 1.60 GHz at the SS corner, with seven multiply-accumulate cells (`MAC_CELLS` = 7) and twelve
2048 x 39 SRAMs as its band buffer.

![Routed layout of run signoff_1600_05, spare islands boxed in white](flow/layout.png)

## Status

The head of main is **release 2.1**, the 1.60 GHz speed grade (625 ps): release 2.0 with three faults of its RTL
repaired (doc/release.rst) and laid out again from the repaired RTL, in release 1.2's outline and pins. It is built
from commit 5014b4b with the sign-off configuration of commit caa6334.

From a clean checkout of 5014b4b, `make signoff SIGNOFF_JOBS=6` (run signoff_1600_05) passed every check but
sign-off's RTL comparison, which found three bits of the projection's pixel adder without a partner, and every
project check passed on its layout. Commit caa6334 lists those bits under `[[retimed]]` in the sign-off
configuration; the layout is unchanged. On the same build, `signoff run signoff/montargis_icp_1600.toml --release`
(run release_1600_02) gave `SIGNOFF PASS montargis_icp_1600: 30 passed`, the release bars applied, its record check
finding all 21 recorded figures within 2% of runs/signoff.csv. Release 2.1 is **signed off**, and nothing is open:
tb/pending holds no row. Later commits change only records and documents.

Release 2.0 (commit b65b4b0, built from 48948cb) and releases 1.3 (commit 88f7db0, built from fb29f41) and 1.2
(commit 566385c) build from their own commits (doc/release.rst), where their figures are, with runs/signoff.csv.
Release 1.3's metal ECO, its patches and its sign-off configuration (eco/, signoff/montargis_icp_status.toml) stay
in the tree outside the build and CI; they run at commit fb29f41.

The pipeline was planned again for 625 ps from the placed timing of the release 1.3 RTL (runs/trial_1600.rst): the
multiply-add trees are cut at 10 gate levels (13 at 714 ps), the projection, sampler, Jacobian, transform and the
accumulator's weight multiply take one more stage each where their trees needed it, bits that never change are kept
out of the stage registers, the window's bank selects are decoded a stage early, and the window registers are held
at the mouths of the macro channels. To meet the power goal, each MAC cell holds the adders of the entries that it
does not load at a zero addend, and the root buffer of each gated clock net is sized by its load
(runs/power_1600.rst). Synthesis gives 86,818 cells with 19,443 flops (release 1.3: 81,712 and 17,703). The outline
and pins are those of release 1.2: a core of 359.208 x 239.220 um inside a die of 363.528 x 243.540 um
(88,533.6 um2), now at 65.6% utilization.

Known limits, each written up in doc/ and runs/:

- The MAC cells keep a three-stage multiplier whose first stage places about 50 ps short and is closed by the repair
  after the clock tree; a fourth stage would take the area past its goal (doc/design_review.rst, R31).
- The SRAM has only a typical timing view and no layout in the kit. Paths through it at SS and FF, its power and the
  IR drop near it are estimates, and the GDS holds it as a black box.
- The clock trunk runs on M6 and M7 at double spacing but single width, because ASAP7 allows only fixed wire widths
  there.
- One mutant survives (the reset term of the START edge detector), which changes no output
  (runs/bench_review_cases.rst). Mutants of the MAC cells' entry isolation would change no output either, and none
  has been drawn (doc/design_review.rst, R37).
- The spare flops are not on the scan chains, and the library has no mux cell for the spare mix.
- Decap has no Liberty view, so its leakage is in no power figure, and no check judges the dynamic drop.
- Reading `STATUS` clears `REFUSED`, so a reply lost on the ring loses it (doc/interface.rst, Status).
- Sign-off's RTL comparison takes three high-half bits of the projection's pixel adder on its random runs, listed
  under `[[retimed]]`: synthesis keeps three flops of the tree level before them that the check's reading of the RTL
  lacks. `make eqcheck` proves the synthesized netlist equal to the RTL (runs/signoff_1600_05.rst).
- The twelve bench runs take 69 s together in sign-off, above the 40 s that its help advises for the gate-level and
  mutant runs; each run stays under the bench's 30 s.
- `INLIERS_GEO`, `INLIERS_PHO` and `REJECTS` are 32-bit counts and wrap after 2^32 points, a source frame of more
  than about 21 s at the rated clock.

## Targets and results

Release 2.1's figures come from run signoff_1600_05 (`make signoff` from a clean checkout of commit 5014b4b) and its
project checks, on the layout that release_1600_02 signed off; release 2.0's from signoff_1600_04. runs/runs.csv
lists every run, with a record of each deciding one beside it.

| target | limit | release 2.1 (1.60 GHz) | release 2.0 (1.60 GHz) | source |
|---|---|---|---|---|
| clk_core setup, every mode and corner | 0 ps; goal: 15 ps | +16.6 ps (func, SS) | +17.0 ps | sign-off slack |
| hold, every mode and corner | 0 ps | +5.1 ps | +5.2 ps | sign-off slack |
| standard-cell area, spares included | goal: 16,000 um2 | 15,645.8 um2 | 15,488.2 um2 | sign-off goals |
| power on the workload at TT | goal: 106 mW | 104.2 mW | 103.3 mW | sign-off power |
| static IR drop per rail | 2.5% | 2.02% VDD, 2.07% VSS | 2.01%, 1.84% | sign-off ir |
| clk_core insertion delay at SS | 380 ps | 297.8 to 336.0 ps | 287.2 to 326.7 ps (kit rules alone) | `make clock-check` |
| clk_core skew at SS | 60 ps | 38.1 ps | 39.5 ps (kit rules alone) | `make clock-check` |
| port-register skew at SS, clk_core | sign-off's limit | 15.2 ps | 16.8 ps | sign-off clocks |
| sustained throughput | 125 points/kcycle | 125 | 125 | bench run workload |
| idle over full-load standard-cell power, TT | 15% | 9.69% | 9.27% | `make idle-power` |
| flops behind clock gates | 92% | 94.47% | 94.43% | `make gated-share` |
| SLVT share of cells | 35% | 9.08% | 6.87% | `make slvt-share` |
| slice-planned registers from their sites | 2 um | 0.000 um | 0.000 um | `make slice-check` |
| register to nearest spare island, and spare flop on its clock | 48 um | 43.1 um, 43.1 um (clk_core), 41.7 um (clk_ring) | 43.1 um, 43.1 um, 41.5 um | `make spares` |
| pins, pin order, outline against release 1.2 | unchanged | unchanged | unchanged | sign-off frozen |
| die area | 88,533 to 88,534 um2 | 88,533.6 um2 | 88,533.6 um2 | sign-off goals |
| kit DRC, LVS, routing, grid, placement | pass | pass | pass | sign-off |
| equivalence, RTL comparison, gate simulation | pass | pass (RTL comparison with three bits on random runs) | pass | sign-off |
| lines and branches covered | 90% | 100%, 99.47% | 100%, 99.47% (one more exclusion) | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| scan flush, reset from X | pass | pass (16 chains) | pass | `make scan-shift reset-x` |
| cells: synthesized / placed | about 85,000 (estimate) | 86,818 / 96,659 | 86,513 / 97,184 | sign-off size |

The clock check times the tree on the extraction that matches sign-off's. Release 2.0's clock figures came from
the kit's extraction rules alone.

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
| `make synth counts` | synthesis at 625 ps and cell counts by unit |
| `make eqcheck` | equivalence of the synthesized netlist with the RTL |
| `make place` | floorplan, power grid, scan, slice plan and placement |
| `make signoff-early` | sign-off's constraint and tap checks on the placed layout |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make path-classes` | placed setup slack by register class, under `CLASS_LIMIT_PS` |
| `make vt-classes` | threshold flavours on the worst routed path of each register class, and by unit |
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
| tb/ | the self-checking top-level testbench, a second ring node, the models of the SRAM and the clock gate, and the list of open items |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated cases, unit tests, reset, netlist and power checks |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | floorplan, power grid, scan, slice plan, placement, spare islands, clock tree, decap, routing, ECO, threshold recovery and view scripts |
| scripts/ | the project's own layout checks, the hold padding table and the views' read-back steps |
| tools/ | tool calls, synthesis script and tool notes |
| signoff/ | sign-off configuration of the 1.60 GHz grade, the locked limits of both grades, and release 1.2's pins and outline |
| doc/ | specification, interface, arithmetic, design review, integration notes, power report and release notes |
| runs/ | table of runs and a record of each run that decided something |
