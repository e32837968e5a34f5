Sign-off run signoff_1600_04: release 2.0 signed off
====================================================

``make signoff SIGNOFF_JOBS=6`` from a clean checkout of commit 48948cb, cloned into the project's usual folder so
that the lock item compares the locked files, with build/ an empty folder. It synthesized, laid out, wrote and read
back the views, ran the whole sign-off of the grade in both modes at SS, TT and FF, and the project's checks on the
same layout, in 91 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 187 s
    PASS  slack        36 of 36 items passed, 673 s
    PASS  power        4 of 4 items passed, 1908 s
    PASS  routing      6 of 6 items passed, 2263 s
    PASS  ir           2 of 2 items passed, 2919 s
    PASS  gatesim      24 of 24 items passed, 3756 s
    PASS  drc          3 of 3 items passed, 4098 s
    PASS  mutants      2 of 2 items passed, 4155 s
            note: survivor 9 (all): rtl/icp_control.sv:65: u_control.rst stuck at 0 in '!rst', in the logic of u_control.start_event
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS montargis_icp_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    ...
    signoff: every part passed

The goals, as sign-off read them::

    bench_points_per_kcycle   125 (at least 125)
    die_area_um2              88534 (at least 88533, at most 88534)
    setup_slack_ns            0.016968 (at least 0.015)
    cell_area_um2             15488 (at most 16000)
    power_mw                  103.3 (at most 106)

The static drop::

    drop/VDD: 2.0084 % (at most 2.5), 14.1 mV at rebuffer14548 (173.286, 4.59)
    drop/VSS: 1.8371 % (at most 2.5), 12.9 mV at clkbuf_0_u_jacobian_late_unit_0__u_product__0685_ (119.394, 37.8)

Figures against release 1.3 (ecosignoff_mac7_05, 714 ps):

========================================  ===================  ===================
figure                                    signoff_1600_04      release 1.3
========================================  ===================  ===================
setup, func SS                            +17.0 ps             +17.2 ps
hold, func FF                             +5.2 ps              +5.0 ps
standard-cell area                        15,488.2 um2         14,618.2 um2
power on the workload at TT               103.3 mW             88.28 mW
static drop, VDD and VSS                  2.01%, 1.84%         1.87%, 1.58%
port-register skew, clk_core SS           16.8 ps              10.7 ps
cells synthesized, flops                  86,513, 19,450       81,712, 17,703
cells placed                              97,184               91,171
wire                                      962,334 um           899,594 um
mutants                                   29 of 30, 20 of 20   29 of 30, 20 of 20
lines, branches                           100%, 99.47%         100%, 99.47%
========================================  ===================  ===================

The project's checks on the same layout:

===========================  ==================================================================
check                        result
===========================  ==================================================================
``make clock-check``         insertion 287.2 to 326.7 ps (limit 380), skew 39.5 ps (limit 60)
``make slice-check``         9,748 planned registers, farthest 0.000 um from its site
``make spares``              57 islands, 1,167 cells; farthest register 43.1 um from an island
                             and from a ``clk_core`` spare flop, 41.5 um from a ``clk_ring`` one
``make scan-shift``          16 chains, 19,450 flops, flushed
``make gated-share``         18,393 of 19,477 flops behind clock gates, 94.43%
``make slvt-share``          6,672 of 97,184 cells, 6.87%
``make reset-x``             pass from X and from three random states
``make idle-power``          idle 4.998 mW over full load 53.938 mW, 9.27% (limit 15%)
===========================  ==================================================================

``make hold-padding`` on the same layout (the flow's netlist and extraction, each corner in a session of its own)
counts the hold cells by the class of the loads that they pad::

    class       loads  cells  area um2  by kind                                          setup SS min/median  hold SS min/median  hold FF min/median
    port          234    249      17.1  BUFx2 7 HB1xp67 85 HB2xp67 147 HB3xp67 9 HB4xp67 1        17.3 / 108.8        29.2 / 62.8          6.2 / 15.1
    register      114    119       8.0  BUFx2 3 BUFx4 2 HB1xp67 62 HB2xp67 44 HB3xp67 5 ...     19.3 / 398.7        36.8 / 83.7          9.5 / 22.4
    sram          247    298      20.4  BUFx2 125 BUFx4 18 HB1xp67 131 HB2xp67 19 ...         109.7 / 218.7        99.3 / 146.1        10.3 / 33.0
    all           595    666      45.5

666 hold cells of 45.5 um2, against 1,172 cells of 82 um2 in release 1.1's layout (runs/hold_mac7.rst). Hold
binds at FF only, and no padded end keeps less than 6.2 ps there.

The hand-off views were written in the same run, each Liberty corner in a session of its own, and read back::

    views: PASS netlists, 97196 cells without and 590287 with physical cells, which differ in exactly the 493091 physical cells
    views: PASS GDS against the abstract, outline 363.528 x 243.54 um, 368 pins with metal, pin shapes and labels at their 421 shapes
    views: PASS timing at slow, 104265 nets, 1212 drivers without parasitics (158 on nets without a load, 1054 unconnected), 0 unconstrained endpoints and 2 more held by path delay exceptions alone
    views: PASS abstract at slow, 366 signal pins (260 west, 106 south), VDD on M8 and M9, VSS on M8 and M9, 1396 arcs in 698 edges
    views: PASS abstract at typical, ...
    views: PASS abstract at fast, ...
    views: every view written and read back in build/views

The final DEF of this build is byte-identical to that of the worktree in which the ECO's reroute was tried, so
runs/vt_1600.rst and the layout picture describe this layout. The lock item passed here and was not applicable in
signoff_1600_03, whose clone lay outside the project's folder.

On the same build, ``signoff run signoff/montargis_icp_1600.toml --release -j 6`` (run release_1600_01, 64 minutes)
applied the release bars::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 3824 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS montargis_icp_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

