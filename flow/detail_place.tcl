# Detailed placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 6_placed
report_final 6_placed
write_db $::env(FLOW_DIR)/6_placed.odb
write_def $::env(FLOW_DIR)/6_placed.def

# Estimate congestion by a global route that is not kept
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $::env(FLOW_DIR)/reports/6_placed.congestion.rpt
