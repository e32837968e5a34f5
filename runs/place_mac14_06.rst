Placement and first clock tree of the second netlist
=====================================================

These runs placed the netlist synthesized from the RTL of commit 8665698 (120,239 cells, 27,244 flops), whose
multipliers are built by ``icp_mul_sum``, with the flow of commit 9896d3a and the tool options of 5ed0f37. Timing
is at SS with the functional SDC; placement uses ideal clocks.

Placement
---------

The floorplan shrank with the cell area (20,638 um2 after the scan swap) to a core of 382.1 x 254.6 um. The
placed design misses by 46 ps (place_mac14_06), against +1 ps for the first netlist on the same flow. Every
failing path is the first stage of ``icp_mul_sum`` in one unit or another::

    u_jacobian.h_unit[0].u_product.level_rows[4].level_out[0][31]$_DFF_P_/D   652.07  698.04  -45.98 (VIOLATED)
    u_project.newton[0].u_error.level_rows[4].level_out[0][26]$_DFF_P_/D      640.68  674.11  -33.42 (VIOLATED)
    u_sampler.interpolator[1].u_column.level_rows[4].level_out[0][17]$_DFF_P_/D  640.29  670.30  -30.01 (VIOLATED)

The worst runs from the operand register through a Booth select (AO33x2, fan-out 15, 71 ps), an AO32 and an XOR2
into five full-adder steps of 69 to 82 ps each. The wires add less than 15 ps. The RTL's pipeline planner counts a
carry-save level as two gate levels, so it packs the Booth step and four levels into one stage, while a full adder
at SS costs about three. That was handed to the RTL with the request to count three, which moves the first
register after the third level.

The repair log named its own limit (``RSZ-9933 ... further steps gained less than they cost``, at 2.2% of area for
1% of the period), so place_mac14_07 let repair pay more area for speed. It ended at -78.3 ps, 32 ps worse, because
a logic-bound path gains little from sizing and the changed steps moved the whole placement. The option was taken
out again; place_mac14_06 is the reference.

==================  ===============  ===============
figure              place_mac14_06   place_mac14_07
==================  ===============  ===============
setup WNS (ps)      -46.0            -78.3
setup TNS (ns)      -1.78            -4.96
placed cells        136,486          136,147
edges over 75%      4,183            3,629
==================  ===============  ===============

No global-route edge exceeded its real capacity in either run.

Clock tree
----------

``make cts`` (cts_mac14_01) built the trees from BUFx8 to BUFx24 in LVT on the M5 wire estimate, with the skew bound
of 50 ps given to the tool::

    [INFO CTS-0901]  Latency 336.0 - 367.4 ps, skew 31.5 ps, largest slew at a register 44.2 ps, wire 72514 um
    [INFO CTS-0901]  Latency 167.9 - 171.6 ps, skew 3.8 ps, largest slew at a register 33.7 ps, wire 1098 um
    [WARNING CTS-0928] By the timer the registers of clk_core lie 84.7 ps apart, over all ways and edges,
    derates included. That passes -max_skew.

At the slow corner the tree of clk_core meets the specification's 380 ps and 60 ps as the tree builder measures
it (367 ps, 31.5 ps). With the 5% derates the timer reads 301 to 386 ps and 85 ps of skew, so the derated figures
miss both limits. Setup repair after the tree ended at -69.9 ps (the same multiplier stages), and hold repair
inserted 8,917 buffers for a worst hold slack of +0.2 ps.

Not checked
-----------

Routing, extraction and the fast-corner setup were not run. Which definition of insertion delay and skew the
specification's limits use (with or without derates) is not settled here.

Of the 8,917 hold buffers, 6,578 drive a scan input directly, and more stand behind them in chains of several, so
nearly all pad the scan chains, where each QN drives the next SI with no logic between. Stitching by location
alone puts neighbours on different clock-gate branches; ordering each chain by clock branch first would cut both
the skew between neighbours and these buffers.
