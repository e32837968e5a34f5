Synthesis at 7 and 28 cells
===========================

The same commit (ff928fc) was synthesized at ``MAC_CELLS`` = 7 and 28 to see which size comes nearest the planned
85,000 placed cells. Placement adds buffers, typically 10 to 25% of the synthesized cells.

=============  ================  ========  ===========  =============  ======================
MAC_CELLS      standard cells    flops     SLVT share   estimate WNS   placed, +10 to 25%
=============  ================  ========  ===========  =============  ======================
7              112,553           24,293    1.3%         +6 ps          124,000 to 141,000
14             148,599           32,683    1.2%         -55 ps         163,000 to 186,000
28             226,043           48,225    1.3%         -68 ps         249,000 to 283,000
=============  ================  ========  ===========  =============  ======================

Every size is above the plan. The MAC cells grow with the parameter (45,185 cells at 7, 63,980 at 14, 103,796 at
28), and so does the Jacobian (23,641, 32,074 and 51,101). The other units share their operators over P phases,
so they grow too, from 41,700 cells at 7 to 51,700 at 14 and 68,100 at 28.
``MAC_CELLS`` = 7 comes nearest 85,000 placed cells, at about 1.5 times the plan. At 14 the netlist is past the
110,000 synthesized cells that sign-off fits on this machine in one level, so the size at 14 has to come down in
the RTL (the MAC cell and the Jacobian hold two thirds of the cells) before the outline is frozen, or the
parameter goes to 7.

Not checked
-----------

No size was placed, and the 7 and 28 netlists were not proved equivalent.
