# Threshold recovery on the routed design

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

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

  # Take the logic cells: no clock cell, macro, physical cell or tie cell
  set candidates {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[vt_slower $master] eq "" || [regexp {^(TIE|FILLER|TAPCELL|DECAP)} $master]} {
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
  set slew_limit_misses [sta::max_slew_violation_count]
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
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    if {$setup < $setup_margin - 1e-3 || $hold < $hold_margin - 1e-3} {
      report_checks -path_delay [expr {$setup < $setup_margin - 1e-3 ? "max" : "min"}] -fields {cap slew} -digits 1
      error [format "vt_recovery: setup %.2f ps or hold %.2f ps under the margin after the round at %d ps" \
               $setup $hold $step]
    }

    # Take back the round's swaps that drive a net over its slew limit
    if {[sta::max_slew_violation_count] > $slew_limit_misses} {
      dict for {name entry} $round {
        lassign $entry inst master
        vt_swap $inst $master
      }
      puts "vt_recovery: round at $step ps broke a slew limit and was taken back"
      continue
    }
    incr swapped_total [dict size $round]
    puts [format "vt_recovery: round at %3d ps above the margin, %5d swapped, %5d taken back, setup %.1f ps, hold %.1f ps" \
            $step [dict size $round] $taken_back [expr {[sta::worst_slack_cmd max] * 1e12}] \
            [expr {[sta::worst_slack_cmd min] * 1e12}]]
  }
  puts "vt_recovery: $swapped_total swaps"
}

# Time the routed wires of the ECO, which a swap leaves as they are
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/11_eco.spef
}
foreach {port clock} {rst_core_n clk_core rst_ring_n clk_ring} {
  unset_path_exceptions -hold -from [get_ports $port]
  set_input_delay -min 0 {*}[at_mean_arrival $clock] [get_ports $port]
}
report_stage 12_recover_before extracted

# Keep 20 ps of setup and the ECO's 10 ps of hold, and swap in rounds from the largest slack down
vt_recover 20 10 {200 100 60 40 25 15}

write_db $::env(FLOW_DIR)/12_recover.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v
report_stage 12_recover extracted
report_final 12_recover
report_clock_sinks 12_recover
