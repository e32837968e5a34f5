# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# Place decap near the loads before the wires are drawn
source [file join [file dirname [info script]] decap.tcl]
insert_decap_cells 9_route
check_placement -verbose

# Route on the guides of the global route, signals up to M7
detailed_route -output_drc $::env(FLOW_DIR)/reports/9_route.drc.rpt -verbose 1
check_antennas

write_db $::env(FLOW_DIR)/9_route.odb
