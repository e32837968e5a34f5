# Slice plan of the Jacobian and the accumulator array

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the south strip below the macro row
set strip_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin] - round($macro_halo * $dbu))}]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_top && [$box dx] > ([$core dx] / 2)} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
set site_width [[[lindex $rows 0] getSite] getWidth]
puts "slice plan: south strip of [llength $rows] rows up to [expr {$strip_top / double($dbu)}] um"

# Record what already sits in those rows, taps and end caps above all
foreach row $rows {
  set taken([$row getOrigin]) {}
}
set row_of_y {}
foreach row $rows {
  dict set row_of_y [lindex [$row getOrigin] 1] $row
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $row_of_y [$box yMin]]} {
    lappend taken([[dict get $row_of_y [$box yMin]] getOrigin]) [list [$box xMin] [$box xMax]]
  }
}

# Put a register on the first free sites at or right of x in a row, within a column
proc place_register {inst row x x_limit} {
  global taken site_width
  set width [[$inst getMaster] getWidth]
  set origin [$row getOrigin]
  set row_x [lindex $origin 0]
  set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
  while {$x + $width <= $x_limit} {
    set clash ""
    foreach span $taken($origin) {
      if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
        set clash $span
        break
      }
    }
    if {$clash eq ""} {
      lappend taken($origin) [list $x [expr {$x + $width}]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex $origin 1]
      $inst setPlacementStatus FIRM
      return 1
    }
    set x [expr {$row_x + (([lindex $clash 1] - $row_x + $site_width - 1) / $site_width) * $site_width}]
  }
  return 0
}

# Group the registers into columns: one for each MAC cell, then the distribution and the Jacobian
set columns {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  if {[regexp {^u_accumulator\.g_cell\[([0-9]+)\]\.} $name -> cell]} {
    set column [format "cell%02d" $cell]
  } elseif {[string match u_accumulator.* $name]} {
    set column distribution
  } elseif {[string match u_jacobian.* $name]} {
    set column jacobian
  } else {
    continue
  }
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> stem bit]} {
    set stem $name
    set bit 0
  }
  dict lappend columns $column [list $stem $bit $inst]
}
set cell_columns [lsort [lsearch -all -inline [dict keys $columns] cell*]]
set cell_count [llength $cell_columns]
if {$cell_count == 0} {
  error "slice plan: no MAC cell registers found"
}

# Fold a flattened array of words into lanes of one word each
proc word_width {bits} {
  if {$bits <= 64} {
    return $bits
  }
  foreach width {64 48 40 32 24 20 16 12 8} {
    if {$bits % $width == 0} {
      return $width
    }
  }
  return 64
}
set lanes {}
foreach column [dict keys $columns] {
  set count {}
  foreach entry [dict get $columns $column] {
    set stem [lindex $entry 0]
    set bit [lindex $entry 1]
    if {![dict exists $count $stem] || [dict get $count $stem] < $bit + 1} {
      dict set count $stem [expr {$bit + 1}]
    }
  }
  set folded {}
  foreach entry [dict get $columns $column] {
    lassign $entry stem bit inst
    set width [word_width [dict get $count $stem]]
    lappend folded [list "$stem/[expr {$bit / $width}]" [expr {$bit % $width}] $inst]
  }
  dict set columns $column $folded
}

# Lay the MAC cells side by side across the east half, the distribution and the Jacobian west of them
set lane_pitch [expr {round(1.62 * $dbu)}]
set array_lx [expr {([$core xMin] + [$core xMax]) / 2}]
set array_ux [expr {[$core xMax] - round($macro_halo * $dbu)}]
set cell_width [expr {($array_ux - $array_lx) / $cell_count}]
set x_ranges {}
for {set i 0} {$i < $cell_count} {incr i} {
  dict set x_ranges [lindex $cell_columns $i] \
    [list [expr {$array_lx + $i * $cell_width}] [expr {$array_lx + ($i + 1) * $cell_width}]]
}
set right $array_lx
set left_limit [expr {[$core xMin] + round($macro_halo * $dbu)}]
set strip_height [expr {[llength $rows] * [[[lindex $rows 0] getBBox] dy]}]
foreach column {distribution jacobian} {
  if {![dict exists $columns $column]} {
    continue
  }
  set prefix [dict get {distribution u_accumulator. jacobian u_jacobian.} $column]
  set area 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $prefix* $name] && ![regexp {^u_accumulator\.[^.]*\[[0-9]+\]\.} $name]} {
      set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
  }
  set count [llength [dict get $columns $column]]
  set width [expr {max(round($area / $strip_height / 0.55), round(2.0 * $count / [llength $rows] * $lane_pitch))}]
  set width [expr {min($width, $right - $left_limit)}]
  dict set x_ranges $column [list [expr {$right - $width}] $right]
  set right [expr {$right - $width}]
}

# Give each register a lane, the widest first, so that each register is one column of its block. Bit i of every
# register goes into band i, whose height follows the number of registers that reach bit i.
set plan [open $::env(FLOW_DIR)/reports/slice_plan.csv w]
puts $plan "instance,column,register,bit,x_um,y_um"
set unplaced 0
set placed 0
foreach column [dict keys $x_ranges] {
  lassign [dict get $x_ranges $column] x0 x1
  set entries [dict get $columns $column]
  set width_of {}
  foreach entry $entries {
    lassign $entry stem bit
    if {![dict exists $width_of $stem] || [dict get $width_of $stem] <= $bit} {
      dict set width_of $stem [expr {$bit + 1}]
    }
  }
  set stems [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $width_of]]
  set lane_of {}
  set lane 0
  foreach {stem width} $stems {
    dict set lane_of $stem $lane
    incr lane
  }
  set lanes $lane
  set per_row [expr {max(1, min($lanes, ($x1 - $x0) / $lane_pitch))}]
  set pitch [expr {($x1 - $x0) / $per_row}]

  # Size the bands
  set top_bit [expr {[lindex $stems 1] - 1}]
  set needed 0
  for {set bit 0} {$bit <= $top_bit} {incr bit} {
    set reach 0
    foreach {stem width} $stems {
      if {$width > $bit} {
        incr reach
      }
    }
    set sub_rows($bit) [expr {max(1, ($reach + $per_row - 1) / $per_row)}]
    incr needed $sub_rows($bit)
  }
  if {$needed > [llength $rows]} {
    error "slice plan: $column needs $needed rows, the strip has [llength $rows]"
  }
  set start 0
  for {set bit 0} {$bit <= $top_bit} {incr bit} {
    set band_start($bit) $start
    set stride($bit) [expr {max(1, [llength $rows] * $sub_rows($bit) / $needed / $sub_rows($bit))}]
    set start [expr {$start + [llength $rows] * $sub_rows($bit) / $needed}]
  }

  foreach entry $entries {
    lassign $entry stem bit inst
    set lane [dict get $lane_of $stem]
    set row_index [expr {min($band_start($bit) + ($lane / $per_row) * $stride($bit), [llength $rows] - 1)}]
    set x [expr {$x0 + ($lane % $per_row) * $pitch}]
    set done 0
    for {set try 0} {$try < $stride($bit) * $sub_rows($bit) && !$done} {incr try} {
      set row [lindex $rows [expr {min($row_index + $try, [llength $rows] - 1)}]]
      set done [place_register $inst $row $x $x1]
    }
    if {!$done} {
      incr unplaced
      puts "slice plan: no site for [$inst getName] in $column"
      continue
    }
    incr placed
    set location [$inst getLocation]
    puts $plan [format "%s,%s,%s,%s,%.3f,%.3f" [$inst getName] $column $stem $bit \
                  [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  }
  puts [format "slice plan: %-12s x %.2f-%.2f um, %d registers in %d lanes, %d per row, bits 0-%d on %d flop rows" \
          $column [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [llength $entries] $lanes $per_row $top_bit $needed]
}
close $plan
puts "slice plan: $placed registers placed, $unplaced without a site"
if {$unplaced > 0} {
  error "slice plan: registers left without a site"
}

write_db $::env(FLOW_DIR)/2_slices.odb
