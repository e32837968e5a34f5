# Setup repair on the placed design

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# Legalize first, so that repair works on real distances
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
report_stage 5_timing
write_db $::env(FLOW_DIR)/5_timing.odb
