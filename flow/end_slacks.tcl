# End slacks before and after routing

# Write the worst setup and hold slack of every end under the limit, one line each, in ps as the timer gives them
proc write_end_slacks {file limit} {
  set out [open $file w]
  foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 100000 \
                    -endpoint_path_count 1] {
      puts $out [format "%s\t%s\t%.2f" $delay [get_full_name [get_property $path endpoint]] \
                   [get_property $path slack]]
    }
  }
  close $out
}

# Compare the end slacks of a file with the present timing, write both to another file, and return the largest loss
# for each kind of check
proc compare_end_slacks {file pairs} {
  set loss [dict create max {0.0 ""} min {0.0 ""}]
  set compared 0
  set in [open $file]
  set out [open $pairs w]
  while {[gets $in line] >= 0} {
    lassign [split $line \t] delay name before
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      error "compare_end_slacks: $name of $file is no pin or port"
    }
    set now [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    incr compared
    puts $out [format "%s\t%s\t%.2f\t%.2f" $delay $name $before $now]
    if {$before - $now > [lindex [dict get $loss $delay] 0]} {
      dict set loss $delay [list [expr {$before - $now}] $name]
    }
  }
  close $in
  close $out
  return [list $compared $loss]
}
