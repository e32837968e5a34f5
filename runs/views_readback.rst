Hand-off views and their read-back
==================================

``make views`` writes the views of montargis_icp from the routed database and reads each one back in the tool that
a user of the block would open it with. Run views_mac14 took the routed mac14 layout kept in build/ref_mac14, an
older netlist on a larger outline than the planned one, on 2026-12-24 with 4 threads::

    make views VIEW_DIR=build/h_views/views FLOW_THREADS=4 VIEW_DB=build/ref_mac14/11_eco.odb \
      VIEW_GDS=build/ref_mac14/final.gds VIEW_NETLIST=build/ref_mac14/final.v

Without these variables the target reads build/flow/11_eco.odb, final.gds and final.v and writes build/views. It
takes the layout as it lies and never starts a layout run. A GDS or netlist older than the database fails the step,
because it belongs to an earlier layout.

Views
-----

=========  ===========================================  ================================================================
view       files                                        content in views_mac14
=========  ===========================================  ================================================================
GDS        ``montargis_icp.gds``                        the flow's merged GDS, with the 12 SRAMs as black boxes
LEF        ``montargis_icp.lef``                        366 signal pins (260 on M4 at the west edge, 106 on M5 at the
                                                        south edge), VDD and VSS on their M8 and M9 straps, M1 to M7
                                                        obstructed over the whole block, 3,032 lines
netlist    ``montargis_icp.v``                          126,995 cells, no supply connections
netlist    ``montargis_icp_physical.v``                 869,826 cells with the 742,831 fill and tap cells, supplies
                                                        connected
SPEF       ``montargis_icp_{slow,typical,fast}.spef``   one extraction of 138,901 nets, the three names linked to it
SDC        ``func.sdc``, ``shift.sdc``                  the constraints as they are
Liberty    ``montargis_icp_{slow,typical,fast}.lib``    one cell with 698 timing edges, one corner's libraries per
                                                        session
=========  ===========================================  ================================================================

The kit has one set of extraction rules with a single model, so the SS, TT and FF parasitics are the same RC. The
views extract once and link the three corner names to that file. The timing models differ as they should: at the
smallest load, ``iter_done`` follows ``clk_core`` by 457.7 ps at SS, 336.1 ps at TT and 267.5 ps at FF.

Read-back
---------

Every read-back prints a line that starts with ``views: PASS`` or ``views: FAIL``, and the target keeps its log in
``readback/`` only when it passes. A crash or a missing line fails it too.

=====================  ==========  ===============================================================  ========
read-back              tool        views_mac14                                                      time
=====================  ==========  ===============================================================  ========
netlists               Python      the two differ in exactly the 742,831 cells that connect to the  16 s
                                   supplies alone, and the physical one holds the same cells as
                                   the flow's ``final.v``
abstract and Liberty   OpenROAD    block placed in a 419.2 x 294.3 um parent and linked at each         2 s each
                                   corner, 366 pins on both sides, 1,396 arcs in 698 edges (295
                                   setup, 293 hold, 106 clock to output, 2 period, 2 width)
GDS against LEF        KLayout     outline 379.188 x 254.34 um as the LEF's SIZE, metal, pin        8 s
                                   shape and label at all 424 shapes of the 368 pins
timing                 sta         139,168 nets, every net with a load annotated, no                82 s
                                   unconstrained endpoint
=====================  ==========  ===============================================================  ========

The whole target took 2 min 26 s from an empty folder, of which the layout session took 8 s (4.9 s extraction), each
timing model 9 to 10 s and the timing read-back most of the rest, at 2.1 GB. Run views_flow read the layout in
build/flow written on the same day, on its smaller outline (363.528 x 243.54 um), and passed every read-back in
1 min 51 s: 95,423 and 740,241 cells, 103,853 nets, the same 366 pins and 698 edges.

Findings
--------

``write_abstract_lef`` gives the supplies only the M9 pins of the grid, and ``-bloat_occupied_layers`` covers
every layer in use, M8, M9 and the six implant layers included. A parent could then neither reach the M8 straps nor
route over the block on M8 and M9. The views now add the M8 straps to the VDD and VSS pins before the abstract is
written, and keep the obstructions of M1 to M7 alone. The abstract read-back fails when a supply pin lacks M8 or M9,
or when another layer is obstructed.

``write_verilog`` without ``-include_pwr_gnd`` still writes the fill and tap cells. The logical netlist therefore
leaves out, with ``-remove_cells``, every master without a signal pin. The read-back finds the physical cells by
their connections alone, so a logic cell dropped by mistake shows up.

``report_parasitic_annotation`` counts 282 drivers without parasitics. They have no wire to annotate: 262 full
adder outputs (``CON``, ``SN``) drive nets without a load, and the read bits 34 to 38 of the four field-2 SRAMs are
unused (16 open, 4 on nets without a load). The read-back counts such drivers apart and fails on any driver whose
net has a load.

``check_setup -unconstrained_endpoints`` lists the D pins of ``u_control.u_reset_sync.stage[0]`` and
``u_ring_node.u_reset_sync.stage[0]``. Their only constraint is the ``set_max_delay`` from ``rst_core_n`` and
``rst_ring_n``, which have no input delay in the functional mode, and ``report_checks`` times them with 524.9 and
556.0 ps of slack. The read-back counts an endpoint with a slack as held by its exception and fails on any other.

``write_timing_model`` warns that it leaves out exceptions with ``-through`` or ``-to``. In the functional
constraints these are the bounds between the two clocks. Every arc of the model relates a port to its own clock
(the clk_ring chain's scan ports to clk_ring), so none of them crosses.

Bad inputs
----------

Each read-back was run once on a broken copy of the views, made with links to the good files so that only the
broken view is newer::

    cp -al build/h_views/views build/h_views/bad
    awk '$1=="PIN" && $2=="scan_in[3]"{skip=1} !skip{print} skip && $1=="END" && $2=="scan_in[3]"{skip=0}' \
      montargis_icp.lef > cut.lef                                              # LEF without scan_in[3]
    sed 's/^  cell ("montargis_icp")/  cell ("montargis_icp_spare")/' montargis_icp_slow.lib  # no cell to link
    awk '$2=="hold25812"{skip=1} !skip{print} skip && /;$/{skip=0}' montargis_icp.v     # one buffer fewer
    awk '$1=="*D_NET" && $2=="*138848"{skip=1} !skip{print} skip && /^\*END/{skip=0}' \
      montargis_icp_slow.spef                                                  # net25421 cut
    grep -v 'named ports iter_done' func.sdc                                   # no output delay on iter_done
    make -k build/h_views/bad/readback/abstract_slow.log build/h_views/bad/readback/gds.log \
      VIEW_DIR=build/h_views/bad VIEW_DB=build/ref_mac14/11_eco.odb ...

The GDS lost the label of ``src_valid`` through a short KLayout script that erases that text on M4's label layer
and writes the layout again.

==============================  =============================================================================
bad input                       output
==============================  =============================================================================
LEF without ``scan_in[3]``      ``views: FAIL abstract at slow, pin scan_in[3] of the Liberty is missing from
                                the abstract``
same, GDS read-back             ``views: FAIL GDS, labels that name no pin of the abstract: 1, e.g.
                                scan_in[3]``
Liberty with the cell renamed   ``views: FAIL abstract at slow, u_block links to no cell of the Liberty``
GDS without a label             ``views: FAIL GDS, pin src_valid: no label at the abstract's place``
logical netlist without a cell  ``views: FAIL netlists, cells with signals missing from the logical netlist: 1,
                                e.g. hold25812``
SPEF with net25421 cut          ``views: FAIL timing, net of hold25812/Y has no parasitics (loads: 1)``
SDC without an output delay     ``views: FAIL timing, endpoint iter_done is unconstrained``
==============================  =============================================================================

Before each break, the same read-back printed its pass line of the table above, for example::

    views: PASS abstract at slow, 366 signal pins (260 west, 106 south), VDD on M8 and M9, VSS on M8 and M9,
      1396 arcs in 698 edges (295 setup, 293 hold, 106 Reg Clk to Q, 2 period, 2 width)
    views: PASS timing at slow, 139168 nets, 282 drivers without parasitics (266 on nets without a load,
      16 unconnected), 0 unconstrained endpoints and 2 more held by path delay exceptions alone

and after it, make stopped on the target::

    views: FAIL, see build/h_views/bad/readback/timing.log.part
    make: *** [flow/flow.mk:221: build/h_views/bad/readback/timing.log] Error 1

Not checked
-----------

The M4 and M5 pins lie inside the obstruction of their layer, as ``-bloat_occupied_layers`` writes them, and no
parent was routed to them. The timing models were linked and counted, not compared with the flat timing of the
block. The timing read-back reads the functional constraints at SS only, and the shift constraints are copied
unread. The GDS is compared with the LEF at its outline and pins alone, and the SRAMs in it are black boxes.
