# Timing ECO on the routed design

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# Judge the routed design on sign-off's parasitics of this layout where a run left them, else on the flow's own
set spef_dir [expr {[info exists ::env(FLOW_ECO_SPEF_DIR)] ? $::env(FLOW_ECO_SPEF_DIR) : ""}]
if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef
  puts "eco: parasitics of $spef_dir"
} else {
  read_extracted 11_eco_before
}
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
        [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $slew_misses $cap_misses]

if {$setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0 || $cap_misses > 0} {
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
  repair_design
  repair_timing -setup

  # Pad hold to 3 ps alone, since the earlier stages left their margin, and 10 ps here padded every end near
  # zero (1,523 buffers in a trial)
  repair_timing -hold -hold_margin 3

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

# Save the final design before extraction
write_db $::env(FLOW_DIR)/11_eco.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

read_extracted 11_eco
report_stage 11_eco extracted
report_final 11_eco
report_clock_sinks 11_eco
