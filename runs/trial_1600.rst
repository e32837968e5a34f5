Trial at 625 ps and the re-planned pipeline
===========================================

The 1.60 GHz grade started from the RTL of release 1.3 with its STATUS change merged, synthesized at 625 ps and
placed on the floorplan of release 1.2 (commit e5ed384, run trial_1600_01). Placed timing at SS, with scan flops,
clock gates, 5% OCV and 18.75 ps of uncertainty, was read by register class with ``make path-classes``. Each class
that missed by more than about 5% of the period (31 ps) asked for a change in the RTL.

Trial
-----

Synthesis gave 84,590 cells with 17,703 flops (release 1.3's RTL gave 81,712 at 714 ps). Placement ended at
-114.2 ps WNS and -22.9 ns TNS, with 14,502 um2 of cells::

      slack ps   ends  class (endpoint register, indices removed)
        -114.2     62  u_jacobian.cross_unit[].u_product.level_rows[].level_out[][]
        -100.4     82  u_jacobian.u_h5.level_rows[].level_out[][]
         -99.3     34  u_jacobian.early_unit[].u_product.level_rows[].level_out[][]
         -88.5     58  u_project.newton[].shared.u_newton.level_rows[].level_out[][]
         -87.6     26  u_accumulator.g_weigher[].sum_1[]
         -87.0     48  u_project.u_scale.level_rows[].level_out[][]
         -84.2     29  u_sampler.interpolator[].u_column.level_rows[].level_out[][]
         -78.5     40  u_project.u_pixel.level_rows[].level_out[][]
         -76.7     36  u_sampler.u_normal.level_rows[].level_out[][]
         -75.7      1  u_band_buffer.out_pix10[]
         -66.4     42  u_jacobian.late_unit[].u_product.level_rows[].level_out[][]
         -57.6     14  u_accumulator.g_cell[].u_cell.sum_1[]
         -57.4      1  u_sampler.normal_ok
         -55.2     13  u_accumulator.g_weigher[].carry_1[]
         -44.2      8  u_transform.dot[].u_dot.level_rows[].level_out[][]
         -25.7      1  u_stream_in.u_tgt_buffer.in_ready

By unit: the Jacobian -114.2 ps, the projection -88.5, the accumulator's weigher -87.6, the sampler -84.2, the band
buffer -75.7, the transform -44.2, the stream inputs -25.7. The multiply-add stages dominate: a Booth step and four
carry-save levels (13 gate levels in the stage planner) take 640 to 680 ps in RVT full adders at SS.

Changes and what each gained
----------------------------

Each row is a synthesis and placement of the RTL and flow of its step, on the same floorplan.

====================================================  ======  ============  ==========  ==============================
step                                                  flops   placed area   placed WNS  note
                                                              (um2)         (ps)
====================================================  ======  ============  ==========  ==============================
trial, release 1.3 RTL at 625 ps                      17,703  14,502        -114.2      multiply stages, weigher, window
stage planner at 10 gate levels, transform +1 stage   20,884  15,790        -86.4       too many flops
at 10 levels, transform at 11 (latency kept)          20,472  15,552        -63.7
at 11 levels, latencies as the planner needs          19,986  15,324        -74.3       weigher now worst
the same, SLVT leakage price 0.1 in synthesis         19,986  15,304        -77.8       routed: -29.6 ps at global route
the same, no SLVT leakage price                       19,986  15,362        -58.9       routed: +17.0 ps after recovery
band buffer selects one-hot, skid ready split         19,991  15,421        -52.9       window -75.7 to +46.8 ps
synthesis at high effort                              19,991  15,086        -63.2       routed: -45.3 ps, rejected
constant bits kept out of stage registers             18,717  14,828        -57.8       1,274 flops fewer
weigher two-stage compression, 64-bit loop add        18,883  14,950        -77.0       weigher -87.6 to +21.8 ps
====================================================  ======  ============  ==========  ==============================

The routed run of the row "no SLVT leakage price" (with the band buffer change) ended at +17.0 ps setup and +5.0 ps
hold in the flow, with 15,985 um2 of cells by sign-off's count, 15 um2 under the goal, so the next steps had to save
flops. Synthesis at high effort saved 2.2% of placed area, but its netlist did not respond to the repair on the
global routes (-102.8 ps after it) and ended at -45.3 ps after the ECO. A repair step that gives setup slack back as
smaller cells on the global routes changed no cell and was dropped.

The constant-bit change came from counting the registers whose input is tied: 1,500 of them, all in the stage
registers of the multiply-add trees (the zeros around each Booth row, the sign constant row and the low bit of each
carry row). Synthesis keeps them under its register policy. The stage planner now follows the known bits of every row
and stores only the bits that can change, and plans by that count.

Routed, the next netlist failed where placement had looked good: -72.3 ps after the repair on the global routes and
-20.3 ps after the ECO. The repair had stopped early (it took a worst end 111 ps short to be out of reach and gave
up on the 1,045 others), and the worst end was a wire: the window registers had been drawn up the west column toward
the read pins high on the macro channels, 120 to 170 um from the sampler, and 14 repeaters took a quarter of the
period to reach the sampler's corner select (``top_step``, -10 to -33 ps routed). Three changes followed: setup repair
goes on past an end that it takes to be out of reach, the window's capture and reorder registers are held in a
4.3 um band under the macro row (the channel mouths of the plan), and the stage planner goes to 10 gate levels with
the transform one stage longer, with the MAC cells' multiplier cut into four stages as the plan's review asked.
Placed, that netlist (20,458 flops) met timing: +10.8 ps WNS and no failing end, at 15,341 um2.

Stages and latencies
--------------------

See the specification, section on the grade, for the stage and latency table by unit.

What was not checked
--------------------

Placed timing uses estimated wires, and repeated placements of one RTL moved single classes by up to 35 ps. The
Vt mix of each path class was not tabulated; synthesis gave 15.8% SLVT at 10 levels and the layout's figure is the
sign-off run's.
