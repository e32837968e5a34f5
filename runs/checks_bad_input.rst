Project checks on faulty inputs
===============================

Run checks_mac7_01 ran each of the project's own checks twice: once on the layout of route_mac7_02 (commit b296b1b,
7 MAC cells, 17,529 flops, +15.6 ps setup and +8.9 ps hold after the ECO) and once on a copy of its input with one
fault in it. The reset check takes the RTL of commit 30596f4 instead. Every check passed the good input and failed
each faulty copy in the table. Two faults in the checks themselves came to light and were fixed, as described below.

Each copy lies in its own folder under ``build/h_checks``, with links to the unchanged files of route_mac7_02. The
layout targets take the folder through ``FLOW_DIR``, with make's ``-o`` on the DEF files so that make takes them as
they are and never starts the flow in the folder::

    make check-floorplan FLOW_DIR=build/h_checks/fp_pin_east -o build/h_checks/fp_pin_east/1_floorplan.def \
      -o build/h_checks/fp_pin_east/6_placed.def
    make clock-check FLOW_DIR=build/h_checks/rt_clock_rvt -o build/h_checks/rt_clock_rvt/final.def

The netlist targets take the DEF through ``CHECK_DEF`` and a folder of their own through ``VERIF_DIR``, and the reset
check takes its file list through ``RESET_X_FILES``. All tool runs used four threads.

Results
-------

In the table, ``DIR`` stands for the folder of the faulty copy. The floorplan and scan check runs its floorplan
stage on ``1_floorplan.def`` and its placed stage on ``6_placed.def``, so a fault in the placed DEF is reported after
the floorplan stage has passed.

.. list-table::
   :header-rows: 1
   :widths: 14 22 28 36

   * - Check
     - Command
     - Fault and how it was made
     - Line printed on the faulty input
   * - floorplan, macro row
     - ``make check-floorplan FLOW_DIR=DIR``
     - First macro mirrored about X instead of rotated (``S`` to ``FS`` in the DEF)
     - ``FAIL macro_row: pair 0 is MX/MX, not R180/MX``
   * - floorplan, pin sides
     - same
     - ``src_valid`` moved from the west edge to the east edge at the same height
     - ``FAIL pin_sides: src_valid on the east side``
   * - floorplan, utilization
     - same
     - The components of MAC cell 6 copied three times, as a netlist of 10 cells on the frozen outline
     - ``FAIL utilization: 64.99% of 85929.7 um2 (target 63.0% +- 1.0)``
   * - floorplan, aspect
     - same
     - The six top rows removed, so the core is 1.62 um short
     - ``FAIL aspect: core 359.208 x 237.600 um, ratio 1.512``, and every macro reported outside the core
   * - floorplan, macro legality
     - same
     - East macro of pair 0 moved 12 um west, onto its neighbour
     - ``FAIL macro_legal: ...g_field\[0\].u_sram.u_macro overlaps ...``, and ``FAIL macro_row: pair 0 channel
       -1.198 um``
   * - floorplan, keep-outs
     - same
     - The cut row west of the first macro run on by 20 sites into its halo
     - ``FAIL keep_out: row ROW_269_1 within the halo of ...g_field\[0\].u_sram.u_macro``
   * - floorplan, routing layers
     - same
     - A 10 um wire on M8 added to the signal net ``src_valid``
     - ``FAIL routing_layers: src_valid on M8``
   * - floorplan, routing layers (settings)
     - ``check_floorplan.py --stage floorplan`` from a copy of the scripts
     - ``signal_layers`` set to M2-M8 in a copy of the layout settings
     - ``FAIL settings: ... signals M2-M8, clocks M6-M7`` and ``FAIL routing_layers: flow routes signals up to
       M8``
   * - floorplan, supply pins
     - same as the first
     - The VDD pin of one inverter (``_5832_``) added to the VSS net
     - ``FAIL supply_pins: _5832_/VDD not on VDD``
   * - floorplan, power grid
     - same
     - The 176 M8 to M9 vias of VDD removed
     - ``FAIL grid_VDD: PSM-0069``, after ``Unconnected shape on net VDD`` for each rail
   * - placed, scan chains
     - same
     - The SI pin of ``u_project.ctx_flags[2]`` taken off its net
     - ``FAIL scan_chains: traced lengths {... 11: 785 ...} differ from the report {... 11: 1135 ...}``, and the
       open SI pin reported by ``constraint_setup``
   * - placed, keep-outs and legality
     - same
     - Buffer ``input11655`` moved onto the first macro, on the site grid
     - ``FAIL keep_out: input11655 over ...g_field\[0\].u_sram.u_macro``, ``FAIL placement: DPL-0033``, and both
       grids fail at the lone cell
   * - placed, constraint names
     - same
     - Output ``iter_done`` renamed ``iter_done_o``
     - ``FAIL constraint_names: did not run``, followed by ``Error: func.sdc, 86 no ports matches 'iter_done'``
   * - placed, constraint setup
     - same
     - A second output ``spare_out`` on the net of ``iter_done``, 2.16 um east of it
     - ``FAIL constraint_setup: Warning: There is 1 output port missing set_output_delay.; ... no setup check at
       output spare_out``
   * - clock tree
     - ``make clock-check FLOW_DIR=DIR``
     - Every clock buffer swapped from LVT to RVT on its own footprint (1,490 cells)
     - ``FAIL insertion: latest 428.0 ps at u_sampler.timeline\[14\]$_DFF_P_/CLK (limit 380)``
   * - clock tree
     - same
     - Gated-clock buffers and gates of ``u_accumulator`` swapped to RVT (512 cells) and those of ``u_sampler`` to
       SLVT (171 cells), on their own footprints
     - ``FAIL skew: 75.2 ps, earliest 287.8 ps at u_sampler.u_normal...(limit 60)``, with insertion passing at
       363.0 ps
   * - slice sites
     - ``make slice-check FLOW_DIR=DIR``
     - The first planned register moved 3 um east in the routed DEF
     - ``FAIL slice_sites: u_accumulator.g_cell\[0\].u_cell.addend_sign_3$_DFF_P_ 3.00 um from its site``
   * - gated share
     - ``make gated-share CHECK_DEF=DIR/final.def VERIF_DIR=...``
     - The 11 clock gates of ``u_transform`` mapped to BUFx4, with their enable and test pins left open
     - ``gated share: 15749 of 17529 flops behind clock gates, 89.85%, limit at least 92.00%``, then ``FAIL``
   * - SLVT share
     - ``make slvt-share CHECK_DEF=DIR/final.def VERIF_DIR=...``
     - The 28,988 LVT and RVT cells of ``u_accumulator`` swapped to SLVT
     - ``slvt share: 43.47% SLVT, limit at most 35.00%``, then ``FAIL``
   * - scan shift
     - ``make scan-shift CHECK_DEF=DIR/final.def VERIF_DIR=...``
     - The SI pin of ``u_transform.out_np[15]`` taken off its net in the routed DEF
     - ``SCAN FAIL: chain  3 expected 1136 flops, not inverting; output follows no delay of the input (1200 of 1200
       shifts differ)``
   * - reset from X
     - ``make reset-x RESET_X_FILES=...``
     - The reset of ``iter_done`` removed from a copy of the control unit
     - ``RESET-X FAIL [3.570 ns] both resets: src_ready 0 tgt_ready 0 iter_done x``
   * - route check
     - ``make route-check FLOW_DIR=DIR``
     - Two router violations (a short on M3 and a spacing fault on M2) written into the ECO stage's DRC report
     - ``check_route: FAIL 2 router violations, and no montargis_icp:routing row is pending``
   * - route check
     - same
     - Worst setup slack of the ECO stage's timing report set to -12.4 ps
     - ``check_route: FAIL setup slack -12.4 ps, and no montargis_icp:slack row is pending``

On the good input every check passed with these lines:

========================  ========================================================================================
check                     line printed on route_mac7_02
========================  ========================================================================================
floorplan                 ``11 passed, 0 failed``, with ``PASS utilization: 63.08% of 85929.7 um2``
placed                    ``16 passed, 0 failed``, with ``PASS scan_chains: 16 chains, 17529 flops``
clock tree                ``PASS insertion: latest 337.8 ps`` and ``PASS skew: 29.6 ps``, ``check_clock: PASS``
slice sites               ``PASS slice_sites: 9007 registers, farthest 0.000 um from its site``
gated share               ``16617 of 17529 flops behind clock gates, 94.80%``, ``gated share: PASS``
SLVT share                ``13.06% SLVT, limit at most 35.00%``, ``slvt share: PASS``
scan shift                ``SCAN PASS: 16 chains``, ``scan-shift: PASS``
reset from X              ``RESET-X PASS`` from X and from three random states, ``reset-x: PASS``
route check               ``0 router violations``, setup +15.6 ps, hold +8.9 ps, ``check_route: PASS``
========================  ========================================================================================

Netlist checks took a layout from elsewhere
-------------------------------------------

The netlist of the scan shift and share checks was made by a pattern rule whose source was always
``build/flow/<name>.def``, whatever folder ``CHECK_DEF`` named. With ``CHECK_DEF`` pointing at a faulty copy,
``make -n gated-share`` showed the whole layout flow run into ``build/flow`` and its ``final.def`` converted, so the
check would have passed on the layout of another run. The scan report also came from ``build/flow`` alone. The rule
now converts ``CHECK_DEF`` itself and keeps a stamp of its path and checksum, so that a layout of the same name from
another folder is converted again, and the scan report is taken from the layout's own folder::

    -SCAN_REPORT ?= build/flow/reports/scan_chains.rpt
    +SCAN_REPORT ?= $(dir $(CHECK_DEF))reports/scan_chains.rpt
    ...
    -$(VERIF_DIR)/netlist/%.v: build/flow/%.def tests/netlist/def_to_verilog.tcl
    +$(VERIF_DIR)/netlist/%.def.sha256: $(CHECK_DEF) FORCE
    +	$(call stamp,sha256sum $(CHECK_DEF))
    +.PRECIOUS: $(VERIF_DIR)/netlist/%.def.sha256
    +
    +$(VERIF_DIR)/netlist/%.v: $(VERIF_DIR)/netlist/%.def.sha256 tests/netlist/def_to_verilog.tcl
     	@mkdir -p $(@D)
    -	PLATFORM_DIR=$(CHECK_PLATFORM) NETLIST_DEF=$< NETLIST_OUT=$@ \
    +	PLATFORM_DIR=$(CHECK_PLATFORM) NETLIST_DEF=$(CHECK_DEF) NETLIST_OUT=$@ \

A layout in ``build/flow`` is still made by the flow first, as before. The results in the table above were taken
with the fixed rule.

Routing layer check stopped at the first wire
---------------------------------------------

The routing layer check asked each signal wire for ``getShapes``, a method that a dbWire does not have, so the first
DEF that held any signal wire stopped the session::

    Error: check_floorplan.tcl, 358 Invalid method. Must be one of: configure cget ... getShape getSegment ...
    FAIL session: openroad ended with 1

The check still failed, but it judged nothing on such a DEF, and it could not pass on a layout that holds a pre-routed
net on an allowed layer. It now walks each wire with a ``dbWireDecoder`` and names the net and layer, as in the line
of the table.

Notes
-----

One extra MAC cell (the components of cell 6 copied once) raised the floorplan utilization to 63.72%, which is
inside the 1% tolerance, and the check passed it as it should. The table's case copies the cell three times.

The gated-clock buffers and gates of ``u_accumulator`` alone at RVT gave 363.0 ps of insertion and 54.8 ps of skew,
both inside their limits, so the clock check passed that copy. The table's skew case adds SLVT under ``u_sampler``,
which holds the earliest sinks.

A first clock tree fault swapped three BUFx24 buffers for BUFx2. The routed wires then ended away from the new cells'
output pins, extraction wrote a parasitics file that the timer could not read (``STA-1670``), and the check failed
without judging the tree. The LVT to RVT swap keeps every pin where the router left it.

A renamed port ends the session at the first name that the constraints can't find, so the FAIL line says that the
constraint check did not run and the name follows in the lines printed after it.

Hold padding table and threshold recovery
-----------------------------------------

The hold padding table of ``make hold-padding`` (release 1.1) was given an FF table cut to its first 99 loads against
the full SS table of route_mac7_05, and a parasitics file that does not exist. Both runs failed (exit 1 and 2)::

    hold_padding: FAIL, the two corners list different loads
    hold-padding: FAIL, build/flow/final.v or build/flow/none.spef is missing

The threshold recovery stops the layout run when a round leaves any end under its margins. In recover_mac7_04
(runs/hold_mac7.rst) its first two versions took back too few swaps and stopped there, with the worst path printed::

    Error: recover.tcl, 139 vt_recovery: margins missed after the round at 25 ps by paths that no swap of this round holds

Not checked
-----------

The clock slew part of the clock check never runs, because the functional constraints set no clock-path transition
limit. The layout settings check was made to fail only through a copy of the scripts, since the check reads the
settings beside itself and no make variable points elsewhere. The idle power check was not part of this run. With the
reset fault the target stopped after the run from X, so its random-state runs were not seen on the faulty RTL.

Spare cells
-----------

``make spares`` (release 1.2) was run on the routed layout of signoff_mac7_04 (commit 912d3d3), where every item
passed, and on faulty copies of its inputs, run as ``openroad scripts/check_spares.tcl`` with the same variables
that the target sets. Each copy failed (exit 1) on the items that its faults touch, and every item failed at least
once. The first copy, of the layout of spares_mac7_01, moved one spare inverter by 0.216 um, took another's input off
its tie net and put a third one's output on that net::

    FAIL placement: 0 spares missing, 1 resized, swapped or moved: {spare_accumulator_01_invx2_19 (... at 188.190 4.860 R0, now ... 188.406 4.860 R0)}
    FAIL tied: 1 spare inputs not on a tie cell of their island spare_accumulator_01_invx2_18/A
    FAIL open: 1 spare outputs drive a net {spare_accumulator_01_invx2_17/Y drives spare_accumulator_01_tie_1}

The second moved a spare flop's clock pin from its leaf net to its island's tie net, and a spare input to the tie net
of the next island, with the reach lowered to 45 um::

    FAIL tied: 1 spare inputs not on a tie cell of their island spare_accumulator_01_nand2x1_8/A
    FAIL ties: 1 tie outputs reach beyond their island {spare_accumulator_02_tielox1_20/L feeds spare_accumulator_01_nand2x1_8}
    FAIL clock: 1 spare flop clocks not on the clk_core tree spare_accumulator_01_dffhqnx1_0/CLK
    FAIL flop_reach: 17914 sequential cells, farthest 49.9 um from an island with a flop (u_jacobian.big_gy\[31\]$_DFF_P_), limit 45 um

The third gave the unchanged layout a record without two of its spares, with the reach lowered to 40 um::

    FAIL listed: 2 spare cells not in the record spare_accumulator_03_nand2x1_8 spare_accumulator_03_nand2x1_9
    FAIL reach: 17914 sequential cells, farthest 43.8 um from an island (u_band_buffer.d_data\[291\]$_DFF_P_), limit 40 um

A lowered reach is a changed limit rather than a faulty layout. It shows only that the two reach items can fail.

Release 1.3 change
------------------

Each check that release 1.3 adds was run once on a faulty input, on the changed layout of this session's build.

``make eco-spares`` (``SPARES_USED``): a copy of the mapping record that swaps the two input nets of one spare in
use fails the new item, and the target exits 1::

    FAIL used: 2 spares in use not wired as recorded {spare_accumulator_06_nand2x1_8/A is not on _5022_} {spare_accumulator_06_nand2x1_8/B is not on _5021_}
    spares: FAIL

eco/route_violations.py: the routing session's report with one short of a tapped net against a neighbour added, as
sign-off's routing check had found it in one run, exits 1 and names the short::

    route_violations: 334 in the session: 179 on pins taken off a tapped net, 0 within 0.5 um of a tap pin, 154 of minimum area on tapped nets, 1 left
    route_violations: Short net:_5035_ net:u_ring_node._0183_ at (282.8470, 18.0000) on M2

eco/status_final.tcl: a copy of the changed layout without the wiring of ``eco_status_bit4`` exits 1::

    eco_final: eco_status_bit4 has no wiring
    eco_final: FAIL, 1 nets without wiring

The timing report of ``make eco-timing`` was seen to fail on a missing summary, when its script stopped on a net
without a constrained path (``eco-timing: FAIL, no summary in build/eco/flow/reports/timing_SS_func.txt``).

Route check and the pending list
--------------------------------

Run routecheck_1600_01 held two faulty reports to the route check: a router report with two ``violation type``
entries and a timing report with ``worst slack max -42.0`` and ``worst slack min -7.5``. With the check and the
pending list of commit e66f451, whose only row is the key ``*``, both counted as listed::

    check_route: 2 router violations in bad.drc
    check_route: worst setup slack -42.0 ps, worst hold slack -7.5 ps
    check_route: PASS

The pending list now holds no row, and the check counts a row only where its key is the item itself
(``montargis_icp_1600:routing`` or ``montargis_icp_1600:slack``), a part of it, or ``montargis_icp_1600:*``. Against
the new list the same reports fail, and the target exits 1::

    check_route: FAIL 2 router violations, and no montargis_icp_1600:routing row is pending
    check_route: FAIL setup slack -42.0 ps, and no montargis_icp_1600:slack row is pending
    check_route: FAIL hold slack -7.5 ps, and no montargis_icp_1600:slack row is pending

Each fault alone fails its own item, clean reports (no violation, +17.0 and +5.2 ps) pass, and a list with rows
``montargis_icp_1600:routing`` and ``montargis_icp_1600:slack``, or the single row ``montargis_icp_1600:*``, lets the
faulty reports pass.

Clock check on the sign-off-matched extraction
----------------------------------------------

The clock check now times the tree on the extraction of ``flow/extract.tcl``, with the platform's via resistances,
which matches sign-off's. Run clockcheck_1600_01 (commit 15d4de7, four threads) held it to the layout of
repair_1600_01 and to a copy of that layout's DEF in which every ``clkbuf_`` cell was swapped from LVT to RVT on its
own footprint (1,394 cells), each extracted by the target itself::

    make clock-check
    make clock-check FLOW_DIR=build/h_checks/rt_clock_rvt -o build/h_checks/rt_clock_rvt/final.def

The good layout passed (insertion 297.8 to 336.0 ps, skew 38.1 ps). The faulty copy failed, exit 2::

    FAIL insertion: latest 419.6 ps at u_jacobian.timeline\[26\]$_DFF_P_/CLK (limit 380)
    PASS skew: 55.4 ps, earliest 364.1 ps at u_sampler.u_fraction_delay.chain\[0\].value\[3\]$_DFF_P_/CLK (limit 60)
    check_clock: FAIL
    clock-check: FAIL

The skew part was not shown failing on this extraction; it was shown failing in run checks_mac7_01 above.
