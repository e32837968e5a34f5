Hold padding and power recovery at 7 MAC cells
==============================================

These runs took the layout of release 1.0 (route_mac7_04, signed off as signoff_mac7_01) to the goals of release
1.1: at least 15 ps of setup slack, at most 14,800 um2 of standard cells and at most 88.5 mW on the workload. Release
1.0 had +4.9 ps, 15,002.1 um2 and 89.50 mW. The synthesized netlist (synth_mac7_04), the floorplan and the placement
are the same in every run, so the runs differ from the clock tree on.

What the 1.0 layout held
------------------------

The routed netlist of 1.0 holds 6,324 hold cells (4,196 BUFx2 and 2,128 BUFx4, all RVT), inserted as 1,520 at the
clock tree, 4,311 on the global routes and 493 in the ECO. ``make hold-padding`` (scripts/hold_padding.tcl) walks
each chain of hold cells to its loads and times every load once at SS and once at FF, each corner in a session of
its own. On sign-off's netlist and parasitics of signoff_mac7_01 it gives::

    class       loads  cells  area um2  by kind                  setup SS min/median  hold SS min/median  hold FF min/median
    port          267    955      87.5  BUFx2 343 BUFx4 612              4.9 / 86.1        42.3 / 132.7         10.7 / 52.2
    register     3935   4865     398.3  BUFx2 3368 BUFx4 1497           24.5 / 479.4        43.2 / 84.0          16.7 / 29.8
    sram          404    504      37.3  BUFx2 485 BUFx4 19            244.5 / 329.1        85.7 / 137.7         12.0 / 37.5
    all          4606   6324     523.1

A port load is one whose worst hold path starts at an input port, and an SRAM load is a macro pin. Slack is in ps.
No padded end is closer than 10.7 ps to a hold miss at FF, and the median register end keeps 29.8 ps, about two hold
cells more than it needs. Hold at SS never binds. The port ends are padded furthest: the median keeps 52.2 ps at FF,
and sign-off's worst setup path is such a port path. From ``tgt_data[55]`` to the port register of the target
stream, nine hold cells (two before the skid multiplexer and seven after it) take 112 ps at FF, where 42.5 ps meet
hold::

    169.0   reference register's clock at FF, the mean arrival that the input budget counts from
    201.3   port register's clock at FF
    211.5   required: + 8.0 uncertainty + 2.2 hold time
    281.2   arrival: port, input buffer, 2 hold cells, AO32, 5 hold cells
     69.7   slack (MET), the same in the flow's timing and in sign-off's

Causes
------

Margins stacked on estimates. The clock tree stage padded hold to 10 ps on placement estimates, the global routes
to 10 ps on their own estimates, and the ECO to 5 ps on the extraction. Before routing, the estimates read hold
worse than the extraction, so each stage padded ends that routing would have closed. On the 1.0 layout the padded
register ends keep 16.7 to 29.8 ps (minimum to median) at FF, from a 10 ps target.

The tool's own default. The router's hold repair also keeps slack in hand at ends that already meet the margin,
unless it is told to pad only the failing ends (tools/README.rst). hold_mac7_01 shows it: with the margin at 0, the
global routes found 254 failing ends and padded 5,181 cells.

Buffers as hold cells. The flow barred every cell with ``xp`` in its name, so hold repair took BUFx2 and BUFx4, and
the kit's hold delay cells (``HB1xp67`` to ``HB4xp67``) were never offered. They are now allowed for hold repair
alone, and barred again before any other repair.

Input ports. The input budgets count from the mean clock arrival (doc/integration.rst), and the port registers of
the west edge sit 32 ps after that reference at FF, so an input path needs about 42 ps of delay at FF. The estimates
before routing read the clock tree's arrivals differently from the extraction, so the two earlier stages padded the
port paths twice over. With the earlier stages at no margin, the ECO pads them on the extraction.

The corner that the repair reads was not a cause: every stage repairs both corners in one session, and no padded end
has less hold at SS than at FF.

Runs
----

Each run changes the flow from the clock tree on and starts from the same placement. hold_mac7_01 to recover_mac7_04
ran on commit be1cd3c with the flow edits described here, not yet committed; their steps were committed in ef79e80,
a46f723 and 7c20433. Every run used eight threads. The flow's cell counts and areas include the 3,920 tap and
end-cap cells (114.3 um2), which sign-off's figures leave out. Figures are the flow's own, on
its extraction after the last stage. Power is an estimate at TT on the flow's extraction, with the activity of
signoff_mac7_01's workload annotated by name (new cells take propagated activity). That method gave 54.04 mW for the
1.0 layout, where sign-off gave 53.49 mW for the standard cells and the SRAMs' Liberty (sign-off adds 36 mW for the
SRAMs' stated 3 mW each).

hold_mac7_01 allowed the delay cells and set the margins to 0, 0 and 5 ps. The tool's default kept padding ends that
met hold: 6,706 hold cells, mostly HB1xp67, and the padded register ends kept 17.5 / 33.4 ps at FF.

hold_mac7_02 added ``-hold_missed_only`` and kept 20 ps of setup at global route: 708 hold cells. The setup repair
then used SLVT far more (10,589 LVT cells became SLVT against 1.0), which raised the power estimate by 1.6 mW.

hold_mac7_03 kept 15 ps of setup at global route and ran the router's power recovery after hold repair. The recovery
resized nothing (its table ends with 0 resized) and rebuilt 194 cones of logic, so it was taken out again.

recover_mac7_04 added the threshold recovery stage (flow/recover.tcl) on the routed design of hold_mac7_03. Every
logic cell with setup slack over the margin is swapped one flavour slower (SLVT to LVT, LVT to RVT) in rounds from
200 ps of slack down to 15 ps. Each round takes back the swaps on the worst path into any end that falls under the
margins, together with the loads of that path's nets and of its registers' clock nets, whose input capacitance
changes with the flavour. Clock cells keep their flavour. The flavours share their layout, so no wire changes.

route_mac7_05 (commit 7c20433) is the flow of recover_mac7_04 without the router's power recovery, and with 10 ps of
hold kept in the ECO and the recovery, because routing the ECO's repaired nets took 4.9 ps from the SRAM write data
in a first try at 5 ps (0.2 ps left, where sign-off reads up to 4.7 ps less than the flow).

signoff_mac7_02 was ``make signoff`` from a clean checkout of 7c20433, and rebuilt route_mac7_05. It was stopped after
the checks below had run, because two of them had failed and the rest could not change the verdict::

    FAIL  electrical   11 of 13 items passed, 1282 s
            fail slew/shift/SS: 21 pins over; worst hold19037/Y 0.444 ns (at most 0.32), hold19033/Y 0.4077 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 1284 s
    PASS  power        4 of 4 items passed, 1424 s

The slew misses (in both modes) were hold delay cells that the ECO had put in front of SRAM pins after its slew
repair. The flow's own report listed them, and no step failed on it. The ECO now mends slew after each round of hold
padding, keeping 10% of the limit in hand, and stops if a slew or load limit is still broken once the repaired nets
are routed.

Setup passed, but at +3.3 ps at SS, where the flow had read +20.0 ps. On the worst path (``d_data[338]`` to
``out_pix11[104]``) the router's timing with sign-off's parasitics gave sign-off's arrival to the tenth of a ps
(953.5 ps), and with its own extraction 32.5 ps less (921.0 ps). The router's extractor gives less capacitance on
these nets (9.6 against 12.0 fF at ``rebuffer9961/Y``) and less clock delay. OpenROAD's extractor, with the via
resistances of the platform's RC settings, gave sign-off's arrival too. The threshold recovery moves thousands of
paths to its margin, so it finds the nets where an extraction reads too fast. The recovery now times the wires that
OpenROAD extracts from the ECO's layout in this way (flow/extract.tcl), and reads the constraints after the
parasitics, as sign-off does. The power of this layout at sign-off was 52.216 mW for the standard cells and the SRAMs'
Liberty, 88.216 mW in all.

route_mac7_06 (commit efbcd1f) is the flow with both changes. On the recovery's extraction the ECO's layout reads
+27.1 ps of setup and +4.6 ps of hold before the recovery (the router's own extraction read +22.4 and +6.8 ps), and
the recovery keeps +20.0 ps and +4.6 ps.

=====================  ==========  ==========  ==========  ===============  =============  ===============
run                    hold cells  setup (ps)  hold (ps)   cell area (um2)  power (mW)     note
=====================  ==========  ==========  ==========  ===============  =============  ===============
route_mac7_04 (1.0)    6,324       +6.9        +9.3        15,116.4         54.04          margins 10/10/5
hold_mac7_01           6,706       +18.9       +4.7        14,980.4         53.83          delay cells
hold_mac7_02           708         +25.8       +4.4        14,730.9         55.59          failing ends only
hold_mac7_03           689         +21.8       +4.3        14,617.7         53.73          15 ps at global route
recover_mac7_04        689         +20.0       +4.3        14,617.7         52.78          threshold recovery
route_mac7_05          1,168       +20.0       +6.0        14,653.2         52.78          10 ps of hold in the ECO
route_mac7_06          1,172       +20.0       +4.6        14,654.8         52.77          recovery on OpenROAD's extraction
=====================  ==========  ==========  ==========  ===============  =============  ===============

Hold cells are the cells that hold repair named and the delay cells. The slack of route_mac7_06 is on the recovery's
extraction, and every other figure in the table on the router's.

Threshold recovery of route_mac7_06, on its own extraction::

    vt_recovery: 42124 cells may change flavour
    vt_recovery: round at 200 ps above the margin,  3131 swapped,     0 taken back, setup 27.1 ps, hold 4.6 ps
    vt_recovery: round at 100 ps above the margin,  4456 swapped,     1 taken back, setup 27.1 ps, hold 4.6 ps
    vt_recovery: round at  60 ps above the margin, 10348 swapped,     1 taken back, setup 27.1 ps, hold 4.6 ps
    vt_recovery: round at  40 ps above the margin,  7243 swapped,   141 taken back, setup 20.3 ps, hold 4.6 ps
    vt_recovery: round at  25 ps above the margin,  3385 swapped,  1021 taken back, setup 20.0 ps, hold 4.6 ps
    vt_recovery: round at 15 ps taken back whole, with setup 19.96 ps and hold 4.60 ps left
    vt_recovery: 28563 swaps

The last round left setup 0.04 ps under the margin after twenty passes of taking back, so it was taken back whole.
A first version failed twice before it took back enough: once because it took back only the cells on failing paths
(a swapped load changes its driver's delay), and once because a swapped register changes the load of its clock net
and with it the arrival at the other registers of that net.

After
-----

Hold cells inserted by each stage:

=====================  ==========  ============  ==========
run                    clock tree  global route  ECO
=====================  ==========  ============  ==========
route_mac7_04 (1.0)    1,520       4,311         493
hold_mac7_01           657         5,193         657
hold_mac7_02           239         323           109
route_mac7_06          239         325           576
=====================  ==========  ============  ==========

``make hold-padding`` on route_mac7_06, with its netlist and the recovery's extraction, which matches sign-off's::

    class       loads  cells  area um2  by kind                                               setup SS min/median   hold SS min/median   hold FF min/median
    port          225    302      24.7  BUFx2 6 BUFx4 3 HB1xp67 16 HB2xp67 82 HB3xp67 193 HB4xp67 2         21.4 / 148.4          27.1 / 68.6           6.6 / 21.3
    register      652    662      43.1  BUFx2 6 BUFx4 12 HB1xp67 435 HB2xp67 158 HB3xp67 46 HB4xp67 5         25.7 / 485.8          37.6 / 79.2          10.5 / 26.1
    sram          173    208      14.4  BUFx2 118 BUFx4 12 HB1xp67 78                               238.9 / 326.6         77.8 / 135.4           5.8 / 32.3
    all          1050   1172      82.2

The hold cells fell from 6,324 (523.1 um2) to 1,172 (82.2 um2). The port paths' worst setup at SS rose from 4.9 ps to
21.4 ps, and their median hold at FF fell from 52.2 ps to 21.3 ps. At the SRAM pins there are 118 BUFx2 and 78
HB1xp67, against 52 and 140 in route_mac7_05, from the ECO's slew repair. The worst setup is now on register paths, held at 20 ps by the recovery.

Sign-off
--------

``make signoff`` from a clean checkout of efbcd1f (run signoff_mac7_03, runs/signoff_mac7_03.rst) rebuilt
route_mac7_06 and gave ``SIGNOFF PASS montargis_icp: 28 passed``, with the three goals met:

==========================  ============  ============  ==================
figure                      release 1.0   release 1.1   goal
==========================  ============  ============  ==================
setup slack (func, SS)      +4.9 ps       +20.4 ps      at least 15 ps
standard-cell area          15,002.1 um2  14,540.4 um2  at most 14,800 um2
power on the workload (TT)  89.50 mW      88.20 mW      at most 88.5 mW
hold slack (func, FF)       +7.2 ps       +4.6 ps       at least 0 ps
==========================  ============  ============  ==================

The recovery's timing read +20.0 ps of setup and +4.6 ps of hold, and sign-off +20.4 ps and +4.6 ps. Of the 1.29 mW
saved, the power estimate puts about 0.2 mW on the hold cells and the rest on the threshold recovery.
