Sign-off runs signoff_1600_05 and release_1600_02: release 2.1, the repaired RTL laid out again
===============================================================================================

Release 2.1 repairs three faults of release 2.0's RTL and lays the block out again from the repaired RTL, with the
flow of release 2.0 unchanged.

The three faults
----------------

Each fault gave a wrong result or status for input that the interface allows, and each was seen at 7, 14 and 28
cells.

1. The source row index wrapped at 2^16. ``icp_stream_in`` counted source rows in 16 bits and wrapped, and
   ``icp_project`` forms the band bounds from that count, so in a source frame of 65,560 one-word rows the valid
   points of rows 65,536 to 65,557 were taken as rows 0 to 21 and accepted (``INLIERS_GEO`` = 22 where every point
   must be rejected). The count now holds at 0xFFFF: no point of a row past H + 21 - LEAD is accepted, so a held
   count rejects what a true count would.
2. ``FRAME_STATUS`` read 3 (``SHORT`` and ``LONG``) for a target frame that ends in row 1023 or later.
   ``icp_band_buffer`` stopped its 10-bit ``write_row`` at 1023, where the ``SHORT`` test's ``write_row + 1`` wrapped
   to 0. The row count now stops at H, the first discarded row (at most 480), so the sum cannot wrap. The same cause
   stood in ``write_limit``, 17 bits, which wrapped after 131,071 source row ends without changing any output (every
   target row below H is written by then); it is now 10 bits and stops at H.
3. A core reset cleared ``FRAME_STATUS`` while the ring still served the results as valid for about four
   ``clk_ring`` cycles, so a read of a ``SHORT`` frame's status returned 0, and a ``clk_core`` register changed under
   a qualified crossing. ``FRAME_STATUS`` is now cleared at START alone, as the counters and entries are.

Tests that fail before the repair
---------------------------------

==============================  ===========================================  =========================================
test                            before the repair (RTL of 43c578e^)          after (commit 5014b4b)
==============================  ===========================================  =========================================
case ``row_limit`` (bench run   ``BENCH FAIL: 5 errors``, 56 of 61 results   ``61 of 61 results match``,
``cases`` with ``short``,       match: results 20 and 21 read 0x16 (22)      ``BENCH PASS``
``short_row``, ``long``,        where 0 is expected, result 22 reads 2
``trickle``)                    where 24 is expected, and results 73 and
                                76 are not 0
band-buffer unit test, frame    6 errors at 7 cells: frames ending at rows   pass at 7, 14 and 28 cells
length and reset                1023 and 1100 read ``SHORT and LONG``, and
                                ``FRAME_STATUS`` read none in and after a
                                core reset, for a ``SHORT`` and a ``LONG``
                                frame
==============================  ===========================================  =========================================

The case ran in a bench run of its own first, in 15 s in Verilator and 3.4 s in the simulator. Sign-off's design
check allows twelve runs, and in run stopped_1600_01 (``make signoff`` from a clean checkout of 15d4de7, stopped
once the check had failed) it reported ``fail bench/runs: 13 runs (at most 12)``. So the case now runs in the short-frame cases run, which takes
19 s in Verilator (the bench allows 30 s a run). The unit test takes about 6 s for all three sizes.

Layout
------

The layout run repair_1600_01 (``make final gds views`` with eight threads, in a working build of commit 2b3eace)
and the build of signoff_1600_05 wrote byte-identical final DEF files. The ECO closed in three rounds with setup
+16.5 ps and hold +5.1 ps in the flow's timing, no router violation, and ``make route-check`` passed against the
pending list, which holds no row.

signoff_1600_05
---------------

``make signoff SIGNOFF_JOBS=6`` from a clean checkout of commit 5014b4b, cloned into the project's usual folder with
build/ an empty folder, in 116 minutes. Every check but one passed::

    PASS  bench        16 of 16 items passed, 1284 s
            note: the runs took 69 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     4 of 4 items passed, 1374 s
    PASS  power        4 of 4 items passed, 3061 s
    PASS  routing      6 of 6 items passed, 3102 s
    PASS  ir           2 of 2 items passed, 3427 s
    PASS  gatesim      24 of 24 items passed, 4735 s
    FAIL  rtl          5 of 6 items passed, 4957 s
            fail registers: 3 of 19833 registers' next states differ from the RTL: u_project.u_pixel.split_add.high_x[17], u_project.u_pixel.split_add.high_x[18], u_project.u_pixel.split_add.high_y[18]
            note: 3 registers of the final netlist have no partner: u_project.u_pixel.level_rows[5].level_out[0][35], u_project.u_pixel.level_rows[5].level_out[0][36], u_project.u_pixel.level_rows[5].level_out[1][36]
    PASS  drc          3 of 3 items passed, 5158 s
    PASS  mutants      2 of 2 items passed, 5252 s
            note: survivor 9 (all): rtl/icp_control.sv:65: u_control.rst stuck at 0 in '!rst', in the logic of u_control.start_event
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL montargis_icp_1600 (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults, record

The three flops of u_pixel's last tree level are in the synthesized netlist, which ``make eqcheck`` proved equal to
the RTL on the same netlist (``EQUIVALENT``), and sign-off's comparison of the final netlist with the synthesized
one passed in the same run. u_pixel's RTL is unchanged since release 2.0, whose netlist passed the RTL comparison;
the repairs changed the synthesized netlist elsewhere (86,818 cells against 86,513). Commit caa6334 lists the three
bits of the RTL under ``[[retimed]]`` in the sign-off configuration, as sign-off's help asks where synthesis moved
or recoded registers; what they feed then rests on the check's random runs. The layout was not changed. With that
entry, ``signoff run signoff/montargis_icp_1600.toml --only rtl -j 2`` on the same build (run rtlcheck_1600_01, 554 s)
passed the RTL comparison, 7 of 7 items, noting that 266 of 59,011 compare points rest on 20,000 random cycles.

The project's checks on the same layout all passed::

    PASS insertion: latest 336.0 ps at u_band_buffer.d_data\[244\]$_DFF_P_/CLK (limit 380)
    PASS skew: 38.1 ps, earliest 297.8 ps at u_sampler.u_fraction_delay.chain\[0\].value\[3\]$_DFF_P_/CLK (limit 60)
    PASS slice_sites: 9748 registers, farthest 0.000 um from its site
    PASS reach: 19670 sequential cells, farthest 43.1 um from an island (...), limit 48 um
    PASS flop_reach: 19172 sequential cells on clk_core, farthest 43.1 um from an island with a clk_core flop (...), limit 48 um
    PASS ring_flop_reach: 498 sequential cells on clk_ring, farthest 41.7 um from an island with a clk_ring flop (...), limit 48 um
    SCAN PASS: 16 chains
    gated share: 18393 of 19470 flops behind clock gates, 94.47%, limit at least 92.00%
    slvt share: 9.08% SLVT, limit at most 35.00%
    reset-x: PASS
    idle / full load  9.69%  (limit 15%)
    signoff: failed:signoff

The clock check now times the tree on the extraction of flow/extract.tcl, which matches sign-off's; the flow's own
report of the same extraction gives 297.8 to 335.9 ps and 38.1 ps.

release_1600_02
---------------

On the same build, after commit caa6334, ``signoff run signoff/montargis_icp_1600.toml --release -j 6`` ran the whole
sign-off again with the release bars:

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  bench        16 of 16 items passed, 758 s
    PASS  coverage     4 of 4 items passed, 1171 s
    PASS  power        4 of 4 items passed, 2473 s
    PASS  routing      6 of 6 items passed, 2998 s
    PASS  rtl          7 of 7 items passed, 3138 s
            note: not a full proof: 266 of 59011 compare points rest on 20000 random cycles (...)
    PASS  ir           2 of 2 items passed, 3307 s
    PASS  gatesim      24 of 24 items passed, 4628 s
    PASS  drc          3 of 3 items passed, 5137 s
    PASS  mutants      2 of 2 items passed, 5228 s
            note: survivor 9 (all): rtl/icp_control.sv:65: u_control.rst stuck at 0 in '!rst', in the logic of u_control.start_event
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS montargis_icp_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 87 minutes. Every other check passed as well (30 in all). Its figures equal signoff_1600_05's, which
runs/signoff.csv holds, in all but the time that the RTL simulation took (57.1 s against 68.6 s).

Figures
-------

Against release 2.0 (signoff_1600_04):

========================================  ===================  ===================
figure                                    signoff_1600_05      release 2.0
========================================  ===================  ===================
setup, func SS                            +16.6 ps             +17.0 ps
hold, func FF                             +5.1 ps              +5.2 ps
standard-cell area                        15,645.8 um2         15,488.2 um2
power on the workload at TT               104.2 mW             103.3 mW
static drop, VDD and VSS                  2.02%, 2.07%         2.01%, 1.84%
port-register skew, clk_core SS           15.2 ps              16.8 ps
clk_core insertion and skew (clock check) 297.8 to 336.0 ps,   287.2 to 326.7 ps,
                                          38.1 ps              39.5 ps (kit rules
                                                               alone)
idle over full load                       9.69%                9.27%
flops behind clock gates                  94.47%               94.43%
SLVT share                                9.08%                6.87%
cells synthesized, flops                  86,818, 19,443       86,513, 19,450
cells placed                              96,659               97,184
spare islands, cells, flops               55, 1,127, 27        57, 1,167, 27
wire                                      931,285 um           962,334 um
mutants                                   29 of 30, 20 of 20   29 of 30, 20 of 20
lines, branches                           100%, 99.47%         100%, 99.47%
========================================  ===================  ===================

The branch figure is now measured without the exclusion of the band buffer's row-count saturation, which the
repair removed with the branch. The one remaining exclusion is the state register's default arm in ``icp_control``.
Release 2.0's clock figures came from the kit's extraction rules alone; the flow's timing of that layout on the
sign-off-matched extraction gave 295.5 to 342.0 ps and 46.5 ps.
