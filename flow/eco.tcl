# Timing ECO on the routed design

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# Judge the routed design on the flow's own extraction
read_extracted 11_eco_before

# Give the reset pins the hold check that the shift mode puts on every port, from the mean arrival of their clock
foreach {port clock} {rst_core_n clk_core rst_ring_n clk_ring} {
  unset_path_exceptions -hold -from [get_ports $port]
  set_input_delay -min 0 {*}[at_mean_arrival $clock] [get_ports $port]
}

# Judge slew and load with the scan enable free, since the constant of the functional mode hides its edges
unset_case_analysis [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports scan_en]
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]

# Find the inputs that reach logic without a buffer
set bare_inputs {}
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend bare_inputs [get_full_name $port]
      break
    }
  }
}
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses, %d bare inputs" \
        [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $slew_misses $cap_misses [llength $bare_inputs]]

# Keep 20 ps of setup and 10 ps of hold on the flow's extraction. Sign-off's extraction read up to 4.7 ps worse, and
# routing the repaired nets took up to 4.9 ps more of hold from the SRAM write data, whose new wires the repair
# only estimates.
set setup_margin 20e-12
set hold_margin 10e-12
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin || $slew_misses > 0 || $cap_misses > 0 || [llength $bare_inputs]} {
  # Note each cell's master and place, and each net's pins, to find what the repair touches
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set net_pins [dict create]
  foreach net [$block getNets] {
    dict set net_pins [$net getName] [llength [$net getITerms]]
  }

  # Repair on the extracted wires inside an incremental route
  remove_fillers
  global_route -start_incremental
  foreach port $bare_inputs {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $port -buffer_name input_eco
  }
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin [expr {$setup_margin * 1e12}]

  # Pad hold with delay cells. The earlier stages pad to no margin on estimated wires, which read hold worse than
  # these. A delay cell drives weakly, and one in front of an SRAM pin broke the slew limit, so slew is mended after
  # each round of padding, and the last word goes to slew. The new wires are only estimated here, and one ended
  # 1.4% over the limit once routed, so the slew repair keeps 10% in hand.
  foreach round {1 2} {
    unset_dont_use [get_lib_cells */HB*xp67_*]
    repair_timing -hold -hold_margin [expr {$hold_margin * 1e12}] {*}$hold_options
    set_dont_use [get_lib_cells */HB*xp67_*]
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10
    set_case_analysis 0 [get_ports scan_en]
  }

  # Move only new and resized cells, the others held in place
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take up the wires of every net whose pins changed or moved
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
          [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]]} {
      dict set touched $name $net
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [dict size $touched] nets touched, $destroyed wires taken up"
  global_route -end_incremental

  # Route the touched nets, then fill and connect the supplies again
  detailed_route -output_drc $::env(FLOW_DIR)/reports/11_eco.drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
} else {
  puts "eco: nothing to repair"
}

# Save the design before extraction, and its DEF for the extraction of the recovery stage
write_db $::env(FLOW_DIR)/11_eco.odb
write_def $::env(FLOW_DIR)/11_eco.def

read_extracted 11_eco
report_stage 11_eco extracted

# Stop where a slew or load limit is still broken, with the scan enable free
unset_case_analysis [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts "eco: after, $slew_misses slew and $cap_misses capacitance misses"
if {$slew_misses > 0 || $cap_misses > 0} {
  report_check_types -max_slew -max_capacitance -violators
  error "eco: limits broken after the repair"
}
report_final 11_eco
report_clock_sinks 11_eco
