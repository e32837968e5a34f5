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
