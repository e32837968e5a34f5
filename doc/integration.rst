Integration notes
=================

These notes are for you if you place ``montargis_icp`` in the SoC. The block is a hard macro with its own power
grid up to M9, its pins on the west and south edges, and two clocks. Everything you drive or read is listed in
:doc:`interface`.

Hand-off views
--------------

``make views`` writes the views into build/views/ from the final routed database.

==================  ===============================================================
view                content
==================  ===============================================================
GDS                 the block with the kit's cells and the SRAM layouts merged
LEF                 abstract with the pins on their edges and the routing obstructions
Liberty             one file for each corner (SS, TT, FF), written one corner per session
netlist             the routed Verilog netlist with scan chains
SPEF                parasitics for each corner
SDC                 ``func`` and ``shift`` constraints (constraints/)
==================  ===============================================================

Clocks
------

Drive ``clk_core`` at 1.40 GHz and ``clk_ring`` at up to 250 MHz. The two are asynchronous, and the block makes no
assumption about their phase or ratio. The frame streamer's 700 MHz command clock is phase-locked to ``clk_core``
in the SoC and is not an input of this block, so the target stream must be delivered on ``clk_core``. In the
``shift`` mode both clocks run at 200 MHz.

Port budgets count from the mean clock arrival at the block's registers. Give the block at least these windows:

==============================  ===========  ==========  ========================
ports                           clock        input       output
==============================  ===========  ==========  ========================
``src_*``                       clk_core     285 ps      285 ps
``tgt_*``                       clk_core     320 ps      285 ps
``ring_*``                      clk_ring     2.0 ns      2.0 ns
``iter_done``                   clk_core                 360 ps
``scan_*`` in ``func``          clk_core     40%         40%
==============================  ===========  ==========  ========================

Every input is registered at the port and every output comes straight from a register, so the budgets hold
whatever logic you put outside, within the windows above. The resets are asynchronous at the pins and are
synchronized inside.

Power
-----

The block has one supply pair, VDD and VSS, on an M8 and M9 mesh. Connect the mesh from above at its M9 straps.
The static drop inside the block is held to 2.5% of the supply with each SRAM drawing 3 mW, so the drop of your own
grid comes on top of it. While the SoC's CPU solves the system between iterations, leave ``clk_core`` running: the
block then burns only its clock trunk and ungated registers (see the idle figure in the README).

Test
----

Hold ``scan_en`` at 0 in functional operation. In the ``shift`` mode, set ``scan_en`` to 1 and shift through
``scan_in[15:0]`` to ``scan_out[15:0]``. Chains 0 to 14 are clocked by ``clk_core`` and chain 15 by ``clk_ring``.
Their lengths are listed in the chain report of the layout run (build/flow/reports/scan_chains.rpt), and the scan
flop's output is inverted, so a chain inverts when it holds an odd number of flops. The clock gates pass the clock
while ``scan_en`` is 1.

Sequence
--------

After power-up, hold both resets low for at least 40 ns with both clocks running. Then configure the block over
the ring, write START and stream the frames. Either stream may stall at any time without changing a result.
``iter_done`` rises when the results are stable, and stays high until the next START.
