# Threshold recovery on the routed design

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# The flavours of a cell share their layout, so a swap changes no wire. Each round swaps every cell with enough
# setup slack one step up (SLVT to LVT, LVT to RVT), then takes back the swaps on the paths that fall under the
# margins, until none does. Clock cells keep their flavour, so the tree stays as built.
proc vt_slower {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Worst setup slack through an instance, in ps
proc vt_instance_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Instances that drive a pin over its slew limit, with the scan enable free, since the constant of the functional
# mode hides its edges
proc vt_slew_drivers {} {
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable report {report_check_types -max_slew -violators}
  set_case_analysis 0 [get_ports scan_en]
  set drivers [dict create]
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "vt_recovery: slew report names $name, which is no pin"
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $drivers
}

proc vt_swap {inst master} {
  replace_cell $inst $master
}

# Instances on the worst path into each endpoint under the margin, setup or hold, and the loads of its nets and of
# the clock nets of its two registers, whose input capacitance changes with the flavour too
proc vt_failing_instances {setup_margin hold_margin} {
  set found [dict create]
  foreach {delay margin} [list max $setup_margin min $hold_margin] {
    foreach path [find_timing_paths -path_delay $delay -slack_max [expr {$margin - 1e-3}] -group_path_count 100000 \
                    -endpoint_path_count 1] {
      foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[get_property $end is_port]} {
          continue
        }
        foreach pin [get_pins -of_objects [get_cells -of_objects $end] -filter "direction == input"] {
          if {[sta::is_clock $pin]} {
            foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
              dict set found [get_full_name [get_cells -of_objects $load]] 1
            }
          }
        }
      }
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        dict set found [get_full_name [get_cells -of_objects $pin]] 1
        if {[get_property $pin direction] eq "output"} {
          foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            dict set found [get_full_name [get_cells -of_objects $load]] 1
          }
        }
      }
    }
  }
  return $found
}

proc vt_recover {setup_margin hold_margin steps} {

  # Take the logic cells: no clock cell, macro, physical cell, tie cell or spare
  set candidates {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[vt_slower $master] eq "" || [regexp {^(TIE|FILLER|TAPCELL|DECAP)} $master]
        || [string match spare_* [get_full_name $inst]]} {
      continue
    }
    set clock 0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend candidates $inst
    }
  }
  puts "vt_recovery: [llength $candidates] cells may change flavour"

  # Keep the margins, or the slack that the ECO left where it is less
  set setup_margin [expr {min($setup_margin, [sta::worst_slack_cmd max] * 1e12)}]
  set hold_margin [expr {min($hold_margin, [sta::worst_slack_cmd min] * 1e12)}]
  set slew_drivers [vt_slew_drivers]
  set swapped_total 0
  foreach step $steps {
    # Swap the cells that keep this much setup slack above the margin
    set round {}
    foreach inst $candidates {
      set master [get_property $inst ref_name]
      set slower [vt_slower $master]
      if {$slower eq "" || [vt_instance_slack $inst] < $setup_margin + $step} {
        continue
      }
      vt_swap $inst $slower
      dict set round [get_full_name $inst] [list $inst $master]
    }

    # Take back the swaps on failing paths until every end keeps its margins
    set taken_back 0
    for {set pass 0} {$pass < 20} {incr pass} {
      set failing [vt_failing_instances $setup_margin $hold_margin]
      set back 0
      dict for {name entry} $round {
        if {[dict exists $failing $name]} {
          lassign $entry inst master
          vt_swap $inst $master
          dict unset round $name
          incr back
        }
      }
      incr taken_back $back
      if {$back == 0} {
        break
      }
    }

    # Take back the whole round where its failing paths keep changing
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    if {$setup < $setup_margin - 1e-3 || $hold < $hold_margin - 1e-3} {
      dict for {name entry} $round {
        lassign $entry inst master
        vt_swap $inst $master
      }
      puts [format "vt_recovery: round at %d ps taken back whole, with setup %.2f ps and hold %.2f ps left" \
              $step $setup $hold]
      continue
    }

    # Take back the round's swaps on a net that breaks its slew limit, the driver and its loads, whose input
    # capacitance changes with the flavour. A cell taken back has the flavour with which the margins were met.
    dict for {name entry} [vt_slew_drivers] {
      if {[dict exists $slew_drivers $name]} {
        continue
      }
      set suspects [list $name]
      foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
          lappend suspects [get_full_name [get_cells -of_objects $load]]
        }
      }
      set back 0
      foreach suspect $suspects {
        if {[dict exists $round $suspect]} {
          lassign [dict get $round $suspect] inst master
          vt_swap $inst $master
          dict unset round $suspect
          incr back
        }
      }
      if {$back == 0} {
        error "vt_recovery: $name breaks its slew limit after the round at $step ps, and no swap of the round is on its net"
      }
      incr taken_back $back
    }
    incr swapped_total [dict size $round]
    puts [format "vt_recovery: round at %3d ps above the margin, %5d swapped, %5d taken back, setup %.1f ps, hold %.1f ps" \
            $step [dict size $round] $taken_back [expr {[sta::worst_slack_cmd max] * 1e12}] \
            [expr {[sta::worst_slack_cmd min] * 1e12}]]
  }
  puts "vt_recovery: $swapped_total swaps"
}

# Time the routed wires of the ECO, which a swap leaves as they are, on the extraction that matches sign-off's.
# The constraints are read after the parasitics, as sign-off reads them, so that the port budgets count from the
# register that sign-off takes for the mean clock arrival.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/12_extract.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach {port clock} {rst_core_n clk_core rst_ring_n clk_ring} {
  unset_path_exceptions -hold -from [get_ports $port]
  set_input_delay -min 0 {*}[at_mean_arrival $clock] [get_ports $port]
}
report_stage 12_recover_before extracted

# Stop where the ECO left a slew or load limit broken, with the scan enable free
unset_case_analysis [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts "vt_recovery: before, $slew_misses slew and $cap_misses capacitance misses"
if {$slew_misses > 0 || $cap_misses > 0} {
  report_check_types -max_slew -max_capacitance -violators
  error "vt_recovery: the ECO left limits broken"
}

# Keep 17 ps of setup, the goal's 15 ps and 2 ps for sign-off, whose timing of the same extraction read 0.4 ps more
# in release 1.1, and the ECO's 5 ps of hold. Swap in rounds from the largest slack down.
vt_recover 17 5 {200 100 60 40 25 15}

write_db $::env(FLOW_DIR)/12_recover.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v
report_stage 12_recover extracted
report_final 12_recover
report_clock_sinks 12_recover
