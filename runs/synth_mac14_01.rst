First synthesis at 14 cells
===========================

The first full-size synthesis ran on commit ff928fc, with the RTL of every unit in place, ``MAC_CELLS`` = 14, at the
functional clock (714 ps) and the SS corner, with LVT, RVT and SLVT and the registers kept by name. It was
reproduced with ``make synth counts`` from a clean export of that commit.

Result
------

The netlist holds 148,599 standard cells and the 12 SRAMs, 62,727 um2 in all (40,246 um2 of them SRAM). Synthesis
estimates the clock as missed by 55 ps once layout has buffered the wide nets::

    Note: [FLOW-040] 148611 cells, 32683 of them registers, area 62726.7; the clock of 714 ps is missed by 55 ps,
    at clk_core, by an estimate of the layout (wires, clock tree, buffers at the ports)

===================  ==========  ========
unit                 cells       flops
===================  ==========  ========
``u_accumulator``    64,866      7,801
``u_jacobian``       32,074      8,397
``u_project``        17,902      5,562
``u_sampler``        15,382      4,954
``u_transform``      8,616       2,239
``u_band_buffer``    4,696       2,147
``u_ring_node``      2,334       496
``u_control``        983         581
top level            913         0
``u_stream_in``      833         506
===================  ==========  ========

There are 32,683 flops and 359 clock gates. The flavours are 34.2% LVT, 64.7% RVT and 1.2% SLVT, well inside the
35% SLVT limit. Each of the 14 MAC cells holds about 4,570 cells and 557 flops.

Worst paths
-----------

The estimate names paths of the same shape in four units, within about 50 ps of each other: an operand register
with a fan-out of 15 to 40, the radix-4 partial-product select, and three to five full-adder levels in one stage.
The latest in this run is ``u_transform/dot[1].unit_b[13]`` to ``u_transform/dot[1].u_dot/level_rows[3]``; the MAC
cell's ``xy_2`` to ``product_sum_3`` and the sampler's ``target_normal`` to ``u_normal/level_rows[3]`` follow. Timed
with ideal clocks and unbuffered nets, the Jacobian's ``g_unit[0].product[43]`` is 545 ps late, most of it the
final adder's top sum bit driving 21 sign-extension flops. The control path from
``u_stream_in.u_src_buffer.skid_valid`` (fan-out 127) to ``u_control.need_row_next`` is 50 ps late. These were
handed to the RTL with a proposed fix for each.

Equivalence
-----------

``make eqcheck`` proved the netlist equal to the RTL in 37 s, with ``scan_en`` held at 0 and the 12 SRAMs compared
at their pins::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
    (not paired one to one), assuming inputs held at constants: scan_en=0

Not checked
-----------

Hold, placement and routing were not run. The slack figures rest on synthesis's own estimate of the layout.
