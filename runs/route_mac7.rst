First layouts at 7 MAC cells
============================

These runs took the netlist at 7 cells (80,533 cells, 17,528 flops) through the whole flow on the frozen outline
of 359.208 x 239.220 um, with M8 straps narrowed to 0.608 um. Figures are the flow's own, at SS with the functional
constraints, on its own extraction after routing. The flow took about three minutes from floorplan to GDS on eight
threads.

Slice plan
----------

route_mac7_01 routed clean and met timing (+8.1 ps setup, +9.4 ps hold after the ECO), but its slice plan was
wrong. The plan made a column of every indexed group in the accumulator, so the 14 weighted-entry stores
(``g_store``) became columns cell07 to cell13 of 33 registers each, and the seven MAC cells got only 12.7 um each::

    slice plan: cell06       x 257.81-270.48 um, 522 registers in 33 lanes, 7 per row, bits 0-63 on 103 flop rows
    slice plan: cell07       x 270.48-283.16 um, 33 registers in 1 lanes, 1 per row, bits 0-32 on 33 flop rows

At 14 cells the stores happened to number as many as the cells, which hid the fault. Only ``g_cell`` now makes a
column, and the stores join the row distribution. route_mac7_02 gave each cell 25.35 um::

    slice plan: cell00       x 181.76-207.11 um, 489 registers in 32 lanes, 15 per row, bits 0-63 on 68 flop rows
    slice plan: distribution x 158.01-181.76 um, 1906 registers in 90 lanes, 14 per row, bits 0-32 on 157 flop rows

That run's netlist also held an unfinished ring node change, one flop more than route_mac7_01's.

Placed timing
-------------

Placed setup missed by 45.5 ps (6.4% of the period) in route_mac7_02, in the first stage of the late Jacobian unit's
multiplier::

    u_jacobian.late_unit[0].unit_b[3]$_DFF_P_/QN        71.0
    rebuffer3741/Y, rebuffer15467/Y                      31.3   operand fan-out
    u_product._5442_/Y (OA33x2), _5443_/Y (INVx8, 25)   92.5   Booth select
    ... OA22, XOR2, four full-adder levels              505.9
    level_rows[4].level_out[0][30]$_DFF_P_/D           -45.5   slack

The pipeline planner of ``icp_mul_sum`` counted no gate level for the fan-out of the operand bits and of each Booth
select over 33 partial-product bits, so it put the Booth step and four carry-save levels in one stage. The late unit
now counts two levels ahead of its Booth step, which moves the first register after the third level (174 flops more).
In route_mac7_03 the worst placed path is -39.0 ps (5.5%), spread over three units::

    u_jacobian   -39.0  u_jacobian.cross_unit[0].u_product.level_rows[4].level_out[0][20]$_DFF_P_/D
    u_project    -36.8  u_project.u_scale.level_rows[4].level_out[0][29]$_DFF_P_/D
    u_sampler    -22.1  u_sampler.interpolator[0].u_column.level_rows[4].level_out[0][13]$_DFF_P_/D

These are first multiplier stages too, with the same model of two gate levels per carry-save level. Counting three
for every instance would raise the latency of some units (the 37 x 25 product of ``H5`` no longer fits two stages)
and was not done, because routed setup closes with the flow's repair.

Results
-------

=====================  ==============  ==============  ==============
figure                 route_mac7_01   route_mac7_02   route_mac7_03
=====================  ==============  ==============  ==============
placed setup (ps)      -46.1           -45.5           -39.0
routed setup (ps)      +8.1            +15.6           +6.3
routed hold (ps)       +9.4            +8.9            +9.3
routed cells           97,348          99,259          99,331
cell area (um2)        14,891          15,040          15,103
router DRC             0               0               0
=====================  ==============  ==============  ==============

Placed density by region in route_mac7_03: west column 27.9%, south-west 57.6%, south-east 36.9%. Global routing
ended with no edge over its real capacity.

Flow against sign-off
---------------------

Sign-off's timing (``--only timing`` and ``--only slack,electrical,clocks``) read the layouts of route_mac7_03 and
route_mac7_04 with its own extraction. Both passed every slack, clock and electrical item. The flow's figures, on its
own extraction after the ECO, were optimistic by 2 to 3 ps:

==================================  ==============  ==============
worst slack (ps)                    route_mac7_03   route_mac7_04
==================================  ==============  ==============
setup, SS, flow                     +6.3            +6.9
setup, SS, sign-off (func)          +4.0            +4.9
hold, FF, flow                      +9.3            +9.3
hold, FF, sign-off (func)           +6.3            +7.2
hold, SS, sign-off                  +24.9           +24.7
setup, SS, sign-off (shift)         +2481           +2482
==================================  ==============  ==============

At 14 cells the widest gap seen was 4.7 ps of hold at the SRAM write data (+0.8 ps in the flow against -3.9 ps at
sign-off). The ECO therefore keeps 5 ps of setup and hold on the flow's extraction, and repairs any path under it.
Detailed routing took 12 ps from the global-route setup figure in route_mac7_04 (+18.9 to +6.7 ps), so the
global-route repair keeps 10 ps of setup. The ECO no longer reads sign-off's parasitics, so a clean checkout
rebuilds the same layout.
