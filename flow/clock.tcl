# Clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# Build both trees from strong LVT buffers, timed on the M5 wire estimate of the setup. The tool's own options,
# such as a skew bound, come from the tool make include.
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tool_options [expr {[info exists ::env(FLOW_CTS_OPTIONS)] ? $::env(FLOW_CTS_OPTIONS) : ""}]
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $tree_buffers -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 {*}$tool_options

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Report latency and skew one corner at a time, since the extremes over both mix a fast early with a slow late arrival
set clock_report $::env(FLOW_DIR)/reports/7_cts.clock.rpt
report_clock_latency -corner slow > $clock_report
report_clock_skew -setup -corner slow >> $clock_report
report_clock_latency -corner fast >> $clock_report
report_clock_skew -hold -corner fast >> $clock_report

# Repair setup, then hold at every corner, and legalize
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

report_stage 7_cts
report_final 7_cts
write_db $::env(FLOW_DIR)/7_cts.odb
write_def $::env(FLOW_DIR)/7_cts.def
