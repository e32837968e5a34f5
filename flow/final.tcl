# Fill and final reports

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Fill the rows with plain fillers, since decap cells laid after routing can break spacing to the wires
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
write_db $::env(FLOW_DIR)/10_final.odb
write_def $::env(FLOW_DIR)/10_final.def
write_verilog $::env(FLOW_DIR)/10_final.v

# Time on extracted wires at both corners
read_extracted 10_final
report_stage 10_final extracted
report_final 10_final
report_clock_sinks 10_final
