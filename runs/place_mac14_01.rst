First placement at 14 cells
===========================

The first placement took the netlist of the first full-size synthesis (``MAC_CELLS`` = 14, 150,256 cells, 32,680
flops) through the layout flow of commit ab15334: floorplan, scan swap, slice plan, global placement, scan
stitching, electrical repair, setup repair and detailed placement. Timing is at the SS corner with ideal clocks,
the functional SDC (5% derates, 3% setup uncertainty) and wires estimated from placement. It was run with
``make place`` and ``make check-floorplan``.

Floorplan
---------

The floorplan sizes the core from the cell area after the scan swap (25,039 um2) and the 12 SRAMs
(40,644 um2) at 63% and 3:2::

    floorplan: cells 25039.2 um2, macros 40643.7 um2
    floorplan: core 395.658 x 263.520 um (104263.8 um2), die 399.978 x 267.840 um
    floorplan: macro row 308.772 um wide from x 89.046, channels 10.802 um
    floorplan: region west       (2.2 96.9 86.9 265.7) rows  14300.4 um2, cells   5272.7 um2, density 36.9%
    floorplan: region south_west (2.2 2.2 200.0 96.9) rows  18714.8 um2, cells  10516.8 um2, density 56.2%
    floorplan: region south_east (200.0 2.2 397.8 96.9) rows  18694.8 um2, cells   9249.7 um2, density 49.5%

The plan's 360 x 240 um rested on 13,500 um2 of cells. The netlist has nearly twice that, so the core is 10% wider
and taller, and the macro row leaves an 87 um west column and a 95 um south strip.

Result
------

===================  ==========  =============
figure               placed      target
===================  ==========  =============
setup WNS (SS)       -5.2 ps     -36 ps or better
setup TNS            -12.1 ps
hold WNS (ideal)     +2.2 ps
cells                163,373     85,000 planned
cell area            25,642 um2
SLVT share           5.4%        35% at most
===================  ==========  =============

The five failing endpoints are in the MAC cells' multiplier (``xy_sum_1`` and ``product_sum_3``), each a Booth
select on an operand with a fan-out over 30 followed by four or five full-adder levels. They were written to the
RTL's timing feedback with the request to move one compression level into the next stage.

Checks
------

``make check-floorplan`` passed every floorplan, pin, grid, layer and scan item on this layout except two, both
found by this run and since mended: the chain tracer stopped at a ``CKINVDC`` cell that repair had used as a data
inverter, and the stitching destroyed the tie net that synthesis shares between all 16 ``scan_out`` ports. The
check also fails on the SDC (two reset inputs without an input delay, two unconstrained endpoints), which went to
the constraints. Moving one SRAM 5 um west in a copy of the DEF made the check fail as intended::

    FAIL macro_row: row ends 5.0 um short of the east edge; pair 5 channel 5.802 um
    10 passed, 1 failed

Not checked
-----------

No clock tree, routing or extraction was run, and no congestion estimate was made in this run. The slice plan of
this run was replaced (see the slice plan record), so its registers' sites are not those of later runs.
