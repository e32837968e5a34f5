Power of the 1.60 GHz grade: probes power_1600_01 to 03
========================================================

The goal is 106 mW on the workload at TT, the mean over its full-load window. Run signoff_1600_02 could not judge
it, and probe ir_1600_01 read 107.1 mW on its layout under a scratch configuration (runs/signoff_1600_02.rst).
Each probe below is ``signoff run signoff/montargis_icp_1600.toml --only power`` with its own ``--out``, on a
layout rebuilt by the flow at 8 threads from the stage that the change touched. Each probe's one failed item is
the pending row for power that still stood in its worktree (taken out in commit 3945647); the power items
themselves passed.

The workload's name
-------------------

Sign-off appends ``+period_ns`` of the first clock in design.json (``clk_core``, 0.625 ns) to every bench run, and
names a run after its plusargs entry alone. The runs of the grade had carried ``+period_ns=0.625`` in their
entries as well, which only made the workload's name ``test=workload,period_ns=0.625`` where the locked power
window names ``test=workload``. The command lines of signoff_1600_02 show the period twice::

    .../bench/obj/bench +verilator+seed+1 +test=cases +list=edges,lead1,lead11,lead21,markers +period_ns=0.625 +period_ns=0.625

With the entries written without it (commit 3945647) the power check finds its run, under the locked
configuration, and every run still goes at 625 ps. Every probe below ran so.

Where the power went
--------------------

By instance, from power/instances.tsv of ir_1600_01 (107.1 mW; the SRAMs' 3.43 mW each are added apart):

=====================================  =========  ========  ===========================================
part                                   cells      mW        note
=====================================  =========  ========  ===========================================
MAC cells' logic (seven cells)         23,965     10.64     the largest single consumer
SRAM Liberty pins                      12         8.75      on top of 12 x 3.43 mW
clock leaf buffers                     1,183      7.49      BUFx8 mostly
gated-net root buffers                 199        1.89      BUFx24 each, one for every gated net
setup repair buffers                   7,373      4.87
flops                                  19,365     21.13     18.23 internal, 2.91 switching
=====================================  =========  ========  ===========================================

The flops were read against the workload's activity: the pipelines that carry a point every slot are clocked on
87% to 100% of cycles (the MAC cells' operand, carry-save and product registers on 99.9%, the Jacobian's late pool
on 87%), so their clock gates do what they can; idle stages are clocked on 12.5% (one slot in eight). A flop's
clock energy hardly depends on the clock's slew (SDFHx1, 0.51 fJ at 5 ps and 0.50 at 80 ps in TT), and LVT costs
about 7% more than RVT on the clock pin, so the flops give little back to threshold or slew changes.

Inside each MAC cell, four 64-bit entry adders read the same product, one entry is loaded in a cycle, and the
product changes every cycle: three of the four adders switch for nothing.

power_1600_01: small cells for the whole tree (no gain)
-------------------------------------------------------

BUFx4f offered to the leaves and the roots. The tree had 548 BUFx4f leaves and 112 BUFx4f roots, a leaf slew of
47.8 ps (39.6 before), and the repair after the tree started from -3,532 ps of total slack (-782 before)::

    figures: power_mw=107.16
    clock     int 4.846 -> 4.187   sw 5.510 -> 5.693   total 10.356 -> 9.880 (-0.476)
    flop      int 18.225 -> 18.407 sw 2.906 -> 3.155   total 21.131 -> 21.562 (+0.431)
    logic     total 20.735 -> 21.116 (+0.381)

The slower leaf edges delay every register's output, and the repair spent on faster cells what the tree saved.

power_1600_02: gated-net roots sized by load
--------------------------------------------

BUFx4f to BUFx24 offered for the roots, the leaves kept at BUFx8 and up. The roots became 110 BUFx4f, 73 BUFx8,
24 BUFx12f, 4 BUFx16f and 1 BUFx24; insertion 284.7 to 315.0 ps at the tree stage (305.1 to 328.7 before), skew
30.2 ps; setup 17.0 ps and hold 5.1 ps at the end of the flow::

    figures: power_mw=105.92
    clock     total 10.356 -> 9.615 (-0.741)
    flop      total 21.131 -> 21.292 (+0.161)
    logic     total 20.735 -> 20.634 (-0.101)
    rebuffer  total 4.871 -> 4.384 (-0.487)

This meets the goal by 0.08 mW, within what the repair's own scatter moves from one layout to the next (01 and 02
differ by 1.2 mW for one clock change), so it is not a margin.

power_1600_03: operand isolation of the entry adders
----------------------------------------------------

As 02, and in each MAC cell the addend reaches an entry's adder through AND gates driven by a registered copy of
that entry's select (four copies an entry, sixteen gates each, so the select arrives as early as the product). The
entry's register is loaded only when it is selected or cleared, so the function is unchanged; the unit tests at 7,
14 and 28 cells, the bench and the equivalence of the synthesized netlist with the RTL pass. Synthesis: 86,525
cells, 19,450 registers (+112 select copies). The flow ended at setup 17.0 ps and hold 5.2 ps; its global-route
repair was taken back for hold and left -56.3 ps there, which the ECO closed::

    FAIL  power        4 of 5 items passed, 772 s
            fail pending/*: nothing fails under the pending row montargis_icp_1600:power: remove the row
    figures: power_mw=103.29
    clock     total 9.615 -> 9.510 (-0.105)
    flop      total 21.292 -> 21.486 (+0.193)
    logic     int 8.896 -> 7.683   sw 11.738 -> 10.020   total 20.634 -> 17.703 (-2.931)
    rebuffer  total 4.384 -> 4.585 (+0.201)

Combinational power fell from 25.08 to 22.36 mW, and the block from 105.92 to 103.29 mW, 2.7 mW under the goal.
Both changes are in the design from commits caf1dad and b03a51c; the sign-off of the release reads the power of
its own layout.
