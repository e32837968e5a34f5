# Electrical repair

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# Buffer the ports, then mend slew, capacitance and fanout, scan_en among them
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

report_stage 4_resize
write_db $::env(FLOW_DIR)/4_resize.odb
