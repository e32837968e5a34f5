Threshold mix by path class, release 2.0 layout
===============================================

``make vt-classes`` on the recovered layout of commit 48948cb (its final DEF is byte-identical to that of the
sign-off build of run signoff_1600_04), timed at the slow corner on the extraction that the recovery used. For each
register class the worst routed setup path is listed with the flavours of its cells, the launching register
included. Synthesis maps with LVT, RVT and SLVT offered and no leakage price, the repair after the tree and on the
routed design speeds what misses, and the threshold recovery then moves every cell with slack one flavour slower
(SLVT to LVT, LVT to RVT) down to 17 ps of setup, so the worst classes all end near 17 ps and keep the fast cells
that their paths need.

The worst classes, as the report prints them::

    Worst setup path of each class at the slow corner, cells on it by flavour (launching register included)
      slack ps  SLVT   LVT   RVT  class (endpoint register, indices removed)
          17.0     1     4     3  u_accumulator.g_cell[].u_cell.sum_1[]
          17.0     8     3     3  u_accumulator.g_cell[].u_cell.g_entry[].entry[]
          17.0     4     8     1  u_jacobian.h5_split[]
          17.1     4     2     6  u_project.newton[].stored_estimate[]
          17.1     3     2     3  u_jacobian.early_unit[].u_product.level_rows[].level_out[][]
          17.1     8     4     1  u_sampler.interpolator[].bottom_step[]
          17.1     0     2     4  u_sampler.u_normal.level_rows[].level_out[][]
          17.1     2     4     2  u_transform.dot[].u_dot.level_rows[].level_out[][]
          17.2     0     1     7  u_project.newton[].shared.u_newton.level_rows[].level_out[][]
          17.2     0     0     6  u_accumulator.g_weigher[].g_row_1[].kept[]
          17.2     3     1     4  u_jacobian.late_unit[].u_product.level_rows[].level_out[][]
          17.2     2     0     7  u_project.u_scale.level_rows[].level_out[][]
          17.2     2     7     1  u_jacobian.late_unit[].split[]
          17.4     2     3     5  u_jacobian.cross_unit[].u_product.level_rows[].level_out[][]
          17.4     1     0     2  u_stream_in.u_tgt_buffer.port_data[]
          17.5     4     2     7  u_project.newton[].stored_correction[]
          17.5     2     3     4  u_jacobian.u_h5.level_rows[].level_out[][]
          17.6     2     3     4  u_accumulator.g_cell[].u_cell.two_0[]
          17.6     7     4     2  u_accumulator.inliers_pho[]
          17.6     5     5     5  u_project.scale_product[]
    ...

The classes of the plan, from the same report:

=============================================  ===========  ====================================================
path class                                     worst slack  flavours on the worst path (SLVT / LVT / RVT)
=============================================  ===========  ====================================================
MAC cell carry-save stage (``sum_1``)          17.0 ps      1 / 4 / 3
MAC cell accumulate loop (``entry``)           17.0 ps      8 / 3 / 3
MAC cell product (``product_2``)               18.4 ps      10 / 1 / 3
Jacobian multiply-add trees                    17.1 ps      3 / 2 / 3 (early), 3 / 1 / 4 (late), 2 / 3 / 5 (cross)
projection Newton and scale trees              17.2 ps      0 / 1 / 7 (Newton), 2 / 0 / 7 (scale)
transform dot products                         17.1 ps      2 / 4 / 2
sampler trees and steps                        17.1 ps      0 / 2 / 4 (normal), 1 / 1 / 5 (column), 8 / 4 / 1 (step)
accumulator weigher                            17.2 ps      0 / 0 / 6
band buffer window registers                   17.7 ps      0 / 1 / 6
stream ports (``tgt`` port data)               17.4 ps      1 / 0 / 2
=============================================  ===========  ====================================================

The accumulate loop and the MAC product take the most SLVT: the 64-bit prefix add and the final carry-propagate
add are the deepest single-cycle paths left at 10 gate levels. The band buffer and the weigher close in RVT.

Standard cells by unit and flavour::

    Standard cells by unit and flavour (tap, fill, decap and tie cells left out)
    unit                                  SLVT     LVT     RVT  SLVT %
    top level (tree, repair, spares)      1782    2138    8406   14.46
    u_accumulator                         2649    8905   22281    7.83
    u_band_buffer                           39     157    4619    0.81
    u_control                               34      49     926    3.37
    u_jacobian                            1405    4923   11320    7.96
    u_project                              257     489   10086    2.37
    u_ring_node                              0       1    2481    0.00
    u_sampler                              357    1240    7017    4.14
    u_stream_in                             22      34     801    2.57
    u_transform                            127     439    3761    2.94

The ring node's output register is timed only against the ``clk_ring`` output budget and its worst end has no
path that the timer lists, so it has no row. The top level holds the clock tree, the repair buffers and the
spares, whose cells carry no unit's name. Sign-off's SLVT share over all cells (``make slvt-share``) is in
runs/signoff_1600_04.rst.
