First routed layout and whole sign-off
======================================

The RTL of commit 245ddec was synthesized and taken through every stage of the flow (``make gds``, then ``make
views``), and sign-off ran whole on the routed DEF and its GDS (``signoff run signoff/montargis_icp.toml -j 4``,
both modes, SS, TT and FF).

Layout
------

The core is 374.868 x 250.020 um (93,724.5 um2) inside a die of 379.188 x 254.340 um (96,443.7 um2), at 63.0%
utilization with the scan flops. The chain from synthesis to GDS took under 6 minutes on 8 threads, the whole
sign-off 75 minutes, most of it DRC, gate simulation and the routing check's tiles.

========================  ===========  ===========  ===========  ===========  ===========
figure                    placed       clock tree   global rt.   routed       sign-off
========================  ===========  ===========  ===========  ===========  ===========
setup WNS (ps)            -32.6        -42.0        +24.4        +38.2        +46.1 (SS)
setup TNS (ns)            -0.56        -3.40        0            0            0
hold WNS (ps)             +1.2         +2.1         +10.0        +0.8         -3.9 (FF)
cells                     124,217      127,531      130,643      130,643
overflow, DRC                                       0            0            0
========================  ===========  ===========  ===========  ===========  ===========

The flow's figures use both corners with the flow's own extraction. The global route overflowed nowhere (702 gcell
edges over the adjusted capacity, all with free tracks), and the detailed route ended with no violation. The clock
tree was measured by ``make clock-check`` on the routed DEF, extracted at SS with the late derate:

========================  ==========  =======
figure                    measured    limit
========================  ==========  =======
clk_core insertion (ps)   297.4-335.5  380
clk_core skew (ps)        38.1        60
clk_ring (ps)             192-199
port registers (ps)       17.8 from the mean (flow)
worst tree slew, SS (ps)  60.1
========================  ==========  =======

``make slice-check`` held all 12,200 slice-planned registers at their sites, and the netlist checks passed: 95.54%
of flops behind clock gates, 21.92% SLVT.

Sign-off
--------

Setup met at every corner (SS +46.1 ps, TT +134.0, FF +177.0). LVS, routing, antenna, grid, IR, placement,
macros, power, corners, clocks, gate simulation and equivalence passed, and their pending rows were dropped. It
failed on::

    fail rule/M6.W.2: 321 of 'Max. vertical width of M6 : 640nm' at (121.45, 38.56) in montargis_icp,
         (126.85, 38.56) in montargis_icp, (121.26, 27.76) in montargis_icp and 318 more

    fail slew/func/SS: 18 pins over; worst u_band_buffer.g_row_parity[1].g_column_parity[1].u_bank_gate.u_icg/SE
         0.4167 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: tgt_data[22]
    fail hold/func/FF: -0.003881 ns (at least 0), u_band_buffer.pair_odd[83]$_DFF_P_/QN to
         u_band_buffer.g_row_parity[1].g_column_parity[1].g_field[2].u_sram.u_macro/wd_in[5]; 5 of 45044 endpoints miss
    fail hold/shift/FF: -0.032224 ns (at least 0), rst_core_n to u_control.u_reset_sync.stage[0]$_DFF_P_/D

and on the constraints and configuration (unread inputs, the clk_ring chain's scan ports timed on clk_core, a
crossing entry, uncommented exceptions), which signoff/pending lists.

Diagnosis and fix
-----------------

The functional constraints hold scan_en at 0, so the flow saw no edge on the scan enable tree and left 18 SE pins at
417 ps. The reset pins have no hold check in the functional constraints, and the shift mode gives every port one.
The SRAM hold miss is extraction: the flow's own read +0.8 ps where sign-off read -3.9 ps. The ECO stage now lifts
the case analysis on scan_en for its slew repair, gives the reset pins the shift mode's hold check, buffers bare
inputs, and reads sign-off's parasitics when ``FLOW_ECO_SPEF_DIR`` names them. On this layout it reported::

    eco: before, setup 44.9 ps, hold -32.0 ps, 18 slew and 0 capacitance misses, 2 bare inputs
    eco: 791 nets touched, 44 wires taken up

and it added 387 cells (384 hold buffers), routed with no violation and ended with setup +38.2 ps and hold +9.6 ps
on the flow's extraction. A trial of the same stage at a 660 ps period took setup from -15.8 to -0.3 ps.

The M6 markers sit 5.4 um apart along the M5 straps, on the rows of the M8 straps: each M5-to-M8 via stack has an
M6 pad as tall as the 0.8 um M8 strap, above the deck's 640 nm. M8 straps of at most 0.64 um would end them, at the
cost of a new IR drop figure; the grid is unchanged so far.

Commit 98861c0 then changed the constraints (the clk_ring chain's scan ports, the resets in shift mode, the
reserved stream bits), which resynthesized the design. Its layout (route_mac14_06) routed with setup +16.8 ps and
no violation, and the ECO on the flow's own extraction mended a 25.9 ps reset hold miss, 66 slew misses and one bare
input. ``signoff run --only slack,electrical,structure,crossings,exceptions`` on it passed all five, whose rows were
dropped (setup +26.0 ps and hold +9.2 ps over every mode and corner)::

    figures: period_ns=0.714 setup_slack_ns=0.026005 hold_slack_ns=0.009244 exceptions=14 excepted_endpoints=1776

Not checked
-----------

The layout of route_mac14_06 has not had a whole run, so DRC and LVS of it are unchecked, and runs/signoff.csv
still has no recorded run.
