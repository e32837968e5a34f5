# Decoupling capacitance

# Fill the gaps near the cells that draw the most current with decap cells, largest first: the clock gates and
# tree buffers, the accumulator array, and the logic at the SRAM pins. Plain fill takes the other gaps later.
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
set decap_clock_reach 2.0
set decap_accumulator_span 2.0
set decap_sram_reach 10.0

proc insert_decap_cells {stage} {
  global decap_cells decap_clock_reach decap_accumulator_span decap_sram_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {round(5.0 * $dbu)}]

  # Index the clock cells by place, and take the outline of each SRAM's signal pins
  set clock_bins [dict create]
  set pin_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$iterm getBBox]
        if {$box eq ""} {
          set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        } else {
          lassign $box x0 y0 x1 y1
          set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
                     [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
        }
      }
      lappend pin_boxes $box
      continue
    }
    if {[string match clkbuf_* [$inst getName]] || [string match ICG* [$master getName]]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend clock_bins "[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $y]
    }
  }

  # Collect the cells of each row
  set row_cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }

  set masters {}
  foreach name $decap_cells {
    lappend masters [[ord::get_db] findMaster $name]
  }
  set smallest [[lindex $masters end] getWidth]
  set clock_reach [expr {round($decap_clock_reach * $dbu)}]
  set sram_reach [expr {round($decap_sram_reach * $dbu)}]
  set accumulator_span [expr {round($decap_accumulator_span * $dbu)}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set placed [dict create clock 0 accumulator 0 sram 0]
  set placed_area [dict create clock 0.0 accumulator 0.0 sram 0.0]
  set count 0

  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set cells {}
    if {[dict exists $row_cells $row_y]} {
      set cells [lsort -integer -index 0 [dict get $row_cells $row_y]]
    }
    set previous [list [$row_box xMin] [$row_box xMin] ""]
    foreach next [concat $cells [list [list [$row_box xMax] [$row_box xMax] ""]]] {
      set left [lindex $previous 1]
      set right [lindex $next 0]
      if {$left < [$row_box xMin]} {
        set left [$row_box xMin]
      }
      if {$right > [$row_box xMax]} {
        set right [$row_box xMax]
      }
      if {$right - $left >= $smallest} {
        # Decide what the gap lies near
        set x [expr {($left + $right) / 2}]
        set y [expr {$row_y + [$row_box dy] / 2}]
        set reason ""
        for {set bx [expr {($x - $clock_reach) / $bin}]} {$bx <= ($x + $clock_reach) / $bin && $reason eq ""} {incr bx} {
          for {set by [expr {($y - $clock_reach) / $bin}]} {$by <= ($y + $clock_reach) / $bin} {incr by} {
            if {![dict exists $clock_bins "$bx,$by"]} {
              continue
            }
            foreach point [dict get $clock_bins "$bx,$by"] {
              if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $clock_reach} {
                set reason clock
                set window [list [expr {[lindex $point 0] - $clock_reach}] [expr {[lindex $point 0] + $clock_reach}]]
                break
              }
            }
            if {$reason ne ""} {
              break
            }
          }
        }
        if {$reason eq "" && [string match u_accumulator.* [lindex $previous 2]]} {
          set reason accumulator
          set window [list $left [expr {$left + $accumulator_span}]]
        } elseif {$reason eq "" && [string match u_accumulator.* [lindex $next 2]]} {
          set reason accumulator
          set window [list [expr {$right - $accumulator_span}] $right]
        }
        if {$reason eq ""} {
          foreach box $pin_boxes {
            lassign $box x0 y0 x1 y1
            if {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1) <= $sram_reach} {
              set reason sram
              set window [list $left $right]
              break
            }
          }
        }

        # Fill the part of the gap in the window from the left, largest cell first
        if {$reason ne ""} {
          set start [expr {max($left, [lindex $window 0])}]
          set cursor [expr {$left + (($start - $left + $site_width - 1) / $site_width) * $site_width}]
          set end [expr {min($right, [lindex $window 1])}]
          foreach master $masters {
            while {$cursor + [$master getWidth] <= $end} {
              set inst [odb::dbInst_create $block $master decap_$count]
              $inst setOrient [$row getOrient]
              $inst setLocation $cursor $row_y
              $inst setPlacementStatus PLACED
              set cursor [expr {$cursor + [$master getWidth]}]
              dict incr placed $reason
              dict set placed_area $reason [expr {[dict get $placed_area $reason] +
                double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
              incr count
            }
          }
        }
      }
      if {[lindex $next 1] > [lindex $previous 1]} {
        set previous $next
      }
    }
  }
  global_connect
  foreach reason {clock accumulator sram} {
    puts [format "decap: %s %-12s %6d cells, %8.1f um2" $stage $reason [dict get $placed $reason] \
            [dict get $placed_area $reason]]
  }
}
