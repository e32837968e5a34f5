Montargis-ICP specification
===========================

Montargis-ICP accumulates the normal equations of one iteration of symmetric point-to-plane and color ICP for the
handheld 3-D scanner processor. The SoC streams a source frame of points and a target frame of pixels into it and
reads back the 6 x 6 system, its right-hand side, the weighted squared residual and two inlier counts over a 32-bit
register ring. The block is hardened flat in ASAP7 as one level, ``montargis_icp``, and is closed at 1.40 GHz at the
SS corner (0.63 V, 100 C).

What you see at the ports and registers is in :doc:`interface`, and every rounding is defined in :doc:`arithmetic`.
This page describes how the block is built: its pipeline, memories, clocks, floorplan, power grid and test.

Data flow
---------

A source word enters every P = 56 / ``MAC_CELLS`` cycles (4 at the planned 14 cells). Each point makes two augmented
rows of seven entries, and the upper triangle of each row's outer product has 28 entries, so a point costs 56
products. ``MAC_CELLS`` cells, each doing one product per cycle, keep pace with one point every P cycles. The front
end is built for the same rate: every unit has the operators that its per-point work needs, divided by P and
rounded up, and steps through its work in P phases.

==================  ==========================================================  ===============
unit                work per point                                              multiplies
==================  ==========================================================  ===============
icp_stream_in       skid buffers for both streams, source row counting          0
icp_control         START copy, row admission, slot issue, drain, done          0
icp_transform       p' = R p + t and n' = R n                                   18
icp_project         reciprocal of depth, u and v, depth range and band test    8
icp_band_buffer     four banks of three SRAMs, window read, refill writer       0
icp_sampler         bilinear interpolation of seven channels, gates             24
icp_jacobian        geometric and photometric rows, narrowing, weights          25
icp_accumulator     row distribution, ``MAC_CELLS`` cells, counters             56
icp_ring_node       ring protocol and register file on ``clk_ring``             0
==================  ==========================================================  ===============

Every slot, accepted or rejected, travels through the whole pipeline with its valid bits and its end-of-row and
end-of-frame markers, so every row and every frame ends even when none of its points is accepted. Valid bits travel
with the data through every stage (Pipelining for Speed, section "Valid bits").

The accumulate loop is the one path that cannot be pipelined. Each cell adds a product every cycle, the geometric
row's and then the photometric row's into the same register, so the 64-bit add, its enable and the register stay in
one cycle. The product comes from a register and the entry select is a registered one-hot enable, so nothing else is
in the loop. The multiplier in front of it has three stages, with partial products and compression in the first two
and the final carry-propagate add in the third, as in a pipelined multiply-add tree (Low-Latency Digital Filters
in VHDL, section "Benutzerdefiniertes Pipelining des Adderbaums", on pipelining the adder tree). A two-stage
multiplier was estimated at about 1.6 ns for two cycles at SS in LVT, which does not close.

The narrowed row (7 x 16 bits) and its weight are registered once and fanned out to the cells through one more
register level, with one copy for each group of about four cells. A cell picks its two operands by phase from a
constant table. Cell k holds entries k E to k E + E - 1, where E = 28 / ``MAC_CELLS``, and in phase f it works on
entry k E + f / 2 with the geometric row when f is even and the photometric row when it is odd.

Band buffer
-----------

The band buffer holds 24 slots of 320 pixels in twelve ``fakeram7_2048x39`` macros. A bank holds one row parity and
one column parity, so it holds 12 slots of 160 pixels (1,920 of its 2,048 words) at address
(slot / 2) x 160 + column / 2. A bank is three macros side by side, one for each 39-bit field of the 117-bit pixel.
Every 2 x 2 window touches each bank once, so a window is one read per bank.

The macro is single-port. The gather takes one cycle of each slot's P and refill writes take the others. Consecutive
pixels of a row go to the two column-parity banks of its row parity, so the refill writer collects words in pairs
and writes a pair in one cycle. At P = 2 this gives exactly one pixel per cycle, the rate of the target stream.

Read data is valid in the cycle after the read and is captured at once, because the macro's output is undefined
while it is not enabled. The kit's simulation model of the macro ORs a write into the old word, so every RTL and
netlist simulation uses the project's own model (tb/models), which overwrites, returns the old word in a write cycle,
drives X while not enabled and corrupts the array on an X address.

Clocks and resets
-----------------

=============  ========  ========================================================
clock          period    sinks
=============  ========  ========================================================
``clk_core``   714 ps    pipeline, band buffer SRAMs, accumulators, core control
``clk_ring``   4.0 ns    ring node and register file
=============  ========  ========================================================

The two clocks are asynchronous. Only two events cross between them, as toggles through two-flop synchronizers
(``icp_sync``): START from the ring to the core and done from the core to the ring. Configuration is copied into
core shadow registers on the START edge while the ring refuses configuration writes, and results are read by the
ring only after the done edge and while no iteration runs, so both multi-bit transfers are stable when sampled.
Each reset is synchronized in its own domain, acts synchronously (ASAP7 scan flops have no asynchronous reset) and
is also synchronized into the other domain. The constraints bound every crossing with a maximum delay.

``clk_core`` enters at the middle of the south edge. Its tree must stay within 380 ps of insertion delay and 60 ps
of skew over all sinks, SRAMs included, at the slow corner. The farthest sinks are the SRAM clock pins, about 300 um
up and 200 um across from the pin, so the trunk runs on M6 and M7 under a double-width, double-spacing rule. The
insertion budget is split as follows.

================================  ======
part                              budget
================================  ======
trunk from the pin to the gates   170 ps
clock gates                       60 ps
leaf buffers and wires            110 ps
margin                            40 ps
================================  ======

Clock gates sit close to the root, one for each pipeline stage, each accumulator entry group, each bank's macros
and the shadow registers, with the test enable on ``scan_en``. At least 92% of flops are behind a gate. A data
stage's gate is enabled by its input valid, so an idle pipeline stops its own clocks and the idle power is mostly
the ungated trunk. The port registers stay on an ungated clock, because a gate enabled from a port's valid would not
meet the 320 ps input budget (714 - 320 - 217 - 140 - 45 - 21 leaves -29 ps).

Floorplan
---------

The outline is a 3:2 rectangle (width to height). Utilization counts standard cells and macros over the core area,
as OpenROAD's ``initialize_floorplan`` does, and is 63% at the floorplan with the scan-replaced netlist. The
floorplan script derives the core from the synthesized area and prints it. With the plan's estimate of 13,500 um2
of cells and 40,644 um2 of SRAM the core is about 360 x 240 um. Excluding the macros from the utilization would give
about 305 x 203 um, too narrow for the macro row.

=======================  ========================================================================================
region                   contents
=======================  ========================================================================================
north macro row          12 SRAMs in six mirrored pairs, flush with the east edge. One macro of a pair is R180 and
                         the other MX, so their pin edges face each other across a channel of at least 10 um, and
                         clock, enable and address pins sit at the bottom next to the logic strip. The row is
                         ordered by pixel field, so each field's four parity banks sit together.
west column              stream input registers, transform, projection, refill writer
south strip              band control and gather address, sampler with its capture registers at the channel
                         mouths, Jacobian, row distribution, accumulator array across the east half
south edge               ring node west of the accumulator array, with the ring, clock, reset and test pins
=======================  ========================================================================================

Pins follow the data flow: both streams enter on the west edge (source in the lower half, target in the upper half),
and the ring, clocks, resets, ``iter_done`` and scan pins are on the south edge.

The slice plan places every register of ``icp_jacobian`` and ``icp_accumulator`` before global placement. Each MAC
cell is a column of bit slices, with bit i of every register in the same row, and the cells stand side by side in
the order of the row distribution. The other logic is placed around them. After routing, each of these registers
must lie within 2 um of its planned site.

Power grid
----------

The grid has M1 and M2 rails, M5 straps and a mesh on M8 and M9. Signals route on M1 to M7. The SRAMs' M4 supply
pins are reached by M5 straps over each macro. Static drop must stay within 2.5% of the supply on each rail, with
each SRAM drawing 3 mW. The twelve SRAMs draw 36 mW together, and the standard cells are estimated at under 100 mW at
full load, so each rail carries under 0.2 A at 0.7 V. The mesh is fed at its top straps, and the M8 and M9 straps
are wide and close enough that the drop across the 360 um core stays within about 10 mV of the 17.5 mV budget, the
rest being left to the M5 straps and rails.

Vt plan
-------

Flops and clock buffers are LVT. Logic is LVT and RVT, and SLVT is used only on paths that need it, at most 35% of
cells. Synthesis sees all three flavours at the SS corner.

Test
----

The block has full scan in 16 chains. Each chain holds flops of one clock only. The chains are split between the
clocks in proportion to their flop counts, with at least one for ``clk_ring``, and within a clock they differ by at
most one flop. Flops are swapped for scan flops after the floorplan and stitched by location after global placement,
and no chain ends on a synchronizer's first stage. The ASAP7 scan flop has only an inverted output, so chains invert.

Verification
------------

The reference model in model/ defines every result bit-exactly from the source frame, the target frame and the
register settings. It writes the test cases to tests/cases/. The self-checking testbench in tb/ reads them, drives
both streams and the ring, compares every result word and checks every output in every cycle. Its runs include a
sustained workload that prints ``FIGURE points_per_kcycle N``, where N is 1000 times (source transfers - 1) divided
by the cycles from the first source transfer to the last, rounded down. At 14 cells it must reach 250. The same run
marks a full-load window and an idle window for the power figures.
