# Setup slack by path class

source [file join [file dirname [info script]] setup.tcl]
estimate_parasitics -placement

# Name a class by the endpoint's register with indices and bit numbers taken out
proc class_of {name} {
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {\$_[A-Z_]+_/D$} $name {} name
  regsub {/D$} $name {} name
  return $name
}

set worst [dict create]
set count [dict create]
set start [dict create]
set limit [expr {[info exists ::env(CLASS_LIMIT_PS)] ? $::env(CLASS_LIMIT_PS) : 0.0}]
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  set class [class_of [get_full_name $pin]]
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set start $class [get_full_name $pin]
  }
  if {$slack < $limit} {
    dict incr count $class
  }
}

# List the classes from the worst up
set rows {}
dict for {class slack} $worst {
  if {$slack < $limit} {
    lappend rows [list $slack $class [dict get $count $class]]
  }
}
set out [open $::env(CLASS_REPORT) w]
puts $out [format "%10s %6s  %s" "slack ps" "ends" "class (endpoint register, indices removed)"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack class ends
  puts $out [format "%10.1f %6d  %s" $slack $ends $class]
}
close $out
puts "path_classes: [llength $rows] classes under $limit ps written to $::env(CLASS_REPORT)"
