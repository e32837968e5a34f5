# Stage reports

proc report_stage {stage {parasitics placement}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
      incr cells
    }
  }
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  puts [format "stage %s: cells %d, cell area %.1f um2" $stage $cells $area]
  puts [format "stage %s: setup WNS %.1f ps, TNS %.1f ps" $stage \
          [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts [format "stage %s: hold WNS %.1f ps" $stage [expr {[sta::worst_slack_cmd min] * 1e12}]]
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
    if {![string is double -strict $slack] || $slack > 1e6} {
      continue
    }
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

# Clock arrival at every sink of each clock at the slow corner, the registers of the ports against the mean,
# and the buffer tree of the scan enable
proc report_clock_sinks {stage} {
  set out [open $::env(FLOW_DIR)/reports/$stage.sinks.rpt w]
  foreach clock {clk_core clk_ring} {
    set arrivals {}
    set sink_arrival [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals [list $arrival [get_full_name $pin]]
      dict set sink_arrival [get_full_name [get_cells -of_objects $pin]] $arrival
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set total 0.0
    foreach entry $arrivals {
      set total [expr {$total + [lindex $entry 0]}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    puts $out [format "%s: %d sinks, arrival %.1f to %.1f ps, mean %.1f, skew %.1f" $clock [llength $arrivals] \
                 [lindex $arrivals 0 0] [lindex $arrivals end 0] $mean \
                 [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
    puts $out "  earliest [lindex $arrivals 0 1]"
    puts $out "  latest   [lindex $arrivals end 1]"
    set far 0.0
    set far_pin ""
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
      if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
      } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
      }
      foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $sink_arrival $name]} {
          set offset [expr {abs([dict get $sink_arrival $name] - $mean)}]
          if {$offset > $far} {
            set far $offset
            set far_pin $name
          }
        }
      }
    }
    puts $out [format "  port registers: farthest %.1f ps from the mean (%s)" $far $far_pin]
  }
  set enable [get_nets scan_en]
  set driven [llength [get_pins -of_objects $enable -filter "direction==input"]]
  puts $out "scan_en: port net drives $driven pins"
  close $out
}

# Extract the routed wires with the kit's rules and give them to the timer at both corners
proc read_extracted {stage} {
  set spef $::env(FLOW_DIR)/$stage.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
