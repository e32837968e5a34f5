# Picture of the STATUS change

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the strip along the south edge that holds the change, from its spares and new nets, and draw its cells
# without the wiring
set x0 1e18
set y0 1e18
set x1 0
set y1 0
set used {}
foreach net [$block getNets] {
  if {![string match eco_status_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    if {[string match spare_* [[$iterm getInst] getName]]} {
      lappend used [$iterm getInst]
    }
  }
}
set margin [expr {5 * $dbu}]
set x0 [expr {max(0, $x0 - $margin)}]
set y0 [expr {max(0, $y0 - $margin)}]
set x1 [expr {$x1 + $margin}]
set y1 [expr {$y1 + $margin}]
set width $::env(PICTURE_WIDTH)
set scale [expr {double($width) / ($x1 - $x0)}]
save_image -width $width -area [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
                                  [expr {$y1 / double($dbu)}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option {Instances/Physical/* false} $::env(PICTURE_PNG)

# Write the new nets' wires as lines and the spares in use as boxes, in pixels
proc pixel {x y} {
  return [format "%d,%d" [expr {round(($x - $::x0) * $::scale)}] [expr {round(($::y1 - $y) * $::scale)}]]
}
set marks [open $::env(PICTURE_MARKS) w]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set lines 0
foreach net [$block getNets] {
  if {![string match eco_status_* [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set box [$shape getBox]
      if {[$box dx] > [$box dy]} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts $marks "line [pixel [$box xMin] $y] [pixel [$box xMax] $y]"
      } else {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        puts $marks "line [pixel $x [$box yMin]] [pixel $x [$box yMax]]"
      }
      incr lines
    }
  }
}
close $marks
set boxes [open $::env(PICTURE_BOXES) w]
foreach inst [lsort -unique $used] {
  set box [$inst getBBox]
  puts $boxes "rectangle [pixel [$box xMin] [$box yMax]] [pixel [$box xMax] [$box yMin]]"
}
close $boxes
puts "picture: $lines wire segments of the new nets, [llength [lsort -unique $used]] spares in use, strip of\
      [format %.1f [expr {($x1 - $x0) / double($dbu)}]] x [format %.1f [expr {($y1 - $y0) / double($dbu)}]] um"
