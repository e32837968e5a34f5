# Stage reports

proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
      incr cells
    }
  }
  estimate_parasitics -placement
  puts [format "stage %s: cells %d, cell area %.1f um2" $stage $cells $area]
  puts [format "stage %s: setup WNS %.1f ps, TNS %.1f ps" $stage \
          [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

proc report_final {stage} {
  set timing $::env(FLOW_DIR)/reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 20 -format end > $timing
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing
  report_tns -digits 1 >> $timing
  report_wns -digits 1 >> $timing
  report_worst_slack -max -digits 1 >> $timing
  report_worst_slack -min -digits 1 >> $timing
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
  report_unit_slack $::env(FLOW_DIR)/reports/$stage.units.rpt
  report_design_area > $::env(FLOW_DIR)/reports/$stage.area.rpt
  report_cell_usage >> $::env(FLOW_DIR)/reports/$stage.area.rpt
}

# Worst setup slack into the registers of each unit, the MAC cells apart
proc report_unit_slack {file} {
  set worst {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    set name [get_full_name $pin]
    set unit [lindex [split $name .] 0]
    if {[regexp {^u_accumulator\.[^.]*\[[0-9]+\]\.} $name]} {
      set unit mac_cells
    }
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
      dict set worst $unit [list $slack $name]
    }
  }
  set out [open $file w]
  puts $out [format "%-16s %10s  %s" unit "slack (ps)" "worst endpoint"]
  foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack name
    puts $out [format "%-16s %10.1f  %s" $unit $slack $name]
  }
  close $out
}
