Clock trunk rule and leaf estimate before routing
=================================================

Runs route_mac14_01 to route_mac14_04 took the placed database of cts_mac14_03 through the new stages (clock tree,
global route, detailed route, fill) to judge the clock tree on extracted wires. Each run changed only the clock tree
stage. Every run routed with no overflow and no router violation.

Double width on the trunk
-------------------------

route_mac14_01 gave the trunk nets (from each clock pin down to the gates and the leaf drivers, 794 nets) a rule of
double width and double spacing. The router kept none of it::

    [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width and are written as taper,
    without the rule's spacing, since the cuts under them have to be as wide as the metal, or the layer's table
    of widths lacks theirs.
    [INFO DRT-9922] 32008 um of the wire of nets with a non-default rule are written as TAPER.

The technology LEF allows only the widths 0.032, 0.16, 0.288, 0.416 and 0.544 um on M6 (LEF58_WIDTHTABLE), and
M7 alike, so a 0.064 um wire is illegal there. A rule with the default width and double spacing was kept on all but
158 um near pins in route_mac14_02 and later. The trunk stays on M6 and M7, the clock layers of the settings, which
hold only the nets that reach no register or macro.

Leaf wire estimate
------------------

In route_mac14_01 the tree builder reported 321-349 ps and 28 ps of skew, and extraction gave 333-392 ps and 58 ps
(late arrivals with the 5% derate). Leaf nets are routed mostly on M2 and M3, while the estimate of the flow priced
clock wires as M5. Larger clusters with a slew aim of 45 ps (route_mac14_02) and a tree of BUFx16f and BUFx24 alone
(route_mac14_03) did not shorten the tree (327-360 and 329-360 ps at the builder) and cost setup slack.
route_mac14_04 kept the first tree's options and priced leaf wires as M3 in the clock stage, which moves the repair
after the tree rather than the tree.

========================  ==============  ==============  ==============
figure                    route_mac14_01  route_mac14_02  route_mac14_04
========================  ==============  ==============  ==============
trunk rule                2x width, taper 2x spacing      2x spacing
clusters                  24, 40 um       32, 60 um       24, 40 um
global route WNS (ps)     +1.3            -52.3           +7.0
extracted WNS (ps)        -6.5            -40.3           +5.6
extracted hold (ps)       n/a             +4.3            +0.5
clk_core arrival (ps)     333-392         332-387         328-375
clk_core skew (ps)        58.2            54.5            47.7
cells                     144,432         145,386         145,231
========================  ==============  ==============  ==============

Arrivals are the flow's own extraction at the slow corner, rising edge, with the late derate. The SRAM clock pins
stay on their bank gates: each gate drives only its three macros, which arrive at 357-375 ps among flops at
350-381 ps in the first tree, so the tree builder balances them with the flops here.

Not checked
-----------

These runs used an older netlist, so their figures are a forecast for the next one. Sign-off was not run on them.
