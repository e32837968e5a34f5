Montargis-ICP specification
===========================

Montargis-ICP accumulates the normal equations of one iteration of symmetric point-to-plane and color ICP for the
handheld 3-D scanner processor. The SoC streams a source frame of points and a target frame of pixels into it and
reads back the 6 x 6 system, its right-hand side, the weighted squared residual and two inlier counts over a 32-bit
register ring. The block is hardened flat in ASAP7 as one level, ``montargis_icp``, and is closed at 1.60 GHz at the
SS corner (0.63 V, 100 C). This is release 2.1, the 1.60 GHz grade, which repairs three faults of release 2.0's RTL.
Releases 1.0 to 1.3 were the same block at 1.40 GHz, and the section on the grade below says what changed.

What you see at the ports and registers is in :doc:`interface`, and every rounding is defined in :doc:`arithmetic`.
What you need to place the block in the SoC is in :doc:`integration`.

Data flow
---------

A source word enters every P = 56 / ``MAC_CELLS`` cycles. The block is built with 7 cells, so P is 8 and the block
takes 0.125 points per cycle, or 125 points per thousand cycles. Each point makes two augmented rows of seven
entries, and the upper triangle of each row's outer product has 28 entries, so a point costs 56 products.
``MAC_CELLS`` cells, each doing one product per cycle, keep pace with one point every P cycles. The front end is
built for the same rate: every unit has the operators that its per-point work needs, divided by P and rounded up,
and steps through its work in P phases.

==================  ==========================================================  ===============
unit                work per point                                              multiplies
==================  ==========================================================  ===============
icp_stream_in       skid buffers for both streams, source row counting          0
icp_control         START copy, row admission, slot issue, drain, done          0
icp_transform       p' = R p + t and n' = R n                                   18
icp_project         reciprocal of depth, u and v, depth range and band test     8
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
in the loop. In the 1.60 GHz grade the product reaches each entry's adder through AND gates, driven by four
registered copies of that entry's select (one for each 16 bits of the addend), so that the three entries that are
not loaded in a cycle hold their adders still. The AND gate adds one cell to the path from the product register and
none to the loop from the entry register back to itself (power probe power_1600_03: 2.9 mW less on the workload). The multiplier in front of it has three stages, with partial products and compression in the first two
and the final carry-propagate add in the third, as in a pipelined multiply-add tree (Low-Latency Digital Filters
in VHDL, section "Benutzerdefiniertes Pipelining des Adderbaums", on pipelining the adder tree). A two-stage
multiplier was estimated at about 1.6 ns for two cycles at SS in LVT, which does not close.

The narrowed row (7 x 16 bits) and its weight are registered once and fanned out to the cells through one more
register level, with one copy for each group of up to four cells (two copies at 7 cells). A cell picks its two
operands by phase from a constant table. Cell k holds entries k E to k E + E - 1, where E = 28 / ``MAC_CELLS`` (4 at
7 cells), and in phase f it works on entry k E + f / 2 with the geometric row when f is even and the photometric
row when it is odd.

The 1.60 GHz grade
------------------

The SoC that takes the 1.60 GHz grade streams its frames from an LPDDR5-6400 interface, whose command clock is 800 MHz, so
``clk_core`` runs at twice that, 1.60 GHz (625 ps). The block keeps its place in the SoC: the outline, the pins and
their order are those of release 1.2, and sign-off holds them to a pin-and-outline DEF of that layout
(signoff/release12_outline.def, written by scripts/outline_def.py). The function is that of release 1.3. The ring
clock, scan shift, the 16 chains, ``MAC_CELLS`` = 7 and the throughput of 125 points per thousand cycles are
unchanged, so the block takes 200 million points a second.

======================================  ======================  ===================
item                                    1.40 GHz (1.2 and 1.3)  1.60 GHz (2.0)
======================================  ======================  ===================
``clk_core`` period, setup uncertainty  714 ps, 21.4 ps         625 ps, 18.75 ps
hold uncertainty                        8 ps                    8 ps
west-edge inputs, ready output          285, 320 and 285 ps     the same
block's share at the west edge          429, 394 and 429 ps     340, 305 and 340 ps
``iter_done`` output, block's share     360 ps, 354 ps          360 ps, 265 ps
gate levels in a multiply-add stage     13                      10
SRAM power for the static drop          3 mW                    3.43 mW
spare reach                             55 um                   48 um
======================================  ======================  ===================

The external delays stay in picoseconds, because they are set by the SoC's wires and registers, so the block
keeps less of each period at its edges. Every input is still registered at the port and every output comes from a
register, and the port registers stay on an ungated clock.

The pipeline was planned again from the placed timing of the release 1.3 RTL at 625 ps (runs/trial_1600.rst). Where
a register class missed by more than about 5% of the period after placement, its stage was cut again, and the
added latency is matched by the valid alignment of its unit. The throughput does not change, because every unit
still takes one slot of P cycles for each point.

===================  =========  =========  =============================================================
unit                 latency    latency    change, and the path that asked for it
                     1.40 GHz   1.60 GHz
===================  =========  =========  =============================================================
``icp_transform``    11         12         dot products 4 stages, was 3, as 10 levels need (-44 ps)
``icp_project``      24         30         each of its six multiplies 3 stages, was 2 (Newton -88 ps,
                                           scale -87 ps, pixel -78 ps)
``icp_sampler``      18         19         column step 3 stages, was 2 (-84 ps)
``icp_jacobian``     25         26         early pool and h5 3 stages, were 2 (-99 and -100 ps); late
                                           pool and cross products cut again (-66 and -114 ps)
``icp_accumulator``  weigher 2  weigher 3  weight multiply in two compression stages (-87.6 ps); the
                                           accumulate loop is one 64-bit prefix add (-16.2 ps)
``icp_band_buffer``  6          6          bank selects decoded a stage early (window reorder, -75.7 ps)
``icp_stream_in``    same       same       ready for the control kept off the port paths (-25.7 ps)
===================  =========  =========  =============================================================

Every tree is cut at 10 gate levels, where 13 served at 714 ps. At 11 the first registers of the trees (a Booth step
and three carry-save levels of full adders) still missed by 5 to 14 ps after the ECO. The MAC cells keep their
three-stage multiplier. Its first stage places about 50 ps short (8% of the period) and is closed by the repair after
the clock tree. A fourth stage was built and measured: it cost 1,120 flops over the seven cells and 350 um2 on the
global routes, and took the routed standard-cell area to about 16,190 um2, past the goal. Bits of a stage register
that cannot change (the zeros around a Booth row, the sign constant row and the low bit of a carry row) are no
longer stored, which saved 1,274 flops. Synthesis gives 19,443 flops, 112 of them the entry-select copies of the
MAC cells (see the accumulate loop above), against 17,703 for the 1.40 GHz RTL.

Synthesis puts no leakage price on SLVT, so the multiply-add stages take SLVT where the clock needs it, and the
threshold recovery after the ECO gives the spare slack back as slower cells. SLVT must stay under 35% of cells.

The floorplan, the macro row, the slice plan and the power grid are those of release 1.2. The twelve SRAMs draw
3.43 mW each (3 mW scaled with the clock), 41.2 mW in all, and the grid is judged with that figure. The spare
reach is derived again from a quarter of the period (see Spare cells).

Band buffer
-----------

The band buffer holds 24 slots of 320 pixels in twelve ``fakeram7_2048x39`` macros. A bank holds one row parity and
one column parity, so it holds 12 slots of 160 pixels (1,920 of its 2,048 words) at address
(slot / 2) x 160 + column / 2. A bank is three macros side by side, one for each 39-bit field of the 117-bit pixel.
Every 2 x 2 window touches each bank once, so a window is one read per bank.

The macro is single-port. The gather takes one cycle of each slot's P and refill writes take the others. Consecutive
pixels of a row go to the two column-parity banks of its row parity, so the refill writer collects words in pairs
and writes a pair in one cycle. Even at the smallest P of 2 this gives one pixel per cycle, the rate of the target
stream.

Read data is valid in the cycle after the read and is captured at once, because the macro's output is undefined
while it is not enabled. The kit's simulation model of the macro ORs a write into the old word, so every RTL and
netlist simulation uses the project's own model (tb/models), which overwrites, returns the old word in a write cycle,
drives X while not enabled and corrupts the array on an X address.

Clocks and resets
-----------------

=============  ========  ========================================================
clock          period    sinks
=============  ========  ========================================================
``clk_core``   625 ps    pipeline, band buffer SRAMs, accumulators, core control
``clk_ring``   4.0 ns    ring node and register file
=============  ========  ========================================================

The two clocks are asynchronous. Only two events cross between them, as toggles through two-flop synchronizers
(``icp_sync``): START from the ring to the core and done from the core to the ring. Configuration is copied into
core shadow registers on the START edge while the ring refuses configuration writes, and results are read by the
ring only after the done edge and while no iteration runs, so both multi-bit transfers are stable when sampled.
Each reset is synchronized in its own domain, acts synchronously (ASAP7 scan flops have no asynchronous reset) and
is also synchronized into the other domain. The constraints bound every crossing with a maximum delay.

``clk_core`` enters at the middle of the south edge. Its tree must stay within 380 ps of insertion delay and 60 ps
of skew over all sinks, SRAMs included, at the slow corner. The farthest sinks sit at the top of the west column,
about 155 um across and 240 um up from the pin, so the trunk runs on M6 and M7 at double spacing and single width.
ASAP7 allows only fixed wire widths on M6 and M7, so a wider trunk is not possible there. The insertion budget is
split as follows.

================================  ======
part                              budget
================================  ======
trunk from the pin to the gates   170 ps
clock gates                       60 ps
leaf buffers and wires            110 ps
margin                            40 ps
================================  ======

Clock gates sit close to the root, one for each pipeline stage, each accumulator entry group, each bank's macros
and the shadow registers, with the test enable on ``scan_en``. The net behind each gate has a root buffer of its own, sized by its load
(BUFx4f to BUFx24); the 1.60 GHz grade's first layouts gave each a BUFx24, which drew 0.74 mW more
(power_1600_02). At least 92% of flops are behind a gate. A data
stage's gate is enabled by its input valid, so an idle pipeline stops its own clocks and the idle power is mostly
the ungated trunk. The port registers stay on an ungated clock, because a gate enabled from a port's valid would not
meet the 320 ps input budget (625 - 320 - 217 - 140 - 45 - 19 leaves -116 ps).

Size
----

``MAC_CELLS`` is 7, the size that comes nearest the plan's estimate of about 85,000 placed cells. That figure was an
estimate made before the RTL, and synthesis and layout give the counts below. The specification's ceiling is
170,000 cells, twice the estimate.

===================  ======  ==================================================  ===============
stage                cells   notes                                               run
===================  ======  ==================================================  ===============
synthesis            86,818  19,443 flops, 227 clock gates (and 12 SRAM macros)  signoff_1600_05
placed logic cells   95,532  after the ECO and the recovery, without the spares  signoff_1600_05
spare cells          1,127   55 islands, 27 spare flops                          signoff_1600_05
placed cells in all  96,659  setup +16.6 ps (SS) and hold +5.1 ps (FF) in        signoff_1600_05
                             sign-off's timing
===================  ======  ==================================================  ===============

The placed counts are sign-off's, which leave out the macros and the fill, decap, tap and end-cap cells. Release 1.3
synthesized to 81,712 cells with 17,703 flops and placed 91,171. At 14 cells the block would take 250 points per
thousand cycles, but synthesis gives about 30,000 more cells there (synth_mac14_02).

Floorplan
---------

The outline is a 3:2 rectangle (width to height). Utilization counts standard cells and macros over the core area,
as OpenROAD's ``initialize_floorplan`` does, and the target is 63% at the floorplan with the scan-replaced netlist.
The floorplan script derives the core from the synthesized area and prints it. The outline was derived once from
the first netlist at 7 cells and is frozen, so later netlists keep it and the script prints the utilization they
reach. The figures below are those of route_mac7_04, whose netlist would give a core one row taller and one site
narrower than the frozen one.

=================================  ==============================================================================
step                               result
=================================  ==============================================================================
area to place                      13,543.6 um2 of cells with scan flops and without synthesis buffers, plus
                                   40,643.7 um2 for the twelve 20.33 x 166.6 um SRAMs, 54,187.3 um2 in all
core area at 63%                   86,011.6 um2
height at 3:2                      239.46 um, rounded to 887 rows of 0.27 um, 239.490 um
width                              359.14 um, rounded to 6,651 sites of 0.054 um, 359.154 um
frozen core                        359.208 x 239.220 um (85,929.7 um2) in 886 rows of 6,652 sites, 63.06%
                                   utilization, aspect 1.502
die                                core plus a 2.16 um margin on each side, 363.528 x 243.540 um (88,533.6 um2)
=================================  ==============================================================================

Counting the macros outside the utilization would give a core of about 305 x 203 um, too narrow for the 309 um
macro row.

The macro row holds the 12 SRAMs in six mirrored pairs. A pair is two macros and a channel of at least 10.8 um,
rounded up to whole sites, so the pair pitch is 51.462 um and each channel is 10.802 um. The six pairs take
308.772 um, from x = 52.596 um to the east edge of the core. The row sits at y = 74.768 um, so the macros' tops are
flush with the north edge of the core (12 nm below it, which puts the flipped pins on M4 tracks). One macro of a
pair is R180 and the other MX, so their pin edges face each other across the channel, and clock, enable and address
pins sit at the bottom next to the logic strip. The row is ordered by pixel field, so each field's four parity banks
sit together. A halo of 2.16 um keeps cells off the macro edges and out of the channels.

The rest of the core lies around the macro row. The west column runs from the west edge of the core to the halo of
the row, and the south strip spans the core below the row's halo. The strip is split at the middle of the core into
the regions south_west and south_east. The floorplan script assigns each module to a region, divides the
synthesized area of its modules by the region's free rows and prints the density. The last column gives the
density that placement prints for each region, with the buffers and repair cells that it adds. A box is given by its
lower-left and upper-right corners.

==========  =====================  =======================================  =========  =========  =======  =======
region      box (um)               modules                                  rows       cells      density  placed
                                                                            (um2)      (um2)
==========  =====================  =======================================  =========  =========  =======  =======
west        2.2 72.6 50.4 241.4    ``u_stream_in``, ``u_transform``,        8,147.6    2,639.2    32.4%    27.9%
                                   ``u_project``
south_west  2.2 2.2 181.8 72.6     ``u_jacobian``, ``u_sampler``,           12,620.2   6,134.0    48.6%    57.6%
                                   ``u_band_buffer`` logic,
                                   ``u_ring_node``, ``u_control``,
                                   top-level cells
south_east  181.8 2.2 361.4 72.6   ``u_accumulator``                        12,608.2   4,770.4    37.8%    36.9%
==========  =====================  =======================================  =========  =========  =======  =======

The standard cells fill 40.6% of the free rows overall at the floorplan and 42.5% after placement, which leaves
room for the clock tree and the repair cells that routing adds. In the south strip the sampler keeps its capture
registers at the channel mouths, and the band control and gather address sit under the macro row.

Pins follow the data flow. Both streams enter on the west edge (source in the lower half, target in the upper half),
and the ring, clocks, resets, ``iter_done`` and scan pins are on the south edge. Their positions are tabled in
:doc:`integration`.

Slice plan
----------

The registers of ``icp_jacobian`` and ``icp_accumulator`` are placed by a script before global placement and stay
fixed. Each MAC cell is a column of bit slices, in which bit i of every register lies in the same band of rows, and
the cells stand side by side in the order of the row distribution. The other logic is placed around them.

The plan uses the 260 rows of the south strip, from the south edge of the core up to 72.608 um (the bottom of the
macro row less its halo). The seven MAC cells share the east half of the core from its middle to the halo at the
east edge, 25.35 um each. The row distribution stands west of them and the Jacobian west of the distribution. Each
of these two is as wide as the larger of two figures: the area of its cells at 55% density over the strip's height,
or two lane pitches for each register that a row of the strip holds on average. The Jacobian's width comes from
its area and the distribution's from its register count.

Inside a column each register keeps one lane over all its bits, the widest registers first, so the registers that
reach bit i always hold the first lanes. A register wider than 64 bits (a flattened array) is folded into words of
equal width, and each word takes a lane. Lanes are 1.62 um apart, and a row holds as many as fit in the column.
Bit i goes into band i, which is as tall as the rows needed by the registers that reach bit i, and the spare rows
of the strip are shared out among the bands in proportion.

==============  ====================  =========  =====  ===========  ======  =========
column          x (um)                registers  lanes  lanes a row  bits    flop rows
==============  ====================  =========  =====  ===========  ======  =========
Jacobian        78.53 to 158.01       3,852      136    49           0-63    114
distribution    158.01 to 181.76      1,906      90     14           0-32    157
MAC cell k      181.76 + 25.35 k      489        32     15           0-63    68
                to 181.76 + 25.35
                (k + 1), k = 0 to 6
==============  ====================  =========  =====  ===========  ======  =========

The plan sets 9,181 registers, every one of them on a free site. The figures are those of the slice plan log of
route_mac7_04. After routing, each planned register must lie within 2 um of its site.

Power grid
----------

The grid has M1 and M2 rails under the cell rows, M5 straps, and a mesh of M8 and M9 straps that is fed from above
at the M9 straps. Signals route on M2 to M7. The SRAMs' M4 supply pins are reached by their own M5 straps over each
macro, kept clear of the pin edge. The M8 straps are narrower than the M9 straps, because every M5-to-M8 via stack
leaves an M6 pad as tall as the M8 strap, and M6 allows pads of at most 0.64 um. The widths, pitches and supply pins,
and the static drop that the grid is held to, are given in :doc:`integration`.

Spare cells
-----------

Spare cells let a later logic fix be made in the metal layers alone. They are placed in islands after detailed
placement and before the clock tree, and none of them is in the synthesized netlist.

An island holds the cells that late fixes of a block like this one usually need. Enables and control take the
inverters, the buffer, NAND2, NAND3, NOR2, NOR3, AOI21, OAI21, AOI22 and OAI22. A wrong bit or sign in the datapath
takes XOR2, XNOR2 and the 2-to-1 select, which is AO22 with one of the inverters, since the library has no mux cell.
A missing pipeline stage or status bit takes the flop. All are RVT with x1 or x2 drive, to keep their leakage and
area low.

=====================  =====  ==============  ===========================================================
cell                   count  area (um2)      use
=====================  =====  ==============  ===========================================================
``INVx2``              4      0.233           inversion, select complement
``BUFx2``              1      0.073           buffering, delay
``NAND2x1``            2      0.175           enables and control
``NAND3x1``            1      0.160
``NOR2x1``             2      0.175
``NOR3x1``             1      0.160
``AOI21x1``            1      0.117
``OAI21x1``            1      0.117
``AOI22x1``            1      0.146
``OAI22x1``            1      0.146
``XOR2x1``             1      0.175           bit and sign fixes
``XNOR2x1``            1      0.175
``AO22x1``             1      0.131           2-to-1 select
``DFFHQNx1``           1      0.292           pipeline stage or status bit, in reach islands only
``TIELOx1``            2      0.087           ties, one for each row of the island
=====================  =====  ==============  ===========================================================

An island with a flop takes 2.36 um2 and one without 2.07 um2, in two rows about 4.9 um wide.

The reach is set by the wire that a metal fix can afford at 625 ps (1.60 GHz). A fix is taken to add one spare gate
and two wires, from the logic it changes to the island and back, within a quarter of the period (156 ps) at SS. An
x1 spare gate drives about 6.4 ps/fF at SS (``NAND2x1``, RVT), and an M2 to M7 wire has 0.173 fF and 32.3 Ohm per
um, so a wire of length L takes about 1.11 L + 0.0028 L^2 ps. With about 30 ps for the gate, each wire may take
63 ps, which this estimate reaches at 50.4 um. The reach is kept about 5% shorter, at 48 um, which is the margin that
the 714 ps grade kept as well (its 74 ps wire gives 58 um, and its reach was 55 um). Every register therefore has an
island within 48 um, measured as the wire runs (x plus y).

A fix can only use a spare flop on the clock of the logic that it changes. Every register therefore has a spare flop
on its own clock within the reach as well. The ``clk_ring`` registers are all in the ring node, so their spare flops
are in the ring node's islands.

The islands are shared out over the units. The flow first covers the registers of ``clk_core`` and then those of
``clk_ring``. It takes the register that lies farthest from every island with a flop on that clock and tries the
points of a grid within 90% of the reach of it, in order of how many registers each would bring into reach. The
island goes to the first free site that keeps the register within 90%, for that register's unit, with a flop on that
clock. This is repeated until every register of the clock is within 90% of the reach of such an island. The rest of
the reach is kept for the cells that the clock tree, the repairs and the ECO move later. Each unit then gets the rest
of its share of 48 islands in proportion to its logic area, at least one, as islands without a flop, centred on its
logic by k-means. An island is placed on the nearest two rows that have a free span between taps and planned
registers, and the cells that it covers move to free sites nearby.

=================  ================  =====  =======  =================  =================
unit               logic area (um2)  share  islands  of them for reach  spare flops
=================  ================  =====  =======  =================  =================
``u_accumulator``  5,092.9           35.3%  17       6                  6 on ``clk_core``
``u_jacobian``     3,150.1           21.9%  10       2                  2 on ``clk_core``
``u_project``      1,983.0           13.8%  6        3                  3 on ``clk_core``
``u_sampler``      1,521.5           10.6%  5        1                  1 on ``clk_core``
``u_band_buffer``  962.7             6.7%   8        8                  8 on ``clk_core``
``u_transform``    791.5             5.5%   2        0                  0
``u_ring_node``    428.5             3.0%   3        3                  3 on ``clk_ring``
``u_control``      253.4             1.8%   2        2                  2 on ``clk_core``
``u_stream_in``    224.5             1.6%   2        2                  2 on ``clk_core``
=================  ================  =====  =======  =================  =================

On the layout of run signoff_1600_05 that gives 55 islands, 27 of them with a flop (24 on ``clk_core`` and 3 on
``clk_ring``), 1,127 cells and 121.7 um2, which is about 0.8% of the standard-cell area of the routed layout. The
islands for reach follow the placement, so their number moves a little from one layout to the next. About 1% is usual. The power goal
binds before the area goal does. A spare flop's clock and the tree buffers that reach it were measured at about
6 uW on the workload at 714 ps (50 flops raised the power estimate by 0.29 mW). Scaled with the clock, that is about
7 uW for a ``clk_core`` flop at 625 ps and about 1 uW for a ``clk_ring`` flop, or about 0.17 mW for all 27, so only
the reach islands hold one. A fix that needs more flops takes them from neighbouring reach islands of the same
clock.

Every spare input is tied low through a tie cell of its own island, so a metal change can lift it, and every output
is left open. The spare gates and ties are ``dont_touch`` and fixed in place, so no repair resizes, moves or uses
them, and the threshold recovery leaves them RVT. A spare flop takes its clock at the root before the tree is built,
from ``clk_core``, or from ``clk_ring`` in the ring node's islands. The tree builder then balances it with the other
registers of its clock, and it becomes ``dont_touch`` once the tree is built (the tree builder refuses a
``dont_touch`` register). The spare flops are not on the scan chains. A spare with its input tied tests nothing, and
chain wiring would tie the flop to the chain's order, which a metal fix would have to keep. A fix that uses a spare
flop leaves it unscanned, and the fix's own sign-off must accept that. The spare flops are ungated and count in the
gated share, as 27 of the 19,470 flops of the routed layout (0.14%).

``make spares`` lists every island from the routed layout, with its unit, site and cells. It fails where a spare is
missing, resized, swapped or moved since it was placed, where an input is not on a tie cell of its island, where an
output drives a net, or where a spare flop's clock comes neither from the ``clk_core`` tree nor, in a ring-node
island, from the ``clk_ring`` tree. It also fails where a register lies beyond the reach of every island, or beyond
the reach of every spare flop on its own clock. A register's clock is traced through its clock gate to the port. On
the layout of run signoff_1600_05 the farthest register lay 43.1 um from an island and from a ``clk_core`` spare
flop, and the farthest ``clk_ring`` register 41.7 um from a ``clk_ring`` spare flop.

Decap
-----

Decap cells (``DECAPx1`` to ``DECAPx10``, RVT) are placed before detailed routing, in the gaps that lie near the
cells that draw the most current: within 2 um of a clock gate or tree buffer, the first 2 um of a gap beside a cell
of the accumulator array, and any gap within 10 um of an SRAM's signal pins. The largest cells go first. The ECO
removes them with the fill and places them again once its own cells are placed, before its routing. Plain fill
takes the other gaps at the end. Decap draws no current, so it does not change the static drop, and the library has
no timing or power view of it, so the power figures leave it out.

Vt plan
-------

Synthesis sees all three flavours at the SS corner and maps flops to LVT. SLVT is used only on paths that need it,
at most 35% of cells. Clock buffers and clock gates are LVT and keep their flavour. After routing, every other cell
whose setup slack leaves more than the margin below is swapped one flavour slower (SLVT to LVT, LVT to RVT), in
rounds from the largest slack down, and a swap that brings any end under a margin is taken back. The flavours share
their layout, so no wire changes. Spare cells are RVT and never swapped. In signoff_mac7_04 the recovery made 26,553
swaps and left 5.21% of cells SLVT. In release 1.1 it took most of the fall in power on the workload from 89.50 mW in
release 1.0 to 88.20 mW.

Timing margins
--------------

The router's extraction after routing read up to 4.7 ps better than sign-off's on the worst paths of release 1.0, and
32.5 ps better on one path that the threshold recovery had brought to its margin. OpenROAD's extractor with the
platform's via resistances gives sign-off's arrivals, so the ECO and the recovery both time the wires that it
extracts. Setup is kept at 15 ps on the global routes, where detailed routing has moved it by up to 12 ps either way,
at 20 ps in the ECO, and at 17 ps in the recovery, which leaves 2 ps over the goal for sign-off's own timing of the
same extraction (0.4 ps in release 1.1).

Hold is padded before routing only at ends that miss it, to no margin, because the estimated wires read hold worse
than the extracted ones: with 10 ps at both stages, the padded ends of route_mac7_04 kept 17 to 30 ps at FF. The ECO
works in rounds. Each round repairs on the extraction of the routed layout, routes the repaired nets, and extracts
the layout again for the next round, which repairs only what is still broken. Only the repaired nets are estimated
within a round, and routing them took up to 2.8 ps of hold from register ends that the repair had left near the
margin, and up to 7.6 ps from SRAM write-data pins, whose nets run up the channels between the macros. The first
round therefore pads register ends to 5 ps and SRAM pins to 10 ps. Hold padding uses the kit's hold delay cells
(``HB1xp67`` to ``HB4xp67``), which are barred from every other repair.


STATUS change of release 1.3
----------------------------

Release 1.3 changes two bits of ``STATUS`` (see the interface, Status) after tape-out, in metal alone. The layout of
release 1.2 is the start, and its RTL, constraints and flow stay as they are so that ``make signoff`` still rebuilds
it. The RTL change is a patch in eco/, which make applies to a copy, and the patched RTL is synthesized as the
reference of the change's equivalence. The change is then made on the routed database of release 1.2 by a script
that rewires spare cells (eco/status.tcl). No cell is added, removed, moved or resized.

``REFUSED`` keeps its own ``clk_ring`` flop. Its next state becomes

``refused_next = !ring_reset & (refused | write_refused) & !(packet_read & address == STATUS)``

which the script builds from the flop's old next-state net, since
``(old_next | (refused & !ring_reset)) & !status_read`` is the same function. The decode of the ``STATUS`` index and
the read strobe are nets that the read of bit 3 already uses, so the clear takes only spare gates in the ring node's
islands.

``OVERFLOW`` is ``RESULTS_VALID`` and the OR of the 28 overflow bits of the accumulator, and enters the read of
``STATUS`` bit 4 ahead of the ``ring_out_data[4]`` flop. The OR is a tree of spare gates. The four bits of each
multiply-accumulate cell meet in the island nearest the cell, as ``NOR2(NAND2, NAND2)`` of the flops' inverted
outputs. Each of those outputs is an x1 flop that already drives its net to the result read, so its branch to the
spare must stay short: a first mapping that met seven bits at a time, away from their cells, took two of them to
342 ps of slew at SS, over the limit of 320 ps. Two ``NAND3`` gather cells 1 to 3 and 4 to 6, a ``NOR2`` joins
them, and an ``AOI21`` with cell 0 and the inverted ``RESULTS_VALID`` gives ``OVERFLOW`` beside the ring node. Two
spare ``BUFx2`` repeat the long spans toward the west, so that no x1 spare drives more than about 60 um.
The overflow bits are ``clk_core`` registers and the read flop is ``clk_ring``, so the OR crosses the clocks
unregistered, as the ``OVERFLOW`` register's read already does. The bits are held while ``RESULTS_VALID`` is 1: they
change only between START reaching the core and the end of the iteration, and ``RESULTS_VALID`` is 0 from the START
write on, so the ``RESULTS_VALID`` term qualifies the crossing as the other result reads are qualified. The
existing bound of one ``clk_ring`` period from ``clk_core`` to ``clk_ring`` covers the tree. A spare ``clk_core`` flop
ahead of the crossing was not used. It would put the tree on a 714 ps path across the array, where spare cells of x1
drive over 100 um of wire would need repeaters to meet setup, and it would add nothing to the qualification, since
the OR of held bits is itself held.

The change takes 33 spare cells and changes 82 nets: the 33 spare outputs, 34 nets that gain a load (the 28
overflow bits, the read strobe, the two index decodes, ``REFUSED``, the ring domain's active reset and the inverted
``RESULTS_VALID``), the two next-state nets that now feed spares, and the 13 tie nets that the used spares leave.
The nets are routed on M2 and M3 with pin access on M1, in a session of their own in which every other net is held
as fixed wiring, so that no neighbour moves. A net that gains a load keeps its wiring. Its branch runs from the
new load to the M2 pad of the via that the net's wiring already drops onto its nearest pin, so that the branch adds
no second cut on that pin. The spare outputs, the two next-state nets and the ties are routed whole, and their old
wiring lay on M1 to M3. M4 and every layer above, with their vias, therefore stay as they are, and only the M1 to M3
and V1 and V2 masks change.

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
by the cycles from the first source transfer to the last, rounded down. At 7 cells it must reach 125. The same run
marks a full-load window and an idle window for the power figures.
