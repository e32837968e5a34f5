# Route the nets of the STATUS change, every other net held

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(FLOW_THREADS)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_def $::env(ECO_DIR)/1_edit.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]

# The changed nets, and the layers that they may use
set changed [dict create]
set file [open $::env(ECO_DIR)/changed_nets.txt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set changed [lindex $line 0] [lindex $line 1]
  }
}
close $file
set bottom $::env(ECO_BOTTOM_LAYER)
set top $::env(ECO_TOP_LAYER)

# Taps that an earlier session found in a violation
set avoid [dict create]
if {[file exists $::env(ECO_DIR)/2_route_avoid.txt]} {
  set file [open $::env(ECO_DIR)/2_route_avoid.txt]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set avoid $line 1
    }
  }
  close $file
  puts "eco_route: [dict size $avoid] taps avoided"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {values} {
  return [join [lmap value $values {expr {$value / 1000.0}}]]
}

# The origin of the via that the iterator stands on
proc via_origin {via box} {
  set left 1e18
  set low 1e18
  foreach part [$via getBoxes] {
    set left [expr {min($left, [$part xMin])}]
    set low [expr {min($low, [$part yMin])}]
  }
  return [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $low}]]
}

# The via of a net's wiring from M1 to M2 on a pin, as its origin and its M2 pad, or nothing
proc access_via {net iterm} {
  set pin_box [$iterm getBBox]
  $::iterator begin [$net getWire]
  while {[$::iterator next $::shape]} {
    if {![$::shape isVia] || [$::shape getTechVia] eq "NULL"} {
      continue
    }
    set via [$::shape getTechVia]
    set box [$::shape getBox]
    if {[[$via getBottomLayer] getName] ne "M1" || ![$box intersects $pin_box]} {
      continue
    }
    lassign [via_origin $via $box] x y
    foreach part [$via getBoxes] {
      if {[$part getTechLayer] ne "NULL" && [[$part getTechLayer] getName] eq "M2"} {
        return [list [list $x $y] [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                                   [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]]
      }
    }
  }
  return ""
}

# A tapped net is routed again whole (ECO_TAPS = whole) or keeps its wiring (pad). In the second way it gains a
# branch from its new loads to the M2 pad of the via that its wiring already drops onto its pin nearest them, so
# that the branch adds no second cut on that pin. In this session the net is cut down to its new loads and a pin
# of its own on that pad, its wiring is held as fixed shapes without that via, and the branch is joined to the
# wiring afterwards.
set routed [open $::env(ECO_DIR)/2_route_nets.txt w]
set joins [open $::env(ECO_DIR)/2_route_joins.txt w]
set tapped 0
set tap_via [dict create]
dict for {name kind} $changed {
  if {$kind ne "tapped"} {
    puts $routed "$name $kind"
    continue
  }
  set net [$block findNet $name]
  if {$::env(ECO_TAPS) eq "whole"} {
    odb::dbWire_destroy [$net getWire]
    dict set changed $name whole
    puts $routed "$name whole"
    continue
  }

  # Rank the old pins by their distance to the new loads
  set loads {}
  set old {}
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    } else {
      lappend old $iterm
    }
  }
  set candidates {}
  foreach iterm $old {
    set near 1e18
    lassign [pin_centre $iterm] x y
    foreach load $loads {
      lassign [pin_centre $load] lx ly
      set near [expr {min($near, abs($x - $lx) + abs($y - $ly))}]
    }
    lappend candidates [list $iterm $near]
  }

  # Take the nearest pin that the wiring reaches with a via of its own, and not avoided
  set found ""
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate tap distance
    set pin "[[$tap getInst] getName]/[[$tap getMTerm] getName]"
    if {![dict exists $avoid "$name $pin"]} {
      set found [access_via $net $tap]
      if {$found ne ""} {
        break
      }
    }
  }
  if {$found eq ""} {
    error "eco_route: no pin of $name has a via of its wiring"
  }
  lassign $found origin pad
  foreach iterm $old {
    $iterm disconnect
  }
  set bterm [odb::dbBTerm_create $net eco_tap_[incr tapped]]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer M2] {*}$pad
  $bpin setPlacementStatus PLACED
  dict set tap_via $name $origin
  puts $routed "$name tapped $name $pin [format %.1f [expr {$distance / 1000.0}]]"
  puts $joins "pad $name [um $pad] [um $origin]"
  foreach iterm $old {
    puts $joins "pin $name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
close $routed
close $joins

# Hold every other net: its wires become special wires, which the router keeps as they are, path ends and vias
# included. A tapped net keeps its wiring the same way, on itself, without the via on its tap.
set held 0
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $changed $name] && [dict get $changed $name] ne "tapped")} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set origin [expr {[dict exists $tap_via $name] ? [dict get $tap_via $name] : ""}]
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set at [via_origin $via $box]
        if {$at eq $origin} {
          continue
        }
        odb::dbSBox_create $special $via {*}$at NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  if {![dict exists $tap_via $name]} {
    $net setSpecial
    incr held
  }
}
puts "eco_route: $held nets held with $shapes shapes, [dict size $changed] nets to route on $bottom to $top,\
      $tapped of them tapped"

# Route the changed nets on the lowest layers that reach
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(ECO_DIR)/2_route.drc.rpt \
  -droute_end_iter 30 -verbose 1
write_def $::env(ECO_DIR)/2_route.def
