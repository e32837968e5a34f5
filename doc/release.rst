Releases
========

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
