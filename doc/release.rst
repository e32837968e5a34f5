Release 1.0
===========

Release 1.0 is the first hand-off of ``montargis_icp`` to chip integration: the block at 7 MAC cells, hardened flat
in ASAP7 for 1.40 GHz at SS, on the outline frozen with the RTL. It is built from commit 0960111, and every figure
below comes from the whole sign-off run signoff_mac7_01 on that commit, made by ``make signoff`` from a clean checkout, and
from the release run of ``signoff run signoff/montargis_icp.toml --release`` on the same build.

Verdict
-------

``make signoff`` from a clean checkout of 0960111 (run signoff_mac7_01, 106 minutes) ended with ``SIGNOFF PASS
montargis_icp: 28 passed``, and every project check passed on its layout. On the same build, ``signoff run
signoff/montargis_icp.toml --release`` (run release_mac7_01, 86 minutes) ended with ``SIGNOFF PASS montargis_icp: 29
passed``, the release bars applied and nothing open; its record check found all 21 recorded figures within 2% of
runs/signoff.csv. The pending list is empty.

Commits after 0960111 change only documents, run records and the routed equivalence step of continuous integration,
none of which ``make signoff`` reads to build or judge the layout.

Contents
--------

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
-------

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
------------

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
