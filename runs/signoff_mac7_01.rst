Whole sign-off at 7 MAC cells
=============================

``make signoff`` ran from a clean checkout of commit 0960111 on 2026-12-24 and took 106 minutes on 4 cores. It
rebuilt synthesis, the whole layout (the same DEF as route_mac7_04, byte for byte), the GDS and the views, ran the
sign-off command with ``--record``, and then the project's own checks on the routed layout. Sign-off ended with
``SIGNOFF PASS montargis_icp: 28 passed`` and every project check passed. The run wrote runs/signoff.csv.

Before it, the whole run of route_mac7_01 (commit 001c027, the first layout at 7 cells) had passed DRC with the
0.608 um M8 straps, so the M6.W.2 row left the pending list, and had failed only where the testbench still assumed
14 cells (a slot of 4 cycles in the workload) and on five registers of the transform in the RTL comparison, which
that netlist alone showed; the netlist of route_mac7_04 passed the same comparison in a partial run before this one.

Sign-off's report
-----------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 175 s
    PASS  crossings    8 of 8 items passed, 211 s
    PASS  coverage     5 of 5 items passed, 318 s
    PASS  lvs          7 of 7 items passed, 487 s
    PASS  grid         7 of 7 items passed, 489 s
    PASS  bench        15 of 15 items passed, 888 s
    PASS  slack        36 of 36 items passed, 1068 s
    PASS  power        4 of 4 items passed, 1920 s
    PASS  clocks       16 of 16 items passed, 1992 s
    PASS  ir           2 of 2 items passed, 2363 s
    PASS  rtl          7 of 7 items passed, 3180 s
    PASS  gatesim      22 of 22 items passed, 5113 s
    PASS  drc          3 of 3 items passed, 5527 s
    PASS  mutants      2 of 2 items passed, 5583 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS montargis_icp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS        0.004909 ns, tgt_data[55] to u_stream_in.u_tgt_buffer.port_data[55]$_DFFE_PP_/D
    hold/func/FF         0.007166 ns
    drop/VDD             2.0274 % (at most 2.5), 14.2 mV at clkbuf_leaf_102_clk_core (112.482, 4.59)
    drop/VSS             1.67 % (at most 2.5), 11.7 mV
    mutants              29 of 30 caught (1 proved equivalent), control 20 of 20
    lines, branches      100 %, 99.472 %
    goals                bench_points_per_kcycle 125 (at least 125), die_area_um2 88534 (at most 88534)

Project checks on the same layout::

    PASS insertion: latest 335.5 ps at u_jacobian.late_unit\[0\].product_rounds$_DFF_P_/CLK (limit 380)
    PASS skew: 38.9 ps, earliest 296.6 ps at u_band_buffer...g_field\[1\].u_sram.u_macro/clk (limit 60)
    PASS slice_sites: 9181 registers, farthest 0.000 um from its site
    SCAN PASS: 16 chains
    gated share: 16791 of 17703 flops behind clock gates, 94.85%, limit at least 92.00%
    slvt share: 12.03% SLVT, limit at most 35.00%
    reset-x: PASS
    idle / full load  8.60%  (limit 15%)
    IDLE POWER PASS

What was not checked
--------------------

- The DRC deck ran on 185 of the die's 925 windows, as sign-off draws them; 86,530 markers in 12 rules that stock
  blocks break too were not judged.
- The SRAM has only a typical timing view and no layout: paths through it at SS and FF, its power and the IR drop
  near it are estimates, and the GDS holds it as a black box.
- Activity for power comes from a zero-delay run, so glitch power is left out.
- The setup slack of +4.9 ps at SS is on the target stream's input port path, against a budget of 320 ps.

Release run
-----------

On the same build, ``signoff run signoff/montargis_icp.toml --release -j 4`` (run release_mac7_01) took 86 minutes
and ended::

    PASS  gatesim      22 of 22 items passed, 4534 s
    PASS  mutants      2 of 2 items passed, 5097 s
    PASS  drc          3 of 3 items passed, 5115 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS montargis_icp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release. The record check compared its figures with runs/signoff.csv as written by
signoff_mac7_01.
