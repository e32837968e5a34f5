Spare islands, decap and the ECO's extraction (release 1.2)
===========================================================

Release 1.2 adds spare-cell islands and decap to the layout of release 1.1, on the same RTL and synthesized netlist,
and moves the ECO's timing to the extraction that matches sign-off's. The runs below changed the flow from the
spare stage on and started from the placement of release 1.1 (route_mac7_06), which the flow rebuilds exactly at
eight threads. They ran on commit 27bd424 with the edits described here, not yet committed; the flow of the last
run was committed as 8092ad5. Figures are the flow's own, on OpenROAD's extraction of the routed layout, which gave
sign-off's arrivals in release 1.1. Cell areas include the 3,920 tap and end-cap cells (114.3 um2), which sign-off
leaves out.

Power is an estimate made outside the flow: OpenSTA at TT with the routed netlist, the extraction, and the activity
of signoff_mac7_03's workload annotated by pin name (268,000 of 400,000 pins; new cells take propagated activity).
The same method gave 53.146 mW for the release 1.1 layout, where sign-off gave 52.20 mW for the standard cells and
the SRAMs' Liberty, so only the difference against 53.146 mW is used, added to sign-off's 88.20 mW.

Spare budget and islands
------------------------

The reach (55 um) and the mix are derived in the specification. spares_mac7_01 gave every island a flop: 20 islands
for reach, 30 more by logic area, 1,050 cells and 118.1 um2. The islands moved the cells under them by at most 1.9 um
and left the placed setup at -39.0 ps, as before::

    spares: 20 islands reach every register
    spares: 30 islands more by logic area
    spares: 50 islands, 1050 cells, 118.1 um2
    Placement Analysis ... max displacement 1.9 u ... delta HPWL 0 %

The power estimate of spares_mac7_03 (below) was 0.35 mW over release 1.1, which would give 88.55 mW against the goal
of 88.5 mW. By group, the clock network took 0.20 mW more, the registers 0.09 mW and the logic 0.06 mW. The spare
flops are ungated and scattered, so each one brings tree buffers and wire with it. spares_mac7_04 and later keep a
flop only in the 20 reach islands, which still puts a spare flop within 55 um of every register: 1,020 cells and
109.3 um2 (0.75% of release 1.1's standard-cell area).

Decap
-----

In the last run, decap filled the gaps within 2 um of clock gates and tree buffers, the first 2 um of gaps beside
accumulator cells, and gaps within 10 um of SRAM signal pins, before routing and again after each ECO placement::

    decap: 11_eco_round2 clock         16892 cells,   2465.6 um2
    decap: 11_eco_round2 accumulator   11435 cells,   1940.9 um2
    decap: 11_eco_round2 sram            557 cells,    126.4 um2

That is 28,884 decap cells and 4,532.9 um2. The router's DRC stayed at 0 in every run.

The ECO's extraction and its margins
------------------------------------

The ECO now reads OpenROAD's extraction of the routed layout (with the platform's via resistances) where it read the
router's. Before any repair, that extraction found 46 to 97 slew misses where the router's had found 72, and hold
at -28.5 to -37.7 ps.

Only the nets that the ECO repairs are estimated until they are routed. To measure what routing them changes, the
ECO writes the slack of every end within 50 ps of its margin after the repair, and the next timing on the new
extraction compares them. In spares_mac7_02 (hold margin 10 ps)::

    routing the ECO took up to 1.4 ps of setup slack, at u_accumulator.g_weigher[0].sum_1[13]$_DFF_P_/D (26781 ends compared)
    routing the ECO took up to 17.1 ps of hold slack, at u_band_buffer.g_row_parity[0]...u_macro/wd_in[23] (26781 ends compared)

=========================  ======  ===============================  ====================  =====================
hold slack estimated (ps)  ends    largest loss (ps)                99th percentile (ps)  where the large losses are
=========================  ======  ===============================  ====================  =====================
0 to 12                    477     2.1                              1.2                   SRAM write data
12 to 15                   1,064   2.8                              0.6                   SRAM write data
15 to 20                   5,466   7.6                              0.5                   SRAM write data
20 to 30                   13,237  13.2                             0.5                   SRAM write data
30 to 50                   6,484   17.1                             0.5                   SRAM write data
=========================  ======  ===============================  ====================  =====================

The losses sit on SRAM write-data pins, whose nets run up the channels between the macros to pins as high as 60 um
above the rows, and the routes there are faster than the estimate. Elsewhere routing took at most 2.8 ps. The ECO
therefore pads register ends to 5 ps and SRAM pins to 10 ps, the SRAM part as 5 ps of extra hold uncertainty on
their clock pins during the repair.

spares_mac7_04 showed that one round is not enough. A hold delay cell placed below a macro drove an SRAM pin 67 um
up the channel, and the routed net broke the slew limit, which the recovery stage caught and stopped on::

    hold18663/Y                           320.00  367.71  -47.71 (VIOLATED)
    Error: recover.tcl, 233 vt_recovery: the ECO left limits broken

The routed hold also fell to +0.8 ps there, from +5.1 ps estimated. The ECO now works in rounds: each round repairs,
routes the repaired nets, writes the layout and times it on a new OpenROAD extraction, and the next round repairs
only what is still broken. In spares_mac7_05 the second round mended the slew miss and the hold, and the third found
nothing::

    eco: round 1, setup 24.3 ps, hold -28.5 ps, 97 slew and 0 capacitance misses, 25 bare inputs
    eco: repaired, setup 24.3 ps, hold 5.1 ps, the repaired nets estimated
    eco: round 2, setup 24.2 ps, hold 0.8 ps, 1 slew and 0 capacitance misses, 0 bare inputs
    eco: routing round 1 took up to 0.7 ps of setup slack, at u_accumulator.g_weigher[0].sum_1[30]$_DFF_P_/D (27006 ends compared)
    eco: routing round 1 took up to 28.6 ps of hold slack, at u_band_buffer...u_macro/wd_in[6] (27006 ends compared)
    eco: repaired, setup 24.2 ps, hold 5.1 ps, the repaired nets estimated
    eco: round 3, setup 24.2 ps, hold 5.1 ps, 0 slew and 0 capacitance misses, 0 bare inputs
    eco: nothing to repair

Setup lost at most 1.4 ps to routing, so the recovery now keeps 17 ps, the goal's 15 ps and 2 ps for sign-off's own
timing of the same extraction, which read 0.4 ps more than the flow in release 1.1.

Runs
----

=================  ==================================================  =========  ========  ===============  ==========
run                change                                              setup      hold      cell area (um2)  power est.
=================  ==================================================  =========  ========  ===============  ==========
route_mac7_06      release 1.1                                         +20.0 ps   +4.6 ps   14,654.8         53.146 mW
spares_mac7_01     50 islands with flops, ECO on OpenROAD's            +20.1 ps   -0.8 ps   14,735.1
                   extraction, hold margin 5 ps
spares_mac7_02     hold margin 10 ps                                   +20.1 ps   +7.9 ps   14,778.3
spares_mac7_03     5 ps, 10 ps at SRAM pins, recovery at 17 ps         +17.0 ps   +5.1 ps   14,738.8         53.493 mW
spares_mac7_04     flops in the 20 reach islands only, stopped by a    +24.2 ps   +0.8 ps   14,731.5
                   slew miss after the ECO (367.7 ps)
spares_mac7_05     ECO in rounds                                       +17.1 ps   +5.0 ps   14,732.5         53.344 mW
=================  ==================================================  =========  ========  ===============  ==========

spares_mac7_01 failed hold after routing (-0.8 ps at an SRAM write-data pin), which the recovery can't mend because
the cells on those paths are RVT already. spares_mac7_02 padded 1,930 nets and 43 um2 more to meet it. The estimate
for spares_mac7_05 is 0.20 mW over release 1.1, or about 88.40 mW, of which 0.17 mW is the clock network: the tree
that the builder made over the spare flops has 35 more leaf buffers (BUFx8) and 50 fewer BUFx12f, and its mean
arrival at SS is 336.3 ps against 324.9 ps.

The setup and hold of spares_mac7_04 are those before the recovery, which stopped. The whole sign-off of the flow of
spares_mac7_05 (runs/signoff_mac7_04.rst) read 88.28 mW, 0.12 mW under this estimate, with +17.2 ps of setup and
+5.0 ps of hold. Sign-off's DRC and LVS decks were not run on these working layouts.
