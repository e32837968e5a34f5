# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Show cells, macros and pins of the die without the power grid
set width $::env(PICTURE_WIDTH)
set height [expr {round($width * double([$die dy]) / [$die dx])}]
save_image -width $width -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                                  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(PICTURE_PNG)

# Write a box in pixels around each spare island, 4 um larger on every side so that it shows when shrunk
set islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[a-z_]+_[0-9]+)_} [$inst getName] -> island]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $islands $island]} {
    dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $islands $island] x0 y0 x1 y1
  dict set islands $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                              [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set scale [expr {double($width) / [$die dx]}]
set grow [expr {4.0 * $dbu}]
set marks [open $::env(PICTURE_MARKS) w]
dict for {island box} $islands {
  lassign $box x0 y0 x1 y1
  puts $marks [format "rectangle %d,%d %d,%d" [expr {round(($x0 - $grow - [$die xMin]) * $scale)}] \
                 [expr {round(([$die yMax] - $y1 - $grow) * $scale)}] [expr {round(($x1 + $grow - [$die xMin]) * $scale)}] \
                 [expr {round(([$die yMax] - $y0 + $grow) * $scale)}]]
}
close $marks
puts "picture: [dict size $islands] spare islands marked"
