Scan order against hold padding
===============================

The first clock tree of the second netlist (cts_mac14_01, see the placement record of that netlist) needed 8,917
hold buffers, 6,578 of which drive a scan input directly. Each chain linked its flops in the order of a walk up
and down its strip, so a QN often fed the SI of a flop on another clock-gate branch. At the fast corner a branch
that arrives later than the launching one by more than the flop's clock-to-output and the short wire breaks hold,
and only padding mends it.

Fix
---

Within its strip, each chain now takes the flops of one clock branch (the net at their clock pins before the tree)
in one run along the walk, and the runs follow their mean place on the walk. Neighbours then share a branch of the
tree in all but one link for each branch.

cts_mac14_02 stitched this way before the final global placement, as the flow did until then. The longer links
between runs pulled the cells, and the placed slack fell to -109.6 ps. cts_mac14_03 stitches after the final
global placement, so that the scan wires pull nothing, and places the scan pins afterwards.

========================  ===============  ===============  ===============
figure                    cts_mac14_01     cts_mac14_02     cts_mac14_03
========================  ===============  ===============  ===============
chain order               walk             branch, early    branch, late
placed setup WNS (ps)     -46.0            -109.6           -64.8
setup WNS after tree      -69.9            -132.9           -70.2
hold buffers              8,917            932              1,205
worst hold after repair   +0.2 ps          n/a              +3.8 ps
cells after the tree      148,426          140,049          139,970
tree latency (ps)         336-367          345-372          334-363
tree skew (ps)            31.5             26.9             29.1
========================  ===============  ===============  ===============

The hold padding fell by 87% and the design by 8,500 cells, with the same setup slack after the tree. The placed
slack moves by about 20 ps between such runs without a change in the failing paths, which are the multiplier
stages of the placement record (the Jacobian's ``h_unit[1].u_product.level_rows[4]`` at -64.8 ps here). The
floorplan check passed on cts_mac14_03's placement: 16 chains of 1,783 or 1,784 clk_core flops and one of 496
clk_ring flops.

Not checked
-----------

Shift-mode timing and a scan shift simulation were not run on these chains.
