# Global placement and scan stitching

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# Place the cells around the planned registers, then the pins toward their loads, then the cells again for timing
# and routing
set place_density 0.60
global_placement -skip_io -density $place_density
source [file join [file dirname [info script]] pins.tcl]
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the chains on the final places, so that their wires pull no cell, and place the scan pins by them
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] pins.tcl]

report_stage 3_global
write_db $::env(FLOW_DIR)/3_global.odb
