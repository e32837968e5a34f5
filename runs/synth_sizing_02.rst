Sizes after the area passes
===========================

The RTL of commit 245ddec was synthesized at all three sizes, at 714 ps and the SS corner, to choose
``MAC_CELLS``. Since synth_sizing_01 the MAC cell weighs each row entry once in the row distribution and does one
33 x 16 multiply, and the front-end units share their multipliers by dependency level and carry less context.

=============  ================  ========  ===========  ======================  =========================
MAC_CELLS      standard cells    flops     SLVT share   synthesis estimate      throughput (points/kcycle)
=============  ================  ========  ===========  ======================  =========================
7              80,545            17,528    1.2%         met by 1 ps             125
14             110,386           22,815    1.0%         met by 12 ps            250
28             168,322           34,407    1.0%         missed by 24 ps         500
=============  ================  ========  ===========  ======================  =========================

At 14 the layout grows to 130,643 placed cells after routing (route_mac14_05), so 7 would come nearer the planned
85,000 placed cells, at about 95,000. The locked goal of 250 points per kcycle, however, is met only at 14 and 28,
so ``MAC_CELLS`` stays at 14, the planned value. The size is 1.5 times the plan's estimate of 85,000 cells and
within the specification's ceiling of 170,000.

The synthesized size at 14 fell from 148,599 (synth_mac14_01) to 110,386, which is at the edge of what one
sign-off run fits on this machine (about 110,000 synthesized cells on ASAP7).

Not checked
-----------

The 7 and 28 netlists were neither placed nor proved equivalent. Synthesis figures move by about 2,000 cells
between runs of nearly the same RTL.
