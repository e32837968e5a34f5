# Read-back of the abstract and timing model

set platform $::env(PLATFORM_DIR)
set top $::env(FLOW_TOP)
set corner $::env(READBACK_CORNER)
set work $::env(READBACK_DIR)
set faults {}

# Read the technology, a cell library for the rows, and the block's views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(READBACK_LEF)
read_liberty $::env(READBACK_LIB)

# Link a parent that holds the block alone
file mkdir $work
set parent [open $work/parent.v w]
puts $parent "module parent ();\n  $top u_block ();\nendmodule"
close $parent
read_verilog $work/parent.v
link_design parent
set cell [get_lib_cells -quiet -of_objects [get_cells u_block]]
if {$cell in {"" NULL}} {
  puts "views: FAIL abstract at $corner, u_block links to no cell of the Liberty"
  exit 1
}

# Place it on a floorplan with 20 um around it
set block [ord::get_db_block]
set inst [$block findInst u_block]
set master [$inst getMaster]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 40}] [expr {$height + 40}]] \
  -core_area [list 10 10 [expr {$width + 30}] [expr {$height + 30}]] -site asap7sc7p5t
$inst setOrigin [expr {20 * $dbu}] [expr {20 * $dbu}]
$inst setPlacementStatus FIRM
puts [format "block %s of %.3f x %.3f um placed at (20, 20)" [$master getName] $width $height]

# Collect the abstract's pins, each signal pin with its edge
set lef_pins [dict create]
set sides [dict create west 0 south 0]
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set west 0
  set south 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] == 0} {
        set west 1
      }
      if {[$box yMin] == 0} {
        set south 1
      }
    }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies "$name on [join $layers { and }]"
    if {$layers ne {M8 M9}} {
      lappend faults "supply pin $name lies on $layers, not on M8 and M9"
    }
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  if {$west} {
    dict incr sides west
  } elseif {$south} {
    dict incr sides south
  } else {
    lappend faults "pin $name lies on neither the west nor the south edge"
  }
}
if {[llength $supplies] != 2} {
  lappend faults "supply pins found: [llength $supplies], not VDD and VSS"
}

# Obstructions of M1 to M7 alone
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
if {$blocked ne {M1 M2 M3 M4 M5 M6 M7}} {
  lappend faults "obstructions on $blocked, not on M1 to M7"
}

# Hold the Liberty's ports to the abstract's pins, both ways
set lib_pins [dict create]
foreach port [get_lib_pins -of_objects $cell] {
  if {![$port is_bus] && ![$port is_bundle] && [get_property $port direction] ni {ground power}} {
    dict set lib_pins [get_name $port] [get_property $port direction]
  }
}
dict for {name direction} $lef_pins {
  if {![dict exists $lib_pins $name]} {
    lappend faults "pin $name of the abstract is missing from the Liberty"
  } elseif {[dict get $lib_pins $name] ne $direction} {
    lappend faults "pin $name is $direction in the abstract and [dict get $lib_pins $name] in the Liberty"
  }
}
dict for {name direction} $lib_pins {
  if {![dict exists $lef_pins $name]} {
    lappend faults "pin $name of the Liberty is missing from the abstract"
  }
}

# Count the timing arcs that the placed block shows
set timing_edges [concat {*}[get_timing_edges -of_objects [get_cells u_block]]]
set arcs 0
set roles [dict create]
foreach edge $timing_edges {
  dict incr roles [$edge role]
  incr arcs [llength [$edge timing_arcs]]
}
if {$arcs == 0} {
  lappend faults "the block shows no timing arc"
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "views: FAIL abstract at $corner, $fault"
  }
  exit 1
}
set groups [join [lmap {role count} $roles {format "%d %s" $count $role}] {, }]
puts "views: PASS abstract at $corner, [dict size $lef_pins] signal pins ([dict get $sides west] west,\
  [dict get $sides south] south), [join $supplies {, }], $arcs arcs in [llength $timing_edges] edges ($groups)"
