# Timing ECO on the routed design

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] end_slacks.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# Read an extraction that matches sign-off's, then the constraints after the parasitics, as sign-off reads them.
# The reset pins get the hold check that the shift mode puts on every port, from the mean arrival of their clock.
proc read_extraction {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(FLOW_SDC)
  foreach {port clock} {rst_core_n clk_core rst_ring_n clk_ring} {
    unset_path_exceptions -hold -from [get_ports $port]
    set_input_delay -min 0 {*}[at_mean_arrival $clock] [get_ports $port]
  }
}

# Extract the layout as it stands with OpenROAD, as the flow's extraction stage does
proc extract_layout {name} {
  set def $::env(FLOW_DIR)/$name.def
  set spef $::env(FLOW_DIR)/$name.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_splash -exit -threads $::env(FLOW_THREADS) \
    [file join $::env(FLOW_SCRIPTS) extract.tcl] > $::env(FLOW_DIR)/logs/$name.log 2>@1
  return $spef
}
set ::env(FLOW_SCRIPTS) [file dirname [info script]]

# Keep 20 ps of setup and 5 ps of hold, and 5 ps more of hold at the SRAMs. The extraction is sign-off's, but the
# repaired nets are only estimated until they are routed. Routing them took up to 2.8 ps of hold from register ends
# that the repair left near the margin, and up to 7.6 ps from the SRAM write data.
set setup_margin 20e-12
set hold_margin 5e-12

# After the first round, repair only what the recovery's 17 ps of setup, hold or a limit would miss
set setup_kept 17e-12
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_master"] \
                       -filter "name == clk"]

# Repair in rounds, each judged on a new extraction of the routed layout, until nothing is left to repair
foreach file [glob -nocomplain $::env(FLOW_DIR)/reports/11_eco_round*] {
  file delete $file
}
read_extraction $::env(FLOW_DIR)/11_extract.spef
set rounds 3
# Route again, with their wires taken up, the nets that the router left with a violation, and stop if any is left
proc reroute_violations {report} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set names [dict create]
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source [regexp -all -inline {\S+} $sources] {
          if {[string match net:* $source]} {
            dict set names [string range $source 4 end] 1
          }
        }
      }
    }
    close $file
    if {[dict size $names] == 0} {
      return
    }
    puts "eco: [dict size $names] nets with router violations routed again, pass $pass: [dict keys $names]"
    global_route -start_incremental
    dict for {name unused} $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: the router's report names net $name, which the design does not have"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
  }
  error "eco: router violations left in $report after three passes"
}

for {set round 1} {$round <= $rounds + 1} {incr round} {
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
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses, %d bare inputs" \
          $round [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $slew_misses $cap_misses \
          [llength $bare_inputs]]

  # Compare the ends with the estimate of the round before, to measure what routing its repairs changed
  if {$round > 1} {
    lassign [compare_end_slacks $::env(FLOW_DIR)/reports/11_eco_round[expr {$round - 1}].ends.tsv \
               $::env(FLOW_DIR)/reports/11_eco_round[expr {$round - 1}].routed.tsv] compared loss
    foreach delay {max min} {
      lassign [dict get $loss $delay] worst name
      puts [format "eco: routing round %d took up to %.1f ps of %s slack, at %s (%d ends compared)" \
              [expr {$round - 1}] $worst [expr {$delay eq "max" ? "setup" : "hold"}] $name $compared]
    }
  }

  if {$slew_misses == 0 && $cap_misses == 0 && [llength $bare_inputs] == 0 &&
      ($round == 1 ? $setup_slack >= $setup_margin && $hold_slack >= $hold_margin
                   : $setup_slack >= $setup_kept && $hold_slack >= 0)} {
    puts "eco: nothing to repair"
    break
  }
  # Stop on a broken limit. Slack left short goes on to the route check, which holds it to the pending list.
  if {$round > $rounds} {
    if {$slew_misses > 0 || $cap_misses > 0 || [llength $bare_inputs] > 0} {
      report_check_types -max_slew -max_capacitance -violators
      error "eco: limits still broken after $rounds rounds"
    }
    puts [format "eco: slack still short after %d rounds, setup %.1f ps, hold %.1f ps" $rounds \
            [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
    break
  }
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
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $port -buffer_name input_eco_$round
  }
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  # After the first round only a few ps are left to win, so repair them by sizing. Buffering for them took 3,613
  # buffers and rewired 16,710 nets to gain 7 ps at 31 ends.
  if {$round == 1} {
    repair_timing -setup -setup_margin [expr {$setup_margin * 1e12}]
  } else {
    repair_timing -setup -setup_margin [expr {$setup_margin * 1e12}] -skip_buffering -skip_gate_cloning
  }

  # Pad hold with delay cells. The earlier stages pad to no margin on estimated wires, which read hold worse than
  # these. A delay cell drives weakly, and one in front of an SRAM pin broke the slew limit, so slew is mended after
  # each pass of padding, and the last word goes to slew, with 10% in hand for the routes. The SRAMs' extra hold
  # margin is clock uncertainty on their clock pins, over the specification's 8 ps.
  set_clock_uncertainty -hold [expr {8 + 5}] $sram_clock_pins
  foreach pass {1 2} {
    unset_dont_use [get_lib_cells */HB*xp67_*]
    repair_timing -hold -hold_margin [expr {$hold_margin * 1e12}] {*}$hold_options
    set_dont_use [get_lib_cells */HB*xp67_*]
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10
    set_case_analysis 0 [get_ports scan_en]
  }

  # Pad the register ends that hold repair leaves short with a delay cell at the pin, where setup has room. The
  # repair passes them over when the cell would sit on a net that also feeds ends short of setup.
  set padded 0
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "INF" || $setup eq "INF" || $hold >= $hold_margin || $setup < $setup_margin + 40e-12} {
      continue
    }
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] -buffer_name hold_pad_$round \
      -net_name hold_pad_$round
    incr padded
  }
  puts "eco: $padded register ends padded with a delay cell at the pin"

  unset_clock_uncertainty -hold $sram_clock_pins
  puts [format "eco: repaired, setup %.1f ps, hold %.1f ps, the repaired nets estimated" \
          [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

  # Keep the slack of the ends near their margins, to measure what routing changes
  write_end_slacks $::env(FLOW_DIR)/reports/11_eco_round$round.ends.tsv 50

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

  # Place the decap again, which the fill's removal took, then route the touched nets, fill and connect the
  # supplies again
  source [file join [file dirname [info script]] decap.tcl]
  insert_decap_cells 11_eco_round$round
  detailed_route -output_drc $::env(FLOW_DIR)/reports/11_eco_round$round.drc.rpt -verbose 1
  reroute_violations $::env(FLOW_DIR)/reports/11_eco_round$round.drc.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # Time the round's routes on their own extraction
  read_extraction [extract_layout 11_eco_round$round]
}

# Save the design, and the DEF that the recovery's extraction reads
write_db $::env(FLOW_DIR)/11_eco.odb
write_def $::env(FLOW_DIR)/11_eco.def
