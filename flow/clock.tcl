# Clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# Build both trees from strong LVT buffers. Leaf wires are priced as M3, where most of them are routed, since
# the M5 estimate of the other stages left 30 ps of skew to routing. The tool's own options, such as a skew
# bound, come from the tool make include.
# Each clock net behind a gate gets a root cell of its own. With BUFx24 alone offered there, 199 of the 227 gated
# nets had one, however few registers they reached, and drew 1.9 mW; offered from BUFx4f up, the roots are sized by
# their load and the clock network drew 0.74 mW less (power_1600_02). BUFx4f offered to the leaves as well slowed
# their edges and cost as much in setup repair as the tree saved (power_1600_01), so the leaves start at BUFx8.
set_wire_rc -clock -layer M3
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set root_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tool_options [expr {[info exists ::env(FLOW_CTS_OPTIONS)] ? $::env(FLOW_CTS_OPTIONS) : ""}]
clock_tree_synthesis -root_buf $root_buffers -buf_list $tree_buffers -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 -apply_ndr none {*}$tool_options

# Hold the spare flops now that the tree reaches them. The tree builder stops on a dont_touch register, so they
# stay free until here.
set block [ord::get_db_block]
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "clock: $spare_flops spare flops held"

# Give the trunk, from each clock pin down to the gates and the leaf drivers, double spacing. The width stays
# single, because M6 and M7 allow only the fixed widths of their tracks. The clock layers of the settings hold only
# nets that reach no register.
create_ndr -name clock_trunk -spacing *2
set trunk_nets 0
foreach clock {clk_core clk_ring} {
  set pending [list [$block findNet $clock]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
        set leaf 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    if {$leaf} {
      continue
    }
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
    lappend pending {*}$next
  }
}
puts "clock: double spacing on $trunk_nets trunk nets"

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

# Repair setup, then hold at every corner. Hold is padded with the kit's delay cells, which give more delay for
# their area than buffers, and to no margin, since the placement estimate reads hold worse than the routed wires do.
repair_timing -setup
unset_dont_use [get_lib_cells */HB*xp67_*]
repair_timing -hold -hold_margin 0 {*}$hold_options
set_dont_use [get_lib_cells */HB*xp67_*]
detailed_placement
check_placement -verbose

report_stage 7_cts
report_final 7_cts
report_clock_sinks 7_cts
write_db $::env(FLOW_DIR)/7_cts.odb
write_def $::env(FLOW_DIR)/7_cts.def
