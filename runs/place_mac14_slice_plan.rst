Slice plan against placed timing
================================

Runs place_mac14_02 to place_mac14_05 changed only the slice plan, and the chain numbering in the last, on the
netlist of the first placement. The plan fixes the 16,198 registers of ``u_jacobian`` and ``u_accumulator`` in the
south strip before global placement: 14 MAC cell columns of 13.9 um across the east half, the row distribution and
the Jacobian west of them.

Runs
----

The first plan (place_mac14_01, -5.2 ps) gave each register name a lane, but sized the Jacobian from its bit count
and let its lanes run west of the core, and let MAC cell lanes spill into the band of the next bit.

place_mac14_02 gave each bit a band of rows in proportion to its registers and packed the registers of a bit from
the west edge of their block. Slack fell to -25.1 ps, and the global route estimate showed the Jacobian block
crowded::

    violation type: Horizontal congestion
        srcs: ... net:u_jacobian.h_unit\[0\].u_product._01565_ ...
        comment: capacity:18 usage:26 congestion:8
    [INFO GRT-9010] 19159 gcell edges exceed the adjusted capacity by 21309 tracks; all have free tracks.

place_mac14_03 spread the registers of each bit evenly over their band to relieve it, and slack fell to -78.7 ps
(TNS -14.7 ns), with the misses spread over the MAC multipliers and the Jacobian's partial-product registers.

Diagnosis
---------

In both runs bit i of a register sat at a different x than bit i + 1, because the registers present at a bit were
counted afresh for each bit. A register's bits then zigzagged across its block, and the compression logic between
two stages, which reads neighbouring bits of several registers, was stretched over the whole block.

Fix
---

Each register now keeps one lane over all its bits, the widest registers first, so that the registers present at
bit i are always the first lanes. Bit i goes into band i, and a band is as tall as the rows needed by the registers
that reach bit i, with the spare rows shared out in proportion. Every register is then a column of its block, as
in a hand-drawn bit-sliced datapath.

==================  ============  ============  ============  ============
run                 02            03            04            05
==================  ============  ============  ============  ============
placement of bits   packed        spread        lanes         lanes
setup WNS (ps)      -25.1         -78.7         -30.4         +1.1
setup TNS (ps)      -174.9        -14,736.6     -160.4        0.0
edges over 75%      19,159        not measured  1,643         1,832
placed cells        164,164       167,296       162,673       162,564
==================  ============  ============  ============  ============

place_mac14_05 differs from place_mac14_04 only in the chain numbering (the clk_ring chain moved to index 15),
which changes the scan nets and so the placement. The 31 ps between the two is the placement noise at this netlist,
which is as large as the whole margin of the MAC cells. No edge exceeded its real capacity in any estimate. The
worst paths of place_mac14_05 are logic-bound MAC multiplier stages (``y_0`` to ``xy_sum_1``, 1.1 ps), with the
Jacobian at +13 ps.

Not checked
-----------

The 2 um rule on the planned sites can only be judged after routing, and no routing was run. Run 03's congestion
was not estimated.
