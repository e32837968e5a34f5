# Threshold mix by path class on the routed design
#
# A class is the endpoint register with its indices taken out, as in path_classes.tcl. For each class the report
# gives the worst setup slack at the slow corner, on the extraction that the recovery timed, and the flavours of the
# cells on that worst path (the launching register and the logic, without the capturing register and clock cells).
# It also gives the flavour mix of all cells of each unit, and fails when no class or no cell is found.

source [file join [file dirname [info script]] setup.tcl]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

proc flavour_of {master} {
  foreach {suffix name} {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT} {
    if {[string match *$suffix $master]} {
      return $name
    }
  }
  return ""
}

proc class_of {name} {
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {\$_[A-Z_]+_/D$} $name {} name
  regsub {/D$} $name {} name
  return $name
}

# Worst data pin of each class
set worst [dict create]
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  set class [class_of [get_full_name $pin]]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $pin]
  }
}
if {[dict size $worst] == 0} {
  error "vt_classes: no register end is timed"
}

# Flavours along each class's worst path
set rows {}
set unfound {}
dict for {class entry} $worst {
  lassign $entry slack pin
  set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {[llength $path] != 1} {
    lappend unfound [list $slack $class]
    continue
  }
  set seen [dict create]
  set mix [dict create SLVT 0 LVT 0 RVT 0]
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin is_port] || [get_full_name $point_pin] eq [get_full_name $pin]} {
      continue
    }
    set cell [get_cells -of_objects $point_pin]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set flavour [flavour_of [get_property $cell ref_name]]
    if {$flavour ne ""} {
      dict incr mix $flavour
    }
  }
  lappend rows [list $slack $class [dict get $mix SLVT] [dict get $mix LVT] [dict get $mix RVT]]
}

# Flavours of all logic cells and registers by unit
set units [dict create]
foreach inst [get_cells *] {
  set flavour [flavour_of [get_property $inst ref_name]]
  if {$flavour eq "" || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [get_property $inst ref_name]]} {
    continue
  }
  set name [get_full_name $inst]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top level (tree, repair, spares)"}]
  if {![dict exists $units $unit]} {
    dict set units $unit [dict create SLVT 0 LVT 0 RVT 0]
  }
  dict set units $unit $flavour [expr {[dict get $units $unit $flavour] + 1}]
}
if {[dict size $units] == 0} {
  error "vt_classes: no standard cell found"
}

set out [open $::env(VT_REPORT) w]
puts $out "Worst setup path of each class at the slow corner, cells on it by flavour (launching register included)"
puts $out [format "%10s %5s %5s %5s  %s" "slack ps" "SLVT" "LVT" "RVT" "class (endpoint register, indices removed)"]
set shown 0
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack class slvt lvt rvt
  if {$shown < $::env(VT_CLASSES)} {
    puts $out [format "%10.1f %5d %5d %5d  %s" $slack $slvt $lvt $rvt $class]
    incr shown
  }
}
if {[llength $unfound]} {
  puts $out "Classes whose worst end has a slack but no path that the timer lists, so no flavours:"
  foreach row [lsort -real -index 0 $unfound] {
    puts $out [format "%10.1f  %s" {*}$row]
  }
}
puts $out ""
puts $out "Standard cells by unit and flavour (tap, fill, decap and tie cells left out)"
puts $out [format "%-34s %7s %7s %7s %7s" unit SLVT LVT RVT "SLVT %"]
set total [dict create SLVT 0 LVT 0 RVT 0]
dict for {unit mix} $units {
  set all [expr {[dict get $mix SLVT] + [dict get $mix LVT] + [dict get $mix RVT]}]
  puts $out [format "%-34s %7d %7d %7d %7.2f" $unit [dict get $mix SLVT] [dict get $mix LVT] [dict get $mix RVT] \
               [expr {100.0 * [dict get $mix SLVT] / $all}]]
  foreach flavour {SLVT LVT RVT} {
    dict incr total $flavour [dict get $mix $flavour]
  }
}
close $out
puts "vt_classes: [llength $rows] classes with paths, [llength $unfound] without, [dict size $units] units, written to $::env(VT_REPORT)"
