Whole sign-off of release 1.1
=============================

``make signoff SIGNOFF_JOBS=8`` ran from a clean checkout of commit efbcd1f on 2026-12-24 and took 77 minutes, with
a peak of 16.4 GB. It rebuilt synthesis, the whole layout (route_mac7_06, the same layout as the working build of
that commit), the GDS and the views, ran the sign-off command with ``--record`` and eight jobs, and then the
project's own checks on the routed layout. Sign-off ended with ``SIGNOFF PASS montargis_icp: 28 passed``, its goals
check with all five goals met, and every project check passed. The run wrote runs/signoff.csv. The idle power report
names the commit ``efbcd1f-dirty``, because sign-off's ``--record`` had rewritten runs/signoff.csv in the checkout
before that check ran.

The run before it, signoff_mac7_02 on commit 7c20433, failed on slew and read setup 16.7 ps worse than the flow
(runs/hold_mac7.rst).

Sign-off's report
-----------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  placement    4 of 4 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  bench        15 of 15 items passed, 179 s
    PASS  crossings    8 of 8 items passed, 196 s
    PASS  coverage     5 of 5 items passed, 290 s
    PASS  lvs          7 of 7 items passed, 542 s
    PASS  grid         7 of 7 items passed, 667 s
    PASS  electrical   13 of 13 items passed, 739 s
    PASS  parasitics   3 of 3 items passed, 742 s
    PASS  slack        36 of 36 items passed, 749 s
    PASS  corners      11 of 11 items passed, 749 s
    PASS  macros       7 of 7 items passed, 1109 s
    PASS  exceptions   3 of 3 items passed, 1786 s
    PASS  constrained  19 of 19 items passed, 1786 s
    PASS  clocks       16 of 16 items passed, 1786 s
    PASS  sdc          21 of 21 items passed, 1787 s
    PASS  power        4 of 4 items passed, 2190 s
    PASS  routing      6 of 6 items passed, 2618 s
    PASS  ir           2 of 2 items passed, 2745 s
    PASS  rtl          7 of 7 items passed, 3075 s
    PASS  gatesim      22 of 22 items passed, 3250 s
    PASS  drc          3 of 3 items passed, 3363 s
    PASS  mutants      2 of 2 items passed, 3364 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS montargis_icp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    goals    setup_slack_ns 0.020378 (at least 0.015)
    goals    cell_area_um2 14540 (at most 14800)
    goals    power_mw 88.204 (at most 88.5)
    goals    bench_points_per_kcycle 125 (at least 125), die_area_um2 88534 (at most 88534)
    drop/VDD 1.9307 % (at most 2.5), 13.5 mV at clkbuf_leaf_102_clk_core (112.482, 4.59)
    drop/VSS 1.6254 % (at most 2.5), 11.4 mV
    mutants  29 of 30 caught (1 proved equivalent), control 20 of 20

Worst slack by mode and corner, from the timing reports of the run (ns):

=====  ======  ======  ======  ======  ======  ======
mode   setup   setup   setup   hold    hold    hold
       SS      TT      FF      SS      TT      FF
=====  ======  ======  ======  ======  ======  ======
func   0.0204  0.1211  0.1635  0.0191  0.0121  0.0046
shift  2.4940  2.5985  2.6409  0.0191  0.0121  0.0046
=====  ======  ======  ======  ======  ======  ======

Project checks on the same layout::

    PASS insertion: latest 335.3 ps at u_jacobian.late_unit\[0\].product_rounds$_DFF_P_/CLK (limit 380)
    PASS skew: 40.0 ps, earliest 295.3 ps at u_band_buffer...g_field\[1\].u_sram.u_macro/clk (limit 60)
    PASS slice_sites: 9181 registers, farthest 0.000 um from its site
    SCAN PASS: 16 chains
    gated share: 16791 of 17703 flops behind clock gates, 94.85%, limit at least 92.00%
    slvt share: 5.21% SLVT, limit at most 35.00%
    reset-x: PASS
    idle / full load  8.50%  (limit 15%)
    IDLE POWER PASS

Against release 1.0
-------------------

==================================  ====================  ====================
figure                              1.0, signoff_mac7_01  1.1, signoff_mac7_03
==================================  ====================  ====================
setup slack, func SS                +4.9 ps               +20.4 ps
hold slack, func FF                 +7.2 ps               +4.6 ps
standard-cell area                  15,002.1 um2          14,540.4 um2
placed cells without fill and taps  95,597                90,448
power on the workload, TT           89.50 mW              88.20 mW
standard cells and SRAM Liberty     53.49 mW              52.20 mW
wire length                         907,488 um            895,900 um
idle over full load                 8.60%                 8.50%
SLVT share                          12.03%                5.21%
static drop, VDD and VSS            2.03%, 1.67%          1.93%, 1.63%
clk_core insertion at SS            296.6 to 335.5 ps     295.3 to 335.3 ps
clk_core skew at SS                 38.9 ps               40.0 ps
==================================  ====================  ====================

What was not checked
--------------------

The DRC deck ran on 185 of the die's 925 windows and did not judge 85,304 markers in 12 rules that stock blocks break
too. The SRAM has no layout and a typical timing view only, so paths through it, its power (3 mW assumed for each of
the twelve) and the drop near it are estimates. Power comes from a zero-delay gate-level run, so glitch power is not
counted.

Release run
-----------

On the same build, after the run above had recorded runs/signoff.csv, ``signoff run signoff/montargis_icp.toml
--release -j 8 --out build/signoff_release`` (run release_mac7_02) took 54 minutes with a peak of 15.4 GB and ended
with every bar of the release met::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS montargis_icp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 27 groups passed as in the run above, with the same figures.
