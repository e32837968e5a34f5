Releases
========

Release 2.1
-----------

Release 2.1 is release 2.0 with three faults of its RTL repaired, laid out again from the repaired RTL with the
flow, constraints, outline and pins of release 2.0. It is built from commit 5014b4b and signed off with
signoff/montargis_icp_1600.toml as commit caa6334 has it, and ``make signoff`` at the head of main builds and signs
it off. The run records are in runs/signoff_1600_05.rst.

Verdict
~~~~~~~

``make signoff SIGNOFF_JOBS=6`` from a clean checkout of 5014b4b (run signoff_1600_05, 116 minutes) synthesized and
laid out the block, wrote and read back the views, and passed every check but sign-off's RTL comparison, which found
three bits of the projection's pixel adder without a partner: synthesis keeps three flops of the tree level before
them that the check's reading of the RTL lacks. Every project check passed on that layout. Commit caa6334 lists the
three bits under ``[[retimed]]``, and on the same build the RTL comparison then passed (run rtlcheck_1600_01).

On the same build, after caa6334, ``signoff run signoff/montargis_icp_1600.toml --release -j 6`` (run
release_1600_02, 87 minutes) ran the whole sign-off again and ended with ``SIGNOFF PASS montargis_icp_1600: 30
passed``, the release bars applied and nothing open; its record check found all 21 recorded figures within 2% of
runs/signoff.csv, which holds signoff_1600_05's figures.

The pending list (tb/pending) holds no row. Commits after caa6334 change only run records and documents.

What changed from 2.0
~~~~~~~~~~~~~~~~~~~~~

- The source row count holds at 0xFFFF instead of wrapping at 2^16, so the valid points of a source row past
  65,535 are rejected as the band rules ask.
- The target row count stops at H, so a target frame that ends in row 1023 or later reads ``FRAME_STATUS`` = 2
  (``LONG``) instead of 3; the count of writable rows stops at H as well.
- ``FRAME_STATUS`` is cleared at START alone and keeps its value through a core reset, as every result register
  does (:doc:`interface`, Status).
- The testbench gains case ``row_limit`` in the short-frame cases run, and the band-buffer unit test checks the
  frame's length flags up to row 1100 and ``FRAME_STATUS`` through a core reset.
- The route check of continuous integration counts only pending rows that name its own items, and the pending list
  no longer holds the locked ``*`` row. The clock check times the tree on the extraction that matches sign-off's.
  The coverage exclusion of the band buffer's row-count saturation is gone with the branch.

For integration only the timing views and the figures below change. The ports, the outline, the pins, the clocks
and the function at the ports for every input that release 2.0 handled are those of release 2.0.

Figures
~~~~~~~

The figures come from run signoff_1600_05 and the project checks of the same ``make signoff``.

========================================  =======================  ===================  ==================
figure                                    limit or goal            release 2.1          release 2.0
========================================  =======================  ===================  ==================
setup at SS, TT and FF, both modes        0 ps; goal 15 ps         +16.6 ps (func, SS)  +17.0 ps
hold at SS, TT and FF, both modes         0 ps                     +5.1 ps (func, FF)   +5.2 ps
standard-cell area, spares included       goal 16,000 um2          15,645.8 um2         15,488.2 um2
power on the workload at TT               goal 106 mW              104.2 mW             103.3 mW
static IR drop, VDD and VSS               2.5%                     2.02%, 2.07%         2.01%, 1.84%
clk_core insertion delay at SS            380 ps                   297.8 to 336.0 ps    287.2 to 326.7 ps
clk_core skew at SS                       60 ps                    38.1 ps              39.5 ps
idle over full-load standard-cell power   15%                      9.69%                9.27%
flops behind clock gates                  92%                      94.47%               94.43%
SLVT share of cells                       35%                      9.08%                6.87%
register to nearest island, spare flop    48 um                    43.1 um, 43.1 um     43.1 um, 43.1 um
ring register to a clk_ring spare flop    48 um                    41.7 um              41.5 um
slice-planned registers from their sites  2 um                     0.000 um             0.000 um
sustained throughput                      125 points per kcycle    125                  125
die area                                  88,533 to 88,534 um2     88,533.6 um2         88,533.6 um2
lines and branches covered                90%                      100%, 99.47%         100%, 99.47%
mutants caught                            26 of 30, 14 of 20       29 of 30, 20 of 20   29 of 30, 20 of 20
cells, synthesized and placed             about 85,000 (estimate)  86,818, 96,659       86,513, 97,184
========================================  =======================  ===================  ==================

The clock check of release 2.1 times the tree on the sign-off-matched extraction. Release 2.0's clock figures
came from the kit's extraction rules alone; on the matched extraction that layout gave 295.5 to 342.0 ps and
46.5 ps. Release 2.0's branch figure left out one more branch, the row-count saturation that the repair removed.
DRC, LVS, routing, the power grid, placement, equivalence, gate-level simulation, crossings and the frozen pins and
outline passed in signoff_1600_05.

Known limits
~~~~~~~~~~~~

Release 2.0's known limits below still hold, with the figures above. These apply as well:

- Sign-off's RTL comparison takes the three listed bits, and what they feed, on its random runs. ``make eqcheck``
  proves the synthesized netlist equal to the RTL, and sign-off's comparison of the final netlist with the
  synthesized one passed.
- The twelve bench runs take 69 s together in sign-off, above the 40 s that sign-off's help advises.
- The layout holds 55 spare islands with 27 spare flops (24 on ``clk_core``, 3 on ``clk_ring``), 1,127 cells.
- ``INLIERS_GEO``, ``INLIERS_PHO`` and ``REJECTS`` are 32-bit counts and wrap after 2^32 points.

Release 2.0
-----------

Release 2.0 is the 1.60 GHz speed grade of ``montargis_icp``: ``clk_core`` at 625 ps, the function of release 1.3,
and release 1.2's outline and pins, so that it drops into the place that the 1.40 GHz block leaves. It is a new
implementation from the RTL, signed off with signoff/montargis_icp_1600.toml, which includes the grade's locked
limits. It is built from commit 48948cb, where ``make signoff`` builds and signs it off.

Verdict
~~~~~~~

``make signoff SIGNOFF_JOBS=6`` from a clean checkout of 48948cb (run signoff_1600_04, 91 minutes) synthesized and
laid out the block, wrote and read back the views, and ended with ``SIGNOFF PASS montargis_icp_1600: 29 passed``,
its goals check meeting all six goals (setup margin, cell area, power, throughput and the die area's two bounds),
and ``signoff: every part passed`` for the project's checks on the same layout. On the same build,
``signoff run signoff/montargis_icp_1600.toml --release`` (run release_1600_01, 64 minutes) ended with ``SIGNOFF PASS montargis_icp_1600: 30 passed``, the release bars
applied and nothing open; its record check found all 21 recorded figures within 2% of runs/signoff.csv.
The pending list (tb/pending) holds only the locked row.

Commits after 48948cb up to b65b4b0 change only run records and documents.

How it got there
~~~~~~~~~~~~~~~~

- The first full pass (signoff_1600_01, commit c2f491a) failed the frozen pins: the flow placed the pins by edge
  constraints, and 323 of them moved. Commit 74c453c places every pin from release 1.2's pin-and-outline DEF.
- signoff_1600_02 (74c453c) passed every item but power, the static drop and the power goal, which found no
  workload: the bench entries carried ``+period_ns=0.625``, so the workload's run was not named ``test=workload``
  as the locked power window asks. Sign-off appends the first clock's period to every run itself, and commit
  3945647 takes the period out of the entries. Measured under a scratch configuration, that layout drew 107.1 mW.
- The power goal was met by two changes, each measured (runs/power_1600.rst): the root buffer of each gated clock
  net sized by its load (105.92 mW), and the three unselected entry adders of each MAC cell held at a zero addend
  (103.29 mW).
- signoff_1600_03 (b03a51c) failed routing on one M2 spacing that the ECO's router had left beside an SRAM. Commit
  48948cb routes such nets again and stops the ECO if a violation is left (runs/signoff_1600_03.rst).

What changed from 1.3
~~~~~~~~~~~~~~~~~~~~~

- ``clk_core`` at 625 ps with 18.75 ps of setup uncertainty; port delays, ring, scan and the 16 chains as before.
- The RTL carries release 1.3's ``STATUS`` change, and the testbench is release 1.3's patched testbench, with every
  run at 625 ps.
- The multiply-add trees are cut at 10 gate levels. The projection (24 to 30 cycles), sampler (18 to 19),
  Jacobian (25 to 26), transform (11 to 12) and the accumulator's weight multiply take one more stage where their
  trees needed it, bits that never change stay out of the stage registers, the window's bank selects are decoded a
  stage early, and the stream ports' ready is kept off the control logic (runs/trial_1600.rst).
- Each MAC cell feeds the product to an entry's adder through AND gates driven by registered copies of the entry's
  select, so only the selected entry's adder switches.
- The layout holds the window registers at the mouths of the macro channels, places the pins from release 1.2's
  layout, spreads the spare islands for a 48 um reach with ``clk_ring`` spare flops in the ring node, sizes the
  roots of the gated clock nets by their load, repairs the late ECO rounds by sizing alone, and routes again any net
  that the ECO's router leaves with a violation.

Figures
~~~~~~~

The figures come from run signoff_1600_04 and the project checks of the same ``make signoff``.

========================================  =======================  ===================  ==================
figure                                    limit or goal            release 2.0          release 1.3
========================================  =======================  ===================  ==================
setup at SS, TT and FF, both modes        0 ps; goal 15 ps         +17.0 ps (func, SS)  +17.2 ps
hold at SS, TT and FF, both modes         0 ps                     +5.2 ps (func, FF)   +5.0 ps
standard-cell area, spares included       goal 16,000 um2          15,488.2 um2         14,618.2 um2
power on the workload at TT               goal 106 mW              103.3 mW             88.28 mW
static IR drop, VDD and VSS               2.5%                     2.01%, 1.84%         1.87%, 1.58%
clk_core insertion delay at SS            380 ps                   287.2 to 326.7 ps    306.1 to 339.9 ps
clk_core skew at SS                       60 ps                    39.5 ps              33.8 ps
idle over full-load standard-cell power   15%                      9.27%                9.15%
flops behind clock gates                  92%                      94.43%               94.74%
SLVT share of cells                       35%                      6.87%                5.21%
register to nearest island, spare flop    48 um (1.3: 55 um)       43.1 um, 43.1 um     43.8 um, 49.9 um
ring register to a clk_ring spare flop    48 um                    41.5 um              none
slice-planned registers from their sites  2 um                     0.000 um             0.000 um
sustained throughput                      125 points per kcycle    125                  125
die area                                  88,533 to 88,534 um2     88,533.6 um2         88,533.6 um2
lines and branches covered                90%                      100%, 99.47%         100%, 99.47%
mutants caught                            26 of 30, 14 of 20       29 of 30, 20 of 20   29 of 30, 20 of 20
cells, synthesized and placed             about 85,000 (estimate)  86,513, 97,184       81,712, 91,171
========================================  =======================  ===================  ==================

Release 1.2's figures are release 1.3's in every row but the cell count (80,604 synthesized), because release 1.3
changed only metal on release 1.2's layout. Against release 1.3, the power rose by 15.0 mW (17%), less than the clock's 14% and the 5% allowed for the added
registers together. DRC, LVS, routing, the power grid, placement, equivalence, the RTL comparison, gate-level
simulation, crossings and the frozen pins and outline passed in the same run.

Known limits
~~~~~~~~~~~~

The known limits of release 1.2 below still hold, except that the setup margin, the power and the spare reach are
those above. These apply as well:

- The MAC cells keep a three-stage multiplier whose first stage places about 50 ps short, closed by the repair
  after the clock tree (:doc:`design_review`, R31).
- A mutant of the entry isolation (an AND gate removed, a select copy held at 1) changes no result and only costs
  power, so no bench can catch it. None was drawn in signoff_1600_03 or 04 (:doc:`design_review`, R37).
- The 112 entry-select copies are clocked on every cycle, which lowers the gated share to 94.43% and adds to the idle
  power.
- The islands for reach follow the placement, so the count of islands and spare flops moves with each layout
  (57 and 27 here, 58 and 29 in signoff_1600_02).

Release 1.3
-----------

Release 1.3 changes two bits of ``STATUS`` after tape-out, in metal alone, on the layout of release 1.2.
``REFUSED`` now holds until ``STATUS`` is read at this node, and the new bit 4, ``OVERFLOW``, tells from the same
read that an entry wrapped (the interface, Status). The RTL, constraints, flow and testbench of release 1.2 stay
as they are. The RTL and testbench changes are patches in eco/ that make applies to a copy, and the layout change is
a script on release 1.2's routed database that rewires 33 spare cells and routes the 82 changed nets on M1 to M3
with every other net held (runs/status_eco.rst). It is built from commit fb29f41 by ``make eco-signoff``, which
first rebuilds release 1.2's layout. Every figure below comes from run ecosignoff_mac7_05 of that command from a clean checkout,
and from the release run of ``signoff run signoff/montargis_icp_status.toml --release`` on the same build.

Verdict
~~~~~~~

``make eco-signoff SIGNOFF_JOBS=8`` from a clean checkout of fb29f41 (run ecosignoff_mac7_05) rebuilt release
1.2's layout, made the change, wrote and read back the views, and ended with ``SIGNOFF PASS montargis_icp_status:
29 passed``, its goals check meeting the locked goals and the change's own (no cell added, removed, moved or
resized, 82 nets rerouted), and ``eco-signoff: every part passed`` for the project's checks on the same layout.
On the same build, ``signoff run signoff/montargis_icp_status.toml --release`` (run ecorelease_mac7_01, 55 minutes)
ended with ``SIGNOFF PASS montargis_icp_status: 30 passed``, the release bars applied and nothing open; its record
check found all 21 recorded figures within 2% of runs/signoff.csv. The pending list is empty.

Commits after fb29f41 change only run records and documents.

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

- ``STATUS.REFUSED`` is set by a refused write and cleared only by a read of ``STATUS`` at this node, which returns
  the value from before, and by a ring reset. ``STATUS.OVERFLOW`` (bit 4) is ``RESULTS_VALID`` and any bit of the
  ``OVERFLOW`` register.
- 33 spare gates are connected: an OR of each multiply-accumulate cell's four overflow bits beside the cell, a join
  toward the ring node with two repeaters, and six gates for the read strobe, ``REFUSED`` and bit 4 near the ring
  node. No cell is added, removed, moved or resized, fill and decap included, and no spare flop is used.
- The masks of M1 to M3, V1 and V2 change. M4 and every layer above, with their vias, are those of release 1.2,
  which sign-off's frozen check holds.
- The testbench gains a run (``status``) over every order of refused and accepted writes, ``STATUS`` reads at this
  and another node, back-to-back packets and each reset, and checks ``OVERFLOW`` in every read. The reference model
  has no ``STATUS`` logic and is unchanged.
- Release 1.3 has its own sign-off configuration, signoff/montargis_icp_status.toml, with the same locked limits
  and a frozen table whose start is release 1.2's routed layout.

Figures
~~~~~~~

========================================  =======================  ===================  ==================
figure                                    limit or goal            release 1.3          release 1.2
========================================  =======================  ===================  ==================
setup at SS, TT and FF, both modes        0 ps; goal 15 ps         +17.2 ps (func, SS)  +17.2 ps
hold at SS, TT and FF, both modes         0 ps                     +5.0 ps (func, FF)   +5.0 ps
new paths, setup and hold (SS, FF)        0 ps                     +2,879 ps, +85.3 ps  none
slew, new nets and the nets they read     320 ps                   166.4 ps, 259.0 ps   none
cells added, removed, moved, resized      goal 0                   0                    none
nets rerouted                             goal 82                  82                   none
standard-cell area, spares included       goal 14,800 um2          14,618.2 um2         14,618.2 um2
power on the workload at TT               goal 88.5 mW             88.28 mW             88.28 mW
clk_core insertion delay at SS            380 ps                   306.1 to 339.9 ps    306.1 to 339.9 ps
clk_core skew at SS                       60 ps                    33.8 ps              33.8 ps
static IR drop, VDD and VSS               2.5%                     1.87%, 1.58%         1.87%, 1.58%
idle over full-load standard-cell power   15%                      9.15%                9.15%
flops behind clock gates                  92%                      94.74%               94.74%
SLVT share of cells                       35%                      5.21%                5.21%
slice-planned registers from their sites  2 um                     0.000 um             0.000 um
register to nearest island, spare flop    55 um                    43.8 um, 49.9 um     43.8 um, 49.9 um
spare gates in use                                                 33                   none
new wire                                                           1,216 um             none
sustained throughput                      125 points per kcycle    125                  125
die area                                  88,534 um2               88,533.6 um2         88,533.6 um2
lines and branches covered                90%                      100%, 99.47%         100%, 99.47%
mutants caught                            26 of 30, 14 of 20       29 of 30, 20 of 20   29 of 30, 20 of 20
cells, synthesized                        about 85,000 (estimate)  81,712               80,604
========================================  =======================  ===================  ==================

The synthesized count is that of the patched RTL, which is the change's reference for equivalence; the layout's
cells are release 1.2's. DRC, LVS, routing, the power grid, placement, equivalence, the RTL comparison and
gate-level simulation passed in the same run, and the scan flush and reset-from-X checks passed on its layout.

Known limits
~~~~~~~~~~~~

The known limits of release 1.2 below still hold. These apply as well:

- Sign-off's DRC deck checks 185 of the die's 925 windows of 10 um, and the run does not say which, so the windows
  that the change crosses may not all have been checked.
- The new paths from the overflow bits to ``ring_out_data[4]`` cross from ``clk_core`` to ``clk_ring``, bounded by
  one ``clk_ring`` period; hold does not apply to them.
- A reply to a ``STATUS`` read that is lost on the ring loses ``REFUSED`` with it, since the read clears it.

Building earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~

The head of main builds release 2.1, so each earlier release builds from its own commit. In a clean clone, with
build/ as empty as for any run::

    git checkout 48948cb
    make signoff SIGNOFF_JOBS=6        # release 2.0: its layout, views, sign-off and checks

    git checkout 566385c
    make signoff SIGNOFF_JOBS=8        # release 1.2: its layout, views, sign-off and checks

    git checkout 88f7db0
    make eco-signoff SIGNOFF_JOBS=8    # release 1.3: release 1.2's layout, the change, its views, sign-off and checks

Release 1.3's design, patches and ECO flow are those of fb29f41, and 88f7db0 adds only records and documents. Its
eco/ scripts and signoff/montargis_icp_status.toml are kept at the head of main outside the build and CI, and run at
fb29f41.
Sign-off's lock item compares the project with the locked files of the current release, and these now hold the
testbench of release 2.0, which is release 1.3's testbench with its STATUS patch applied. At 566385c and 88f7db0
``signoff lock`` therefore reports ``LOCK FAIL``, with tb/montargis_icp_tb.sv changed (by that patch) and
signoff/montargis_icp_1600.limits.toml missing. Their sign-off runs stand as recorded in runs/signoff.csv.

Release 1.2
-----------

Release 1.2 is the third hand-off of ``montargis_icp`` to chip integration, and the base for changes made in metal
alone. It has the RTL, the synthesized netlist, the constraints and the outline of release 1.1, and a layout that adds
50 islands of spare cells and decap near the cells that draw the most current. The ECO now repairs on the extraction
that matches sign-off's, in rounds. It is built from commit 912d3d3. Every figure below comes from the whole
sign-off run signoff_mac7_04 on that commit, made by ``make signoff`` from a clean checkout, and from the release run
of ``signoff run signoff/montargis_icp.toml --release`` on the same build.

Verdict
~~~~~~~

``make signoff SIGNOFF_JOBS=8`` from a clean checkout of 912d3d3 (run signoff_mac7_04, 67 minutes) ended with
``SIGNOFF PASS montargis_icp: 28 passed``, its goals check met all five goals, and every project check passed on its
layout except the idle power check, which failed on its own count of parasitics: it took the 920 open outputs of the
spare cells for nets without parasitics. Commit 83e7f23 fixes the count, and the check passed on the same layout and
build (9.15% idle over full load). ``make spares`` passed on that layout, with the check of 912d3d3 and with the
flop reach that commit 5bcdb2f adds. On the same build, ``signoff run signoff/montargis_icp.toml --release`` (run
release_mac7_03, 49 minutes) ended with ``SIGNOFF PASS montargis_icp: 29 passed``, the release bars applied and
nothing open; its record check found all 21 recorded figures within 2% of runs/signoff.csv. The pending list is empty.

Commits after 912d3d3 change the spare check, the idle power check, run records, documents and the layout picture.
None of them changes what ``make signoff`` builds.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

- Spare cells: 50 islands (20 with a flop), 1,020 cells and 109.3 um2, placed after detailed placement and before the
  clock tree, with every register within 55 um of an island and of a spare flop (flow/spares.tcl). Inputs are tied
  through the islands' tie cells, outputs are open, and the spares are fixed and ``dont_touch``. The spare flops are
  clocked through the ``clk_core`` tree and are not on the scan chains. ``make spares`` checks them on the routed
  layout.
- Decap: 28,884 cells (4,532.9 um2) near clock gates and tree buffers, the accumulator array and the SRAM pins,
  placed before detailed routing and again after each ECO placement (flow/decap.tcl).
- The ECO times the routed wires that OpenROAD extracts, which match sign-off's, and works in rounds that route and
  extract again. It pads register ends to 5 ps of hold and SRAM pins to 10 ps, the losses that routing a round's
  repairs was measured to take (runs/spares_mac7.rst).
- The threshold recovery keeps 17 ps of setup, where it kept 20 ps.

The specification derives the spare mix, budget and reach, and gives the decap rule and the margins. The synthesized
netlist and its proof against the RTL are those of release 1.1, and the routed netlist with the spares is proved
equal to the synthesized one.

Figures
~~~~~~~

========================================  =======================  ===================  ==================
figure                                    limit or goal            release 1.2          release 1.1
========================================  =======================  ===================  ==================
setup at SS, TT and FF, both modes        0 ps; goal 15 ps         +17.2 ps (func, SS)  +20.4 ps
hold at SS, TT and FF, both modes         0 ps                     +5.0 ps (func, FF)   +4.6 ps
standard-cell area, spares included       goal 14,800 um2          14,618.2 um2         14,540.4 um2
power on the workload at TT               goal 88.5 mW             88.28 mW             88.20 mW
clk_core insertion delay at SS            380 ps                   306.1 to 339.9 ps    295.3 to 335.3 ps
clk_core skew at SS                       60 ps                    33.8 ps              40.0 ps
static IR drop, VDD and VSS               2.5%                     1.87%, 1.58%         1.93%, 1.63%
idle over full-load standard-cell power   15%                      9.15%                8.50%
flops behind clock gates                  92%                      94.74%               94.85%
SLVT share of cells                       35%                      5.21%                5.21%
slice-planned registers from their sites  2 um                     0.000 um             0.000 um
register to nearest island, spare flop    55 um                    43.8 um, 49.9 um     no spares
sustained throughput                      125 points per kcycle    125                  125
die area                                  88,534 um2               88,533.6 um2         88,533.6 um2
lines and branches covered                90%                      100%, 99.47%         100%, 99.47%
mutants caught                            26 of 30, 14 of 20       29 of 30, 20 of 20   29 of 30, 20 of 20
cells, synthesized                        about 85,000 (estimate)  80,604               80,604
placed logic cells                                                 90,151               90,448
spare cells                                                        1,020                none
decap cells                                                        28,884               none
========================================  =======================  ===================  ==================

DRC, LVS, routing, the power grid, placement, equivalence, the RTL comparison and gate-level simulation passed in
the same run, and the project's scan flush and reset-from-X checks passed on its layout.

Known limits
~~~~~~~~~~~~

The known limits of release 1.1 below still hold, except that the ECO now repairs on the extraction that matches
sign-off's. These apply as well:

- The power goal is met with 0.22 mW to spare. The 20 spare flops and the tree that reaches them cost about 0.1 to
  0.2 mW, and the clock network of this build takes 0.17 mW more than that of release 1.1 (runs/spares_mac7.rst).
- The spare flops are not on the scan chains, so a fix that uses one leaves it unscanned.
- The spare mix has no mux cell, since the library has none; a 2-to-1 select is an AO22 with a spare inverter.
- Decap has no Liberty view, so its leakage is in no power figure, and no check judges the dynamic drop that it
  serves.
- The idle power check of the whole sign-off run failed on its own count and was run again after the fix, on the same
  layout. A later whole ``make signoff`` from a clean checkout of 566385c, the fix included, ended with
  ``SIGNOFF PASS montargis_icp: 28 passed`` and ``signoff: every part passed``, with the figures above.

Building release 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1 (commit 27bd424, design and flow of efbcd1f) stays buildable from its own commit, and its lock check
still passes, since the locked limits have not changed since. In a clean clone of this repository, with build/ as
empty as for any run::

    git checkout 27bd424
    make signoff SIGNOFF_JOBS=8

Release 1.1
-----------

Release 1.1 is the second hand-off of ``montargis_icp`` to chip integration. It has the RTL, the constraints, the
floorplan and the outline of release 1.0, and a layout flow that pads hold only where routing leaves it short and
gives spare setup slack back as power. It is built from commit efbcd1f, and every figure below comes from the whole
sign-off run signoff_mac7_03 on that commit, made by ``make signoff`` from a clean checkout, and from the release run
of ``signoff run signoff/montargis_icp.toml --release`` on the same build.

Verdict
~~~~~~~

``make signoff SIGNOFF_JOBS=8`` from a clean checkout of efbcd1f (run signoff_mac7_03, 77 minutes) ended with
``SIGNOFF PASS montargis_icp: 28 passed``, its goals check met all five goals, and every project check passed on its
layout (runs/signoff_mac7_03.rst). On the same build, ``signoff run signoff/montargis_icp.toml --release`` (run
release_mac7_02, 54 minutes) ended with ``SIGNOFF PASS montargis_icp: 29 passed``, the release bars applied and nothing
open; its record check found all 21 recorded figures within 2% of runs/signoff.csv. The pending list is empty.

Commits after efbcd1f change only run records, documents and the layout picture, none of which ``make signoff``
reads to build or judge the layout.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

- Hold is padded before routing only at ends that miss it, to no margin, and the ECO pads every end to 10 ps on the
  extracted wires, then mends slew. Hold repair uses the kit's hold delay cells. The hold cells fell from 6,324 to
  1,172 (runs/hold_mac7.rst).
- Setup is kept at 15 ps on the global routes and at 20 ps after routing, so that sign-off keeps 15 ps.
- A threshold recovery stage after the ECO swaps cells with spare setup slack one flavour slower on the routed
  design, without moving a wire (28,563 swaps), timed on an extraction that matches sign-off's.
- The unit tests and the testbench also run in the team's simulator (tools/README.rst).

Contents are those of release 1.0 below, and the layout scripts add the threshold recovery (flow/recover.tcl, with
its extraction in flow/extract.tcl).

Figures
~~~~~~~

========================================  =======================  ===================  ==================
figure                                    limit or goal            release 1.1          release 1.0
========================================  =======================  ===================  ==================
setup at SS, TT and FF, both modes        0 ps; goal 15 ps         +20.4 ps (func, SS)  +4.9 ps
hold at SS, TT and FF, both modes         0 ps                     +4.6 ps (func, FF)   +7.2 ps
standard-cell area                        goal 14,800 um2          14,540.4 um2         15,002.1 um2
power on the workload at TT               goal 88.5 mW             88.20 mW             89.50 mW
clk_core insertion delay at SS            380 ps                   295.3 to 335.3 ps    296.6 to 335.5 ps
clk_core skew at SS                       60 ps                    40.0 ps              38.9 ps
static IR drop, VDD and VSS               2.5%                     1.93%, 1.63%         2.03%, 1.67%
idle over full-load standard-cell power   15%                      8.50%                8.60%
flops behind clock gates                  92%                      94.85%               94.85%
SLVT share of cells                       35%                      5.21%                12.03%
slice-planned registers from their sites  2 um                     0.000 um             0.000 um
sustained throughput                      125 points per kcycle    125                  125
die area                                  88,534 um2               88,533.6 um2         88,533.6 um2
lines and branches covered                90%                      100%, 99.47%         100%, 99.47%
mutants caught                            26 of 30, 14 of 20       29 of 30, 20 of 20   29 of 30, 20 of 20
hold cells                                                         1,172                6,324
cells, synthesized and routed             about 85,000 (estimate)  80,604 and 90,448    80,604 and 95,597
========================================  =======================  ===================  ==================

DRC, LVS, routing, the power grid, placement, equivalence, the RTL comparison and gate-level simulation passed in
the same run, and the project's scan flush and reset-from-X checks passed on its layout.

Known limits
~~~~~~~~~~~~

The known limits of release 1.0 below still hold, except the setup slack of +4.9 ps, which is now +20.4 ps. Two more
apply:

- The threshold recovery times the wires that OpenROAD extracts, with the platform's via resistances, because the
  router's own extraction read one recovered path 32.5 ps faster than sign-off's. The ECO still repairs on the
  router's extraction, with margins for the gap (runs/hold_mac7.rst).
- The power goal is met with 0.30 mW to spare, and 36 mW of the 88.20 mW is the SRAMs' assumed 3 mW each.

Building release 1.0
~~~~~~~~~~~~~~~~~~~~

Release 1.0 (commit 8561b06, design and flow of 0960111) stays buildable from its own commit. In a clean clone of
this repository, with build/ as empty as for any run::

    git checkout 8561b06
    make signoff

Its limits file carries the limits of its day, without the three goals of release 1.1, so sign-off's lock check on
that checkout fails on ``signoff/montargis_icp.limits.toml`` once the locked limits carry those goals. Everything
else is judged as it was for release 1.0.

Release 1.0
-----------

Release 1.0 was the first hand-off of ``montargis_icp`` to chip integration: the block at 7 MAC cells, hardened flat
in ASAP7 for 1.40 GHz at SS, on the outline frozen with the RTL. It is built from commit 0960111, and every figure
below comes from the whole sign-off run signoff_mac7_01 on that commit, made by ``make signoff`` from a clean checkout, and
from the release run of ``signoff run signoff/montargis_icp.toml --release`` on the same build.

Verdict
~~~~~~~

``make signoff`` from a clean checkout of 0960111 (run signoff_mac7_01, 106 minutes) ended with ``SIGNOFF PASS
montargis_icp: 28 passed``, and every project check passed on its layout. On the same build, ``signoff run
signoff/montargis_icp.toml --release`` (run release_mac7_01, 86 minutes) ended with ``SIGNOFF PASS montargis_icp: 29
passed``, the release bars applied and nothing open; its record check found all 21 recorded figures within 2% of
runs/signoff.csv. The pending list is empty.

Commits after 0960111 change only documents, run records and the routed equivalence step of continuous integration,
none of which ``make signoff`` reads to build or judge the layout.

Contents
~~~~~~~~

=======================  ===================================================================================
item                     where
=======================  ===================================================================================
RTL                      rtl/, one module per file, ``MAC_CELLS`` = 7
testbench and model      tb/, model/, tests/
constraints              constraints/func.sdc and constraints/shift.sdc
layout scripts           flow/ (floorplan, power grid, scan, slice plan, placement, clock tree, routing, ECO)
sign-off configuration   signoff/
documents                doc/ (specification, interface, arithmetic, design review, integration notes, power)
runs                     runs/runs.csv and a record of each deciding run
hand-off views           ``make gds views``: GDS, LEF, Liberty at SS, TT and FF, routed netlists with and
                         without physical cells, SPEF, SDC of both modes, each read back by a scripted step
=======================  ===================================================================================

Figures
~~~~~~~

===========================================  =================================  ================================
figure                                       limit                              result
===========================================  =================================  ================================
setup at SS, TT and FF, both modes           0 ps                               +4.9 ps (func, SS)
hold at SS, TT and FF, both modes            0 ps                               +7.2 ps (func, FF)
clk_core insertion delay at SS               380 ps                             296.6 to 335.5 ps
clk_core skew at SS                          60 ps                              38.9 ps
static IR drop, VDD and VSS                  2.5%                               2.03%, 1.67%
idle over full-load standard-cell power      15%                                8.60% (3.998 of 46.495 mW, TT)
flops behind clock gates                     92%                                94.85%
SLVT share of cells                          35%                                12.03%
slice-planned registers from their sites     2 um                               0.000 um, 9,181 registers
sustained throughput                         125 points per kcycle              125
die area                                     88,534 um2                         88,533.6 um2
lines and branches covered                   90%                                100%, 99.47%
mutants caught                               26 of 30, 14 of 20 in control      29 of 30, 20 of 20
cells, synthesized and routed                about 85,000 (estimate)            80,604 and 95,597
===========================================  =================================  ================================

DRC, LVS, routing, the power grid, placement, equivalence, the RTL comparison and gate-level simulation passed in
the same run, and the project's scan flush and reset-from-X checks passed on its layout. The views built and read
back as runs/views_readback.rst describes.

Known limits
~~~~~~~~~~~~

- The SRAM macro has only a typical timing view and no layout in the kit. Paths into and out of it at SS and FF,
  its power (3 mW assumed) and the IR drop near it are estimates, and the GDS holds it as a black box of its LEF
  size.
- Sign-off's DRC deck ran on 185 of the die's 925 windows, and did not judge 86,530 markers in 12 rules that stock
  blocks break too.
- The clock trunk has double spacing at single width, because M6 and M7 allow only fixed widths in ASAP7.
- The mutant that drops the reset term of the START edge detector survives. It changes no output: it only copies
  the configuration once more in a cycle in which the core is held in reset (runs/bench_review_cases.rst).
- A core reset shorter than the 40 ns minimum, which the core sees and the ring misses, could swallow an accepted
  START and leave ``BUSY`` set. This was found by reading the RTL and was not simulated; the interface allows a
  shorter pulse to be missed.
- The bench follows the RTL's size through its ``+mac_cells`` option, which must match the size that the RTL was
  built at.
- Placed setup misses by 39.0 ps (5.5% of the period) in first multiplier stages, a little over the 5% aimed at for
  the RTL. Repair after the clock tree and at global routing closes it, and the signed-off setup slack is +4.9 ps.
- Power comes from a zero-delay gate-level run, so glitch power is not counted.
- The equivalence of the routed netlist with the RTL is proved in two steps, routed against synthesized and
  synthesized against the RTL, because the search from the routed netlist to the RTL found no answer at this size.
