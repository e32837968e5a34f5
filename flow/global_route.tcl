# Global routing and repair on routed estimates

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Route with a quarter of each layer held back for the detailed router's access and the clock rule
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::env(FLOW_DIR)/reports/8_groute.congestion.rpt
estimate_parasitics -global_routing
report_stage 8_groute_before_repair global_routing

# Repair slew, setup and hold on the global routes, and route the changed nets again
global_route -start_incremental
repair_design

# Keep 15 ps of setup on the global routes, so that routing and sign-off's extraction leave 15 ps. Pad hold with
# delay cells to no margin, because the global routes read hold worse than the extracted wires, and the ECO pads
# what is left on the extraction.
repair_timing -setup -setup_margin 15
unset_dont_use [get_lib_cells */HB*xp67_*]
repair_timing -hold -hold_margin 0 {*}$hold_options
set_dont_use [get_lib_cells */HB*xp67_*]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair antennas on the global routes
repair_antennas
check_antennas

report_stage 8_groute global_routing
report_final 8_groute
write_db $::env(FLOW_DIR)/8_groute.odb
