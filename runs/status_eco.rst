STATUS change in metal (release 1.3)
====================================

Release 1.3 makes ``STATUS.REFUSED`` hold until it is read and adds ``STATUS.OVERFLOW`` (the interface, Status),
with the spare cells of release 1.2 on its routed layout. The RTL change is eco/status_rtl.patch, and its synthesis
is the reference of the change's equivalence. The layout change is ``make eco-layout`` (eco/status.tcl,
eco/status_route.tcl, eco/splice_def.py, eco/status_final.tcl), which starts from build/flow/12_recover.odb as the
flow of release 1.2 rebuilds it. The runs below were made in this session on the release 1.2 build; the last one
is the flow of commit bb57d79 and later.

Testbench
---------

eco/status_bench.patch adds the run ``+test=status +seed=7`` (16 us simulated) and checks ``OVERFLOW`` in every
read of ``STATUS`` of the other runs. On the patched RTL all 12 runs pass (sign-off's bench check, 16 of 16 items).
The patched testbench on release 1.2's RTL fails the runs ``status``, ``cases`` with ``wrap``, ``ring``,
``resets``, ``reset_start`` and both runs with ``lead1``, for example::

    writes RA, then STATUS twice: packet 3 (read of 02 at node 1) returns 00000000, expected 00000008
    START: STATUS 00000001, expected BUSY and REFUSED from before
    after iter_done: STATUS 00000002, expected 00000012

Checks that the two releases pass alike (a ring reset clears ``REFUSED``, a read at another node leaves it) cannot
fail there.

Mapping onto spare cells
------------------------

The script finds the registers by name (``u_ring_node.refused``, ``u_ring_node.results_valid``,
``u_ring_node.ring_out_data[4]`` and the 28 ``out_overflow`` bits) and the nets around them by structure, and
stops where a cell is not of the kind expected::

    eco: REFUSED u_ring_node._0089_, next u_ring_node._1341_, ring active net10486
    eco: STATUS index net14937 net4921, read strobe u_ring_node._0124_
    eco: RESULTS_VALID inverted u_ring_node._0046_, ring_out_data[4] next u_ring_node._1889_
    eco: 900 free spare gates
    eco: 33 spares used, 82 nets changed: tie 13 tapped 34 new 33 rewired 2

A spare is taken from the island nearest the middle of what it connects. The 33 spares and their inputs are
listed by ``make eco-spares`` (build/eco/flow/mapping.csv):

======================================  ====================  ===============================================
function                                cells                 islands
======================================  ====================  ===============================================
OR of one cell's four overflow bits,    NAND2, NAND2, NOR2    ``spare_accumulator_01``, ``_06``, ``_16``,
seven times                             each                  ``_02``, ``_15``, ``_17``, ``_03`` (cells 0 to 6)
join of cells 1 to 3 and 4 to 6         NAND3, NAND3, NOR2    ``spare_accumulator_16``, ``_17``
repeaters toward the west               BUFx2, BUFx2          ``spare_accumulator_15``, ``_06``
``OVERFLOW`` with cell 0 and            AOI21                 ``spare_jacobian_05``
``RESULTS_VALID``
read strobe of ``STATUS``               NAND3, INVx2          ``spare_accumulator_10``
next state of ``REFUSED``               AOI21, NOR2           ``spare_jacobian_01``, ``spare_jacobian_05``
``STATUS`` bit 4 into the ring          AOI22, INVx2          ``spare_jacobian_05``
======================================  ====================  ===============================================

The ring node's own island holds only the spare ``clk_core`` flop that it was given for reach, and is not the
nearest for any of these gates, so the ring-side logic lies in ``spare_jacobian_05``, ``spare_jacobian_01`` and
``spare_accumulator_10``, 5 to 25 um from the ring node's registers. No spare flop is used.

Three mappings were tried:

==================================================  ==================================================================
mapping                                             result
==================================================  ==================================================================
four bits beside each cell, joined by x1 gates      x1 ``NOR2`` over 93 um; not taken further
seven bits at a time at their loads nearest the     27 spares; an x1 ``NAND2`` over 130 um gave 374 ps of slew at SS,
ring node, one ``BUFx2``                            mended by a ``BUFx2`` (208 ps); sign-off's electrical check then
                                                    failed on two overflow bits' nets, whose x1 flops drive their
                                                    result read and now a 48 to 50 um branch (342 ps, limit 320 ps)
four bits beside each cell, two ``BUFx2`` toward    33 spares; at most 166 ps on the new nets and 259 ps on the nets
the west                                            that they read, at SS
==================================================  ==================================================================

The sign-off run of the second mapping is ecosignoff_mac7_01 below. New wire of the last mapping, per net, from
the routing session (build/eco/flow/wire_lengths.csv, 1,216 um in all)::

    eco_status_rest_repeat,new,115.61     eco_status_cell0_none,new,56.61    net4921,tapped,28.52
    eco_status_east_repeat,new,57.89      eco_status_cell3_none,new,44.25    _5041_,tapped,27.42
    by kind: new 524.5 um, tapped 619.6 um (branches), tie 48.8 um, rewired 22.7 um

Routing and masks
-----------------

The routing session reads the edited layout, holds every unchanged net as special wiring, which the router keeps
as it is, and routes the changed nets on M2 and M3 (pin access on M1). It takes about 10 seconds. Four ways of
routing the 34 nets that gain a load were tried, each judged by sign-off's frozen and routing checks:

=====================================  ===========================================  ==================================
way                                    result                                       masks changed
=====================================  ===========================================  ==================================
route each again whole                 routing PASS, 0 router violations            M1 to M7, V1 to V6: the old
                                                                                    wiring of the tapped nets ran up
                                                                                    to M7 and was taken up
branch as a separate net from the      no access to the tap pin; with the pin's     not joined
nearest pin                            wiring left out, 10 violations left, among
                                       them branch against neighbour
branch on the net itself, the pin's    router clean, sign-off routing FAIL:         M1 to M3, V1, V2
wiring left out                        ``Cut Short/V1`` on 13 tap pins, a second
                                       cut beside the old one
branch to the M2 pad of the net's      sign-off routing PASS, frozen PASS with M4   M1 to M3, V1, V2
own via on its nearest pin             to M9 and V3 to V8 held
=====================================  ===========================================  ==================================

The last way is the flow. In one run it left a short of ``_5035_`` against ``u_ring_node._0183_`` beside the pad
on M2, which sign-off's routing check found (``Short/M2 ... at 282.847 18.009 um``). The router had reported it
too, and the first sort of the session's violations had taken it for one of the session's own. Now any violation
between two nets fails the session, and its tapped net is tapped at its next pin in a new session, three at most.

M1 to M3 change because the new wiring lies there, and V1 and V2 because its vias do. The ten tie nets and the
two next-state nets lose their old wiring, which lay on M1 to M3 alone. Every tapped net keeps its wiring, so M4
and every layer above are as in release 1.2, with the power grid.

Sign-off
--------

ecosignoff_mac7_01 was ``make eco-signoff SIGNOFF_JOBS=8`` from a clean checkout of 289568e, with the second
mapping. It rebuilt release 1.2's layout exactly (its final DEF equals that of the build used above, dates aside)
and failed on slew::

    PASS  frozen       19 of 19 items passed, 327 s
    PASS  bench        16 of 16 items passed, 365 s
    PASS  equiv        6 of 6 items passed, 367 s
    PASS  crossings    8 of 8 items passed, 420 s
    FAIL  electrical   11 of 13 items passed, 481 s
            fail slew/func/SS: 12 pins over; worst spare_accumulator_01_nand3x1_10/C 0.3422 ns (at most 0.32),
            u_ring_node._2164_/A2 0.3418 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 488 s

The 12 pins lie on two nets, the inverted outputs of ``out_overflow[2]`` and ``[3]`` of cell 1, each an x1 flop
that drives its result read 55 um away and now a 48 to 50 um branch to ``spare_accumulator_01``. The run was stopped
after the IR drop check, with gate simulation, mutants and DRC still running, and the third mapping followed.

ecosignoff_mac7_02, the same command at 48e016a with the third mapping, passed electrical and slack and failed on
one net's parasitics::

    PASS  frozen       19 of 19 items passed, 282 s
    FAIL  parasitics   0 of 3 items passed, 422 s
            fail SS: 1 of 98559 loaded nets have no or partial parasitics (unrouted or open?): _5035_
    PASS  electrical   13 of 13 items passed, 423 s
    PASS  slack        36 of 36 items passed, 429 s

The branch of ``_5035_`` met its pad on M2 5 nm from the old via's centre, inside the pad's metal, so the two
wirings overlapped but shared no point. ecosignoff_mac7_03 (e1b211c) added, at the end of each net's wiring, a path
on M2 from the old via to the point where its branch meets the pad, and failed the same way on three nets
(``_5033_``, ``_5035_``, ``_5047_``). A layout reader joins a path to a net's wiring only where the path starts at a
point that the wiring already has, and the branches' own paths, appended in the router's order, started at the
spare's end. OpenROAD's extraction of that layout showed the same three nets in two pieces. The splice now writes
each branch from the old via outward, with the path on the pad first and every later path starting at a point
already written, reversing a wire where needed. The extraction of that layout has every one of its 98,559 nets in
one piece. Both runs were stopped once their parasitics check had failed.

ecosignoff_mac7_04 (67e7a64) ran whole and failed on one doubled cut::

    PASS  parasitics   3 of 3 items passed, 465 s
    PASS  electrical   13 of 13 items passed, 465 s
    PASS  slack        36 of 36 items passed, 467 s
    FAIL  routing
            fail rules/Cut_Short/V2: 1 ...: _5032_ at 282.933 15.471 um
    PASS  gatesim      24 of 24 items passed, 2733 s
    PASS  drc          3 of 3 items passed, 2764 s
    PASS  mutants      2 of 2 items passed, 2776 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL montargis_icp_status (not signed off): 28 passed; failed: routing

The branch of ``_5032_`` left its pad upward through a ``VIA23`` at the very place where the net's old wiring has
one, and the two cuts doubled. The splice now leaves out a branch via that the old wiring already has at the same
place, and the branch's paths start from it. Its project checks passed on that layout (clock tree, slices, spares,
timing of the new nets, scan flush, gated and SLVT shares, reset from X).

ecosignoff_mac7_05, ``make eco-signoff SIGNOFF_JOBS=8`` from a clean checkout of fb29f41, is the run of release
1.3. It rebuilt release 1.2's layout, made the change, wrote and read back the views, and signed off::

    PASS  frozen       19 of 19 items passed
            ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
            layer/M4 ... layer/M9, layer/V3 ... layer/V8: 0 changes
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed, 403 s
    PASS  slack        36 of 36 items passed, 408 s
    PASS  routing      6 of 6 items passed, 1303 s
    PASS  ir           2 of 2 items passed, 1780 s
    PASS  gatesim      24 of 24 items passed, 2716 s
    PASS  drc          3 of 3 items passed, 2800 s
    PASS  mutants      2 of 2 items passed, 2863 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS montargis_icp_status: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals: setup +17.2 ps, 14,618.2 um2, 88.28 mW, 88,533.6 um2 of die, 125 points per kcycle, and 0 cells added,
removed, moved and resized with 82 nets rerouted. Static drop is 1.87% on VDD and 1.58% on VSS. Against release
1.2's run signoff_mac7_04, setup, hold (+5.0 ps), area and the clock tree are unchanged, power rose by 0.004 mW and
the wire by 1,151 um.

=============================================  ==================  ==================
figure                                         ecosignoff_mac7_05  signoff_mac7_04
=============================================  ==================  ==================
setup slack, func SS                           +17.2 ps            +17.2 ps
hold slack, func FF                            +5.0 ps             +5.0 ps
new paths, worst setup and hold (SS, FF)       +2,879, +85.3 ps    none
slew, new nets and the nets they read (SS)     166.4 ps, 259.0 ps  none
power on the workload                          88.284 mW           88.280 mW
wire                                           899,594 um          898,443 um
cells, synthesized                             81,712              80,604
placed cells                                   91,171              91,171
=============================================  ==================  ==================

The project's checks on the same layout (``make eco-checks``): clock insertion 306.1 to 339.9 ps and 33.8 ps of
skew, slices 0.000 um, spares 33 in use and 987 free with 43.8 um and 49.9 um of reach, scan flush through 16
chains, 94.74% of flops gated, 5.21% SLVT, reset from X, and idle power at 9.15% of full load (4.099 of
44.810 mW at TT). ``make eco-signoff`` ended with ``eco-signoff: every part passed`` after 61 minutes.

On the same build, ``signoff run signoff/montargis_icp_status.toml --release`` (ecorelease_mac7_01, 55 minutes)
applied the release bars::

    PASS  gatesim      24 of 24 items passed, 3223 s
    PASS  mutants      2 of 2 items passed, 3283 s
    PASS  drc          3 of 3 items passed, 3284 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS montargis_icp_status: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off views
--------------

``make eco-views`` wrote release 1.3's views into build/eco/views from the changed database and read each back,
in the last run::

    views: PASS netlists, 91183 cells without and 622538 with physical cells, which differ in exactly the 531355 physical cells
    views: PASS GDS against the abstract, outline 363.528 x 243.54 um, 368 pins with metal, pin shapes and labels at their 421 shapes
    views: PASS timing at slow, 98725 nets, 1041 drivers without parasitics (150 on nets without a load, 891 unconnected), 0 unconstrained endpoints ...
    views: PASS abstract at slow, 366 signal pins (260 west, 106 south), VDD on M8 and M9, VSS on M8 and M9, 1396 arcs in 698 edges ...

Most of the 891 unconnected drivers are the open outputs of the spare gates and flops still free.

Unchecked and open
------------------

- Sign-off's DRC deck checks 185 of the layout's 925 windows of 10 um, as for release 1.2, and the run does not say
  which; the windows that the change crosses may not all be among them.
- The new paths from the overflow bits to ``ring_out_data[4]`` cross from ``clk_core`` to ``clk_ring`` and are
  bounded by the crossing's maximum delay of one ``clk_ring`` period; hold does not apply to them.
