Whole sign-off of release 1.2
=============================

``make signoff SIGNOFF_JOBS=8`` ran from a clean checkout of commit 912d3d3 on 2026-12-24 and 25 and took 67
minutes. It rebuilt synthesis, the whole layout (the same layout as spares_mac7_05 of the working build), the GDS and
the views, ran the sign-off command with ``--record`` and eight jobs, and then the project's own checks on the routed
layout. Sign-off ended with ``SIGNOFF PASS montargis_icp: 28 passed`` and its goals check met all five goals. Every
project check passed but the idle power check, which failed on its own count of parasitics::

    idle-power: FAIL, 1089 of 98325 nets have no extracted parasitics

The timer counts every driver pin that has no parasitics, and 920 of the 1,089 were the open outputs of the spare
cells, which have no net to extract. The other 169 are unread input ports and unused outputs, as in release 1.1 (153).
Commit 83e7f23 counts the outputs on no net apart and holds the other drivers to the 1% limit as before. The check
was then run again on the same layout and build, with the parasitics that the target gives it, and passed::

    parasitics   build/flow/12_extract.spef (165 drivers without parasitics, 924 open outputs apart)
    idle / full load  9.15%  (limit 15%)
    IDLE POWER PASS

``make spares`` ran in the target with the check of commit 912d3d3 and passed, and again with the check of commit
5bcdb2f, which adds the flop reach, and passed::

    PASS reach: 17914 sequential cells, farthest 43.8 um from an island (u_band_buffer.d_data\[291\]$_DFF_P_), limit 55 um
    PASS flop_reach: 17914 sequential cells, farthest 49.9 um from an island with a flop (u_jacobian.big_gy\[31\]$_DFF_P_), limit 55 um
    spares: PASS

Sign-off's report
-----------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  placement    4 of 4 items passed, 71 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  crossings    8 of 8 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  bench        15 of 15 items passed, 146 s
    PASS  grid         7 of 7 items passed, 146 s
    PASS  coverage     5 of 5 items passed, 228 s
    PASS  macros       7 of 7 items passed, 298 s
    PASS  lvs          7 of 7 items passed, 367 s
    PASS  parasitics   3 of 3 items passed, 488 s
    PASS  electrical   13 of 13 items passed, 488 s
    PASS  slack        36 of 36 items passed, 491 s
    PASS  corners      11 of 11 items passed, 491 s
    PASS  exceptions   3 of 3 items passed, 1584 s
    PASS  constrained  19 of 19 items passed, 1585 s
    PASS  clocks       16 of 16 items passed, 1585 s
    PASS  sdc          21 of 21 items passed, 1586 s
    PASS  routing      6 of 6 items passed, 1684 s
    PASS  power        4 of 4 items passed, 1975 s
    PASS  ir           2 of 2 items passed, 2248 s
    PASS  rtl          7 of 7 items passed, 2395 s
    PASS  gatesim      22 of 22 items passed, 2755 s
    PASS  drc          3 of 3 items passed, 2839 s
    PASS  mutants      2 of 2 items passed, 2886 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS montargis_icp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    goals    setup_slack_ns 0.017163 (at least 0.015)
    goals    cell_area_um2 14618 (at most 14800)
    goals    power_mw 88.28 (at most 88.5)
    goals    bench_points_per_kcycle 125 (at least 125), die_area_um2 88534 (at most 88534)
    drop/VDD 1.8717 % (at most 2.5), 13.1 mV at clkbuf_leaf_73_clk_core (114.75, 4.59)
    drop/VSS 1.5831 % (at most 2.5), 11.1 mV
    mutants  29 of 30 caught (1 proved equivalent), control 20 of 20

Worst slack by mode and corner, from the run's figures (ns):

=====  ======  ======  ======  ======  ======  ======
mode   setup   setup   setup   hold    hold    hold
       SS      TT      FF      SS      TT      FF
=====  ======  ======  ======  ======  ======  ======
func   0.0172  0.1183  0.1690  0.0116  0.0102  0.0050
shift  2.4972  2.5957  2.6464  0.0116  0.0102  0.0050
=====  ======  ======  ======  ======  ======  ======

The flow's recovery read +17.1 ps of setup and +5.0 ps of hold on its own extraction, and sign-off +17.2 ps and
+5.0 ps.

Project checks on the same layout::

    PASS insertion: latest 339.9 ps at u_jacobian.late_unit\[0\]...level_out\[0\]\[0\]$_DFF_P_/CLK (limit 380)
    PASS skew: 33.8 ps, earliest 306.1 ps at u_stream_in.u_tgt_buffer.skid_data\[0\]$_DFF_P_/CLK (limit 60)
    PASS slice_sites: 9181 registers, farthest 0.000 um from its site
    SCAN PASS: 16 chains
    gated share: 16791 of 17723 flops behind clock gates, 94.74%, limit at least 92.00%
    slvt share: 5.21% SLVT, limit at most 35.00%
    reset-x: PASS

Spare islands
-------------

The islands as ``make spares`` lists them from the routed layout (sites are the lower-left corner of the island's
lower row; cells of an island without a flop are the same but for ``DFFHQNx1``):

::

    island                 unit         site (um)            flop  cells
    spare_accumulator_01   accumulator  (184.194, 4.590)     yes   21
    spare_accumulator_02   accumulator  (293.490, 2.430)     yes   21
    spare_accumulator_03   accumulator  (355.698, 8.370)     yes   21
    spare_accumulator_04   accumulator  (171.774, 59.940)    yes   21
    spare_accumulator_05   accumulator  (266.436, 40.770)    yes   21
    spare_accumulator_06   accumulator  (239.436, 8.370)     yes   21
    spare_accumulator_07   accumulator  (317.142, 34.290)    yes   21
    spare_accumulator_08   accumulator  (207.306, 35.910)    yes   21
    spare_accumulator_09   accumulator  (95.634, 17.820)     no    20
    spare_accumulator_10   accumulator  (118.746, 9.450)     no    20
    spare_accumulator_11   accumulator  (236.736, 37.530)    no    20
    spare_accumulator_12   accumulator  (170.046, 28.080)    no    20
    spare_accumulator_13   accumulator  (337.500, 41.580)    no    20
    spare_accumulator_14   accumulator  (287.658, 35.910)    no    20
    spare_accumulator_15   accumulator  (314.496, 14.850)    no    20
    spare_accumulator_16   accumulator  (265.572, 17.280)    no    20
    spare_accumulator_17   accumulator  (338.796, 18.900)    no    20
    spare_band_buffer_01   band_buffer  (336.420, 71.550)    yes   21
    spare_band_buffer_02   band_buffer  (228.798, 69.390)    yes   21
    spare_band_buffer_03   band_buffer  (45.954, 198.720)    yes   21
    spare_band_buffer_04   band_buffer  (285.930, 71.820)    yes   21
    spare_control_01       control      (43.254, 22.950)     no    20
    spare_control_02       control      (189.810, 39.150)    no    20
    spare_jacobian_01      jacobian     (135.432, 28.620)    yes   21
    spare_jacobian_02      jacobian     (86.616, 46.980)     no    20
    spare_jacobian_03      jacobian     (89.640, 14.310)     no    20
    spare_jacobian_04      jacobian     (105.732, 36.990)    no    20
    spare_jacobian_05      jacobian     (142.560, 12.690)    no    20
    spare_jacobian_06      jacobian     (122.526, 46.980)    no    20
    spare_jacobian_07      jacobian     (144.288, 41.310)    no    20
    spare_jacobian_08      jacobian     (89.640, 27.540)     no    20
    spare_jacobian_09      jacobian     (120.852, 15.930)    no    20
    spare_jacobian_10      jacobian     (105.678, 60.210)    no    20
    spare_jacobian_11      jacobian     (102.060, 12.960)    no    20
    spare_project_01       project      (31.590, 131.490)    yes   21
    spare_project_02       project      (3.510, 99.090)      yes   21
    spare_project_03       project      (197.370, 54.000)    no    20
    spare_project_04       project      (40.878, 61.020)     no    20
    spare_project_05       project      (179.604, 61.830)    no    20
    spare_project_06       project      (27.432, 89.640)     no    20
    spare_ring_node_01     ring_node    (72.630, 2.160)      yes   21
    spare_sampler_01       sampler      (104.112, 70.740)    yes   21
    spare_sampler_02       sampler      (30.078, 204.390)    no    20
    spare_sampler_03       sampler      (33.642, 183.600)    no    20
    spare_sampler_04       sampler      (65.016, 44.820)     no    20
    spare_sampler_05       sampler      (146.232, 61.560)    no    20
    spare_stream_in_01     stream_in    (3.078, 236.520)     yes   21
    spare_stream_in_02     stream_in    (2.268, 29.700)      yes   21
    spare_transform_01     transform    (38.718, 63.990)     yes   21
    spare_transform_02     transform    (204.930, 52.110)    no    20

Decap and the static drop
-------------------------

The layout holds 28,884 decap cells (4,532.9 um2): 16,892 cells (2,465.6 um2) near clock gates and tree buffers,
11,435 (1,940.9 um2) beside the accumulator array and 557 (126.4 um2) near the SRAM pins. The static drop went from
1.93% (VDD) and 1.63% (VSS) in release 1.1 to 1.87% and 1.58%. Decap draws no static current, so the change comes
from the layout's different currents and places, not from the decap itself. Router DRC, the kit's DRC deck and the
LVS trace stayed clean with the decap in place.

Against release 1.1
-------------------

==================================  ====================  ====================
figure                              1.1, signoff_mac7_03  1.2, signoff_mac7_04
==================================  ====================  ====================
setup slack, func SS                +20.4 ps              +17.2 ps
hold slack, func FF                 +4.6 ps               +5.0 ps
standard-cell area                  14,540.4 um2          14,618.2 um2
of it spare cells                   none                  109.3 um2
placed cells without fill and taps  90,448                91,171
of them spare cells                 none                  1,020
power on the workload, TT           88.20 mW              88.28 mW
standard cells and SRAM Liberty     52.20 mW              52.28 mW
clock network power                 not recorded          8.54 mW
wire length                         895,900 um            898,443 um
idle over full load                 8.50%                 9.15%
SLVT share                          5.21%                 5.21%
flops behind clock gates            94.85%                94.74% (20 spare flops ungated)
static drop, VDD and VSS            1.93%, 1.63%          1.87%, 1.58%
clk_core insertion at SS            295.3 to 335.3 ps     306.1 to 339.9 ps
clk_core skew at SS                 40.0 ps               33.8 ps
port-register skew, clk_core        14.3 ps               10.4 ps
decap cells                         none                  28,884 (4,532.9 um2)
==================================  ====================  ====================

The setup slack is lower by design: the recovery now keeps 17 ps, where it kept 20 ps, and gives the rest back as
power. Idle power rose from 3.850 to 4.098 mW, mostly in the clock network (2.229 to 2.444 mW), where the ungated
spare flops and the tree buffers that reach them keep running.

What was not checked
--------------------

The DRC deck ran on 185 of the die's 925 windows and did not judge 87,281 markers in 14 rules that stock blocks break
too. The SRAM has no layout and a typical timing view only, so paths through it, its power (3 mW assumed for each of
the twelve) and the drop near it are estimates. Power comes from a zero-delay gate-level run, so glitch power is not
counted. Decap has no Liberty view, so its leakage is in no power figure, and the static check says nothing of the
dynamic drop that it is there for. ``make signoff`` itself was not run again after the idle power check was fixed.

Release run
-----------

On the same build, after the run above had recorded runs/signoff.csv, ``signoff run signoff/montargis_icp.toml
--release -j 8 --out build/signoff_release`` (run release_mac7_03) took 49 minutes and ended with every bar of the
release met::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS montargis_icp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 27 groups passed as in the run above, with the same figures.
