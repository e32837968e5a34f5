Third netlist, placed and with its clock tree
=============================================

The RTL of commit 968697d was synthesized with the project's synthesis script into a scratch folder, before the
shared netlist was rebuilt, and taken through ``make cts`` with the flow of commit e0291ee. It has 108,835 cells
and 23,046 flops, and synthesis estimated the clock as met with 4 ps to spare.

Result
------

The core came out at 374.9 x 249.8 um (cells 18,349 um2 after the scan swap). The placed design meets the
placement target, and setup after the tree is where the earlier netlists were:

========================  ===============  ===============
figure                    placed           after the tree
========================  ===============  ===============
setup WNS (ps)            -28.6            -58.4
setup TNS (ns)            -0.12            -1.63
hold WNS (ps)             +3.4 (ideal)     +3.3
cells                     122,456          125,729
hold buffers                               1,362
tree latency, skew (ps)                    319-352, 32.3
edges over 75%            267
========================  ===============  ===============

``make check-floorplan`` passed all 16 items, the 12,187 slice-planned registers among them. The two worst
endpoints are again the first stage of a Booth multiplier: the Jacobian's ``late_unit[1].u_product`` (-28.6 ps,
an XOR2 Booth select with a fan-out of 12, then five full-adder steps) and the MAC cell's ``sum_1`` (-24.2 ps). The
other units have 7 ps or more.

Not checked
-----------

This netlist was not the shared one, so it is a forecast. Routing and extraction were not run.
