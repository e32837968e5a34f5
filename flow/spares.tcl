# Spare cell islands

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Island contents, in the two rows of an island. RVT keeps their leakage low, and x1 drives keep them small. Only the
# islands that give every register its reach hold a flop, since a spare flop's clock costs about 7 uW.
set island_rows {
  {DFFHQNx1_ASAP7_75t_R XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
   OAI22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
  {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND3x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
   NOR3x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R
   INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
}

# Every register keeps an island within this Manhattan distance, and the islands are shared out over the units
# by their logic area
set island_count 48
set island_reach [expr {round(48.0 * $dbu)}]

# Trace a clock net back through clock gates, buffers and inverters to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    set net ""
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[regexp {^(BUF|INV)} $master] || [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# Collect each unit's cells and registers as they lie after detailed placement
set unit_area [dict create]
set unit_cells [dict create]
set registers {}
set clock_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_([a-z_]+)\.} $name -> unit]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  dict lappend unit_cells $unit [list $x $y $area]
  if {[$master isSequential]} {
    set clock_pin [$inst findITerm CLK]
    set clock ""
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set clock [clock_root [$clock_pin getNet]]
    }
    lappend registers [list $x $y $unit $name $clock]
    dict incr clock_registers $clock
  }
}
dict for {clock count} $clock_registers {
  puts "spares: $count registers on [expr {$clock eq "" ? "no traced clock" : $clock}]"
}
set total_area 0.0
dict for {unit area} $unit_area {
  set total_area [expr {$total_area + $area}]
}

# Share the islands out by logic area, at least one a unit, largest remainders first
set shares {}
set given 0
dict for {unit area} $unit_area {
  set exact [expr {$island_count * $area / $total_area}]
  set count [expr {max(1, int($exact))}]
  dict set unit_islands $unit $count
  incr given $count
  lappend shares [list $unit [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $shares] {
  if {$given >= $island_count} {
    break
  }
  dict incr unit_islands [lindex $entry 0]
  incr given
}

# Note what is fixed in each row: taps, end caps, planned registers and macros. Other cells make way.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [lindex [$row getOrigin] 1] $row
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Find the nearest two rows, one above the other, with a free span of this width for an island
proc island_site {x y width} {
  global rows_at taken site_width row_height
  set best {}
  set best_cost 1e18
  dict for {row_y rows} $rows_at {
    if {abs($row_y - $y) > $best_cost || ![dict exists $rows_at [expr {$row_y + $row_height}]]} {
      continue
    }
    foreach row $rows {
      set box [$row getBBox]
      set upper {}
      foreach other [dict get $rows_at [expr {$row_y + $row_height}]] {
        set other_box [$other getBBox]
        if {[$other_box xMin] <= [$box xMin] && [$other_box xMax] >= [$box xMax]} {
          set upper $other
        }
      }
      if {$upper eq ""} {
        continue
      }
      set spans {}
      foreach level [list $row_y [expr {$row_y + $row_height}]] {
        if {[dict exists $taken $level]} {
          lappend spans {*}[dict get $taken $level]
        }
      }
      set spans [lsort -integer -index 0 $spans]
      set start [expr {[$box xMin] + (max(0, $x - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
      set start [expr {min($start, [$box xMax] - $width)}]
      set start [expr {[$box xMin] + (($start - [$box xMin]) / $site_width) * $site_width}]
      foreach direction {1 -1} {
        set left $start
        while {$left >= [$box xMin] && $left + $width <= [$box xMax]} {
          set clash ""
          foreach span $spans {
            if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
              set clash $span
              break
            }
          }
          if {$clash eq ""} {
            set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + $row_height - $y)}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $row $upper $left]
            }
            break
          }
          if {$direction > 0} {
            set left [expr {[$box xMin] + (([lindex $clash 1] - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
          } else {
            set left [expr {[$box xMin] + ((([lindex $clash 0] - $width) - [$box xMin]) / $site_width) * $site_width}]
          }
        }
      }
    }
  }
  return $best
}

# Size an island by its wider row
set width 0
foreach cells $island_rows {
  set row_width 0
  foreach name $cells {
    incr row_width [[[ord::get_db] findMaster $name] getWidth]
  }
  set width [expr {max($width, $row_width)}]
}

# Cover the registers first, one clock at a time. Each island serves the register that lies farthest from every
# island with a flop on its clock, and goes to the unit of that register. Grid points within 90% of the reach of
# that register are tried in the order of how many registers they bring into reach, and the island takes the first
# free site that still holds the register within 90%. The tenth is kept for the cells that later stages move.
# A register without a traced clock counts as clk_core.
proc nearest_centre {x y centres} {
  set near 1e18
  foreach centre $centres {
    set near [expr {min($near, abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2]))}]
  }
  return $near
}
set cover [expr {$island_reach * 0.9}]
set step [expr {$cover / 10.0}]
set centres {}
foreach clock {clk_core clk_ring} {
  set clocked {}
  foreach register $registers {
    set register_clock [lindex $register 4]
    if {$register_clock eq $clock || $register_clock eq "" && $clock eq "clk_core"} {
      lappend clocked $register
    }
  }

  while 1 {
    # Find the farthest register, and count the registers out of reach by grid square
    set clock_centres [lsearch -all -inline -exact -index 3 $centres $clock]
    set far -1
    set far_register {}
    set squares [dict create]
    foreach register $clocked {
      lassign $register x y
      set near [nearest_centre $x $y $clock_centres]
      if {$near > $far} {
        set far $near
        set far_register $register
      }
      if {$near > $cover} {
        dict incr squares "[expr {int(floor($x / $step))}],[expr {int(floor($y / $step))}]"
      }
    }
    if {$far_register eq "" || $far <= $cover} {
      break
    }

    # Rank the grid points around it by the registers that they would bring into reach
    lassign $far_register x y unit name
    set candidates {}
    for {set dx -10} {$dx <= 10} {incr dx} {
      for {set dy [expr {abs($dx) - 10}]} {$dy <= 10 - abs($dx)} {incr dy} {
        set cx [expr {$x + $dx * $step}]
        set cy [expr {$y + $dy * $step}]
        set sx [expr {int(floor($cx / $step))}]
        set sy [expr {int(floor($cy / $step))}]
        set count 0
        for {set ix [expr {$sx - 10}]} {$ix <= $sx + 10} {incr ix} {
          for {set iy [expr {$sy - 10}]} {$iy <= $sy + 10} {incr iy} {
            if {[dict exists $squares $ix,$iy]
                && abs(($ix + 0.5) * $step - $cx) + abs(($iy + 0.5) * $step - $cy) <= $cover} {
              incr count [dict get $squares $ix,$iy]
            }
          }
        }
        lappend candidates [list $count [expr {abs($dx) + abs($dy)}] $cx $cy]
      }
    }
    set candidates [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $candidates]]

    # Take the first free site that keeps the register within reach, and hold it for the island
    set found 0
    foreach candidate $candidates {
      set site [island_site [expr {round([lindex $candidate 2])}] [expr {round([lindex $candidate 3])}] $width]
      if {$site eq ""} {
        continue
      }
      lassign $site lower upper left
      set site_x [expr {$left + $width / 2}]
      set site_y [expr {[lindex [$lower getOrigin] 1] + $row_height}]
      if {abs($site_x - $x) + abs($site_y - $y) <= $cover} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "spares: no free site within reach of $name"
    }
    foreach level [list [expr {$site_y - $row_height}] $site_y] {
      dict lappend taken $level [list $left [expr {$left + $width}]]
    }
    lappend centres [list $unit $site_x $site_y $clock $site]
  }
  puts "spares: [llength [lsearch -all -exact -index 3 $centres $clock]] islands with a $clock flop reach its registers"
}
set covering [llength $centres]

# Give each unit the rest of its share, centred on its logic by k-means that moves only the new islands
foreach unit [lsort [dict keys $unit_islands]] {
  set cells [dict get $unit_cells $unit]
  set fixed [lsearch -all -inline -index 0 $centres $unit]
  set extra [expr {[dict get $unit_islands $unit] - [llength $fixed]}]
  if {$extra <= 0} {
    continue
  }
  set seeds {}
  for {set index 0} {$index < $extra} {incr index} {
    set far -1
    set far_cell {}
    foreach cell $cells {
      lassign $cell x y
      set near [nearest_centre $x $y [concat $fixed $seeds]]
      if {$near > $far} {
        set far $near
        set far_cell [list $unit $x $y ""]
      }
    }
    lappend seeds $far_cell
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    set all [concat $seeds $fixed]
    set sums [lrepeat $extra {0.0 0.0 0.0}]
    foreach cell $cells {
      lassign $cell x y area
      set best -1
      set best_distance 1e18
      set index 0
      foreach centre $all {
        set distance [expr {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      if {$best < $extra} {
        lassign [lindex $sums $best] sx sy sa
        lset sums $best [list [expr {$sx + $x * $area}] [expr {$sy + $y * $area}] [expr {$sa + $area}]]
      }
    }
    set index 0
    foreach entry $sums {
      lassign $entry sx sy sa
      if {$sa > 0} {
        lset seeds $index [list $unit [expr {$sx / $sa}] [expr {$sy / $sa}] ""]
      }
      incr index
    }
  }
  lappend centres {*}$seeds
}
puts "spares: [expr {[llength $centres] - $covering}] islands more by logic area"
foreach unit [lsort [dict keys $unit_islands]] {
  set own [lsearch -all -inline -exact -index 0 $centres $unit]
  set core_flops [llength [lsearch -all -exact -index 3 $own clk_core]]
  set ring_flops [llength [lsearch -all -exact -index 3 $own clk_ring]]
  puts [format "spares: %-12s %8.1f um2 of logic, %4.1f%%, share %2d, islands %2d, of them %2d for reach (%d clk_core,\
 %d clk_ring)" $unit [expr {[dict get $unit_area $unit] / $dbu / $dbu}] \
          [expr {100.0 * [dict get $unit_area $unit] / $total_area}] [dict get $unit_islands $unit] [llength $own] \
          [expr {$core_flops + $ring_flops}] $core_flops $ring_flops]
}

# Place each island, tie its inputs low and clock its flop from the root of its clock
set record [open $::env(FLOW_DIR)/reports/spares.csv w]
puts $record "island,unit,instance,master,x_um,y_um,orient"
set numbers [dict create]
set placed_area 0.0
set placed_cells 0
foreach centre [lsort -index 0 $centres] {
  lassign $centre unit x y flop_clock site
  dict incr numbers $unit
  set island [format "spare_%s_%02d" $unit [dict get $numbers $unit]]
  if {$site eq ""} {
    set site [island_site [expr {round($x)}] [expr {round($y)}] $width]
  }
  if {$site eq ""} {
    error "spares: no free site for $island"
  }
  lassign $site lower upper left
  set index 0
  foreach row [list $lower $upper] cells $island_rows {
    set row_y [lindex [$row getOrigin] 1]
    set tie_net [odb::dbNet_create $block ${island}_tie_[expr {$row eq $lower ? 0 : 1}]]
    $tie_net setSigType SIGNAL
    set cursor $left
    foreach name $cells {
      if {$flop_clock eq "" && [string match DFF* $name]} {
        continue
      }
      set master [[ord::get_db] findMaster $name]
      set kind [string tolower [lindex [split $name _] 0]]
      set inst [odb::dbInst_create $block $master ${island}_${kind}_$index]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      dict lappend taken $row_y [list $cursor [expr {$cursor + [$master getWidth]}]]
      foreach mterm [$master getMTerms] {
        set pin [$inst findITerm [$mterm getName]]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {[string match TIE* $name]} {
            $pin connect $tie_net
          }
        } elseif {[$mterm getName] eq "CLK"} {
          $pin connect [$block findNet $flop_clock]
        } else {
          $pin connect $tie_net
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      puts $record [format "%s,%s,%s,%s,%.3f,%.3f,%s" $island $unit [$inst getName] $name \
                      [expr {$cursor / double($dbu)}] [expr {$row_y / double($dbu)}] [$row getOrient]]
      set cursor [expr {$cursor + [$master getWidth]}]
      set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr placed_cells
      incr index
    }
    $tie_net setDoNotTouch 1
  }
  puts [format "spares: %s at (%.3f, %.3f) for %s, %.1f um from its centre" $island [expr {$left / double($dbu)}] \
          [expr {[lindex [$lower getOrigin] 1] / double($dbu)}] $unit \
          [expr {(abs($left + $width / 2 - $x) + abs([lindex [$lower getOrigin] 1] + $row_height - $y)) / double($dbu)}]]
}
close $record
global_connect
puts [format "spares: %d islands, %d cells, %.1f um2" [llength $centres] $placed_cells $placed_area]

# Move the cells that the islands cover to the nearest free sites
detailed_placement
check_placement -verbose

report_stage 6_spares
write_db $::env(FLOW_DIR)/6_spares.odb
