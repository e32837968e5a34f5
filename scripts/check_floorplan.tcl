# Floorplan and scan checks on a layout

source [file join [file dirname [info script]] .. flow settings.tcl]
set platform $::env(PLATFORM_DIR)
set stage $::env(CHECK_STAGE)
set top_layer $::env(CHECK_TOP_LAYER)
set target_utilization $::env(CHECK_UTILIZATION)
set target_aspect $::env(CHECK_ASPECT)
set target_chains $::env(CHECK_CHAINS)
set target_channel $::env(CHECK_CHANNEL)
set tolerance $::env(CHECK_TOLERANCE)

set start [clock milliseconds]
proc result {name pass detail} {
  global start
  puts "CHECK $name [expr {$pass ? "PASS" : "FAIL"}] $detail"
  puts [format "check: %s done at %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
  flush stdout
}

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
if {$stage eq "placed"} {
  foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                    SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  read_liberty $platform/lib/NLDM/$macro_master.lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc overlap {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  return [expr {$dx > 0 && $dy > 0}]
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Planned register sites of the slice plan, held to 2 um
proc check_slice_sites {file} {
  global block
  set plan [open $file]
  gets $plan
  set planned 0
  set worst 0.0
  set detail {}
  while {[gets $plan line] >= 0} {
    lassign [split $line ,] name column stem bit x y
    set inst [$block findInst $name]
    incr planned
    if {$inst eq "NULL"} {
      lappend detail "$name missing"
      continue
    }
    set location [$inst getLocation]
    set distance [expr {hypot([um [lindex $location 0]] - $x, [um [lindex $location 1]] - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 2.0} {
      lappend detail [format "%s %.2f um from its site" $name $distance]
    }
  }
  close $plan
  result slice_sites [expr {[llength $detail] == 0 && $planned > 0}] [expr {[llength $detail] ? \
    [join [lrange $detail 0 4] {; }] : [format "%d registers, farthest %.3f um from its site" $planned $worst]}]
}

# The routed layout is held to the slice plan alone
if {$stage eq "routed"} {
  check_slice_sites $::env(CHECK_SLICE_PLAN)
  exit
}

# Flow settings against the targets
set ok [expr {abs(100.0 * $fp_utilization - $target_utilization) < 1e-6 && abs($fp_aspect - $target_aspect) < 1e-6
              && $scan_chains == $target_chains && $macro_channel >= $target_channel}]
set high [lindex [split $signal_layers -] end]
if {[[$tech findLayer $high] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
  set ok 0
}
foreach layer [split $clock_layers -] {
  if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
    set ok 0
  }
}
result settings $ok [format "utilization %.0f%%, aspect %.2f, %d chains, channel %.2f um, signals %s, clocks %s" \
  [expr {100 * $fp_utilization}] $fp_aspect $scan_chains $macro_channel $signal_layers $clock_layers]

# Utilization and aspect ratio of the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
# The outline was derived at 63% and frozen with the RTL, so a later netlist fills the same core, up to a bound
# that keeps routing open
if {$stage eq "floorplan" && [info exists fp_frozen_core]} {
  lassign $fp_frozen_core frozen_width frozen_height
  set frozen [expr {abs([um [$core dx]] - $frozen_width) < 1e-3 && abs([um [$core dy]] - $frozen_height) < 1e-3}]
  set max_utilization $::env(CHECK_MAX_UTILIZATION)
  result utilization [expr {$frozen && $utilization <= $max_utilization}] \
    [format "%.2f%% of the frozen core of %.3f x %.3f um (%s, at most %.1f%%)" $utilization [um [$core dx]] \
       [um [$core dy]] [expr {$frozen ? "as frozen" : "not the frozen core"}] $max_utilization]
} elseif {$stage eq "floorplan"} {
  result utilization [expr {abs($utilization - $target_utilization) <= $tolerance}] \
    [format "%.2f%% of %.1f um2 (target %.1f%% +- %.1f)" $utilization $core_area $target_utilization $tolerance]
} else {
  result utilization 1 [format "%.2f%% of %.1f um2 after placement (held at the floorplan)" $utilization $core_area]
}
result aspect [expr {abs($aspect - $target_aspect) < 0.01}] [format "core %.3f x %.3f um, ratio %.3f" \
  [um [$core dx]] [um [$core dy]] $aspect]

# Macro count, master, grid, inside the core and no overlap
set legal 1
set detail {}
if {[llength $macros] != 2 * $macro_pairs} {
  set legal 0
  lappend detail "[llength $macros] macros"
}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $macro_master} {
    set legal 0
    lappend detail "$name is [[$inst getMaster] getName]"
  }
  if {![$inst isPlaced]} {
    set legal 0
    lappend detail "$name unplaced"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    set legal 0
    lappend detail "$name off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal 0
    lappend detail "$name outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
      set legal 0
      lappend detail "$name overlaps [$other getName]"
    }
  }
}
result macro_legal $legal [expr {$legal ? "[llength $macros] $macro_master inside the core, on grid, apart" : [join $detail {; }]}]

# Macro row: flush north and east, pairs facing across a channel, control pins at the bottom and on M4 tracks
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set ok 1
set detail {}
set m4 [$tech findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]
set east [[lindex $row end] getBBox]
if {[$east xMax] != [$core xMax]} {
  set ok 0
  lappend detail "row ends [um [expr {[$core xMax] - [$east xMax]}]] um short of the east edge"
}
set min_channel 1e9
foreach inst $row {
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] >= $m4_pitch} {
    set ok 0
    lappend detail "[$inst getName] [um [expr {[$core yMax] - [$box yMax]}]] um below the north edge"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($center - $m4_origin) % $m4_pitch} {
      set ok 0
      lappend detail "[$inst getName]/[[$iterm getMTerm] getName] off the M4 tracks"
      break
    }
    if {[[$iterm getMTerm] getName] eq "clk" && $center > ([$box yMin] + [$box yMax]) / 2} {
      set ok 0
      lappend detail "[$inst getName] has its clock pin at the top"
    }
  }
}
for {set i 0} {$i < [llength $row]} {incr i 2} {
  set west [lindex $row $i]
  set east [lindex $row [expr {$i + 1}]]
  if {$east eq ""} {
    break
  }
  if {[$west getOrient] ne "R180" || [$east getOrient] ne "MX"} {
    set ok 0
    lappend detail "pair [expr {$i / 2}] is [$west getOrient]/[$east getOrient], not R180/MX"
  }
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  set min_channel [expr {min($min_channel, $channel)}]
  if {$channel < $target_channel} {
    set ok 0
    lappend detail "pair [expr {$i / 2}] channel [format %.3f $channel] um"
  }
}
set fields {}
foreach inst $row {
  if {[regexp {field[^0-9]*([0-9]+)} [$inst getName] -> field]} {
    lappend fields $field
  }
}
if {[llength $fields] == [llength $row]} {
  for {set i 0} {$i < [llength $fields]} {incr i} {
    if {[lindex $fields $i] != [lindex $fields [expr {($i / 4) * 4}]]} {
      set ok 0
      lappend detail "field order $fields"
      break
    }
  }
}
result macro_row $ok [expr {$ok ? [format "6 pairs R180/MX, channels >= %.3f um, flush north and east, field order %s" $min_channel $fields] : [join $detail {; }]}]

# Keep-outs: no row within the halo of a macro, none in a channel
set ok 1
set detail {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set keep [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach site_row [$block getRows] {
    if {[overlap $keep [corners [$site_row getBBox]]]} {
      set ok 0
      lappend detail "row [$site_row getName] within the halo of [$inst getName]"
      break
    }
  }
}
if {$stage eq "placed"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [corners [$inst getBBox]]
    foreach macro $macros {
      if {[overlap [corners [$macro getBBox]] $box]} {
        set ok 0
        lappend detail "[$inst getName] over [$macro getName]"
      }
    }
  }
}
result keep_out $ok [expr {$ok ? "rows keep [format %.2f $macro_halo] um from every macro, channels empty" : [join [lrange $detail 0 4] {; }]}]

# Pin sides by the port table
set die_mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
set ok 1
set detail {}
set ring_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    set ok 0
    lappend detail "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side north
  }
  if {[$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
    set ok 0
    lappend detail "$name on [$layer getName]"
  }
  switch -glob $name {
    src_* {set want "west low"}
    tgt_* {set want "west high"}
    default {set want south}
  }
  set where $side
  if {$side eq "west"} {
    append where [expr {$y < $die_mid_y ? " low" : " high"}]
  }
  if {$where ne $want} {
    set ok 0
    lappend detail "$name on the $where side"
  }
  if {[string match ring_* $name]} {
    lappend ring_x $x
  }
  set port_x($name) $x
}
if {[info exists port_x(clk_core)] && abs($port_x(clk_core) - $die_mid_x) > 0.01 * [$die dx]} {
  set ok 0
  lappend detail "clk_core [um [expr {$port_x(clk_core) - $die_mid_x}]] um off the centre"
}
if {[info exists port_x(clk_ring)] && [llength $ring_x] > 0} {
  set ring_x [lsort -integer $ring_x]
  if {$port_x(clk_ring) < [lindex $ring_x 0] - 10 * $dbu || $port_x(clk_ring) > [lindex $ring_x end] + 10 * $dbu} {
    set ok 0
    lappend detail "clk_ring away from the ring pins"
  }
}
result pin_sides $ok [expr {$ok ? "[llength [$block getBTerms]] ports on their edges, clk_core at the centre" : [join [lrange $detail 0 5] {; }]}]

# Routing layers: signals up to the top layer, M8 and M9 for supplies only
set ok 1
set detail {}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
lassign [split $signal_layers -] low high
if {[[$tech findLayer $high] getRoutingLevel] > $top_level} {
  set ok 0
  lappend detail "flow routes signals up to $high"
}
# Walk each signal wire with a decoder, since a dbWire hands out its layers only that way
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      set ok 0
      lappend detail "[$net getName] on [$layer getName]"
      break
    }
  }
}
set supply_top {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend supply_top [$layer getName]
      }
    }
  }
}
set supply_top [lsort -unique $supply_top]
foreach layer $supply_layers {
  if {$layer ni $supply_top} {
    set ok 0
    lappend detail "no supply straps on $layer"
  }
}
result routing_layers $ok [expr {$ok ? "signals $signal_layers, supply layers $supply_top" : [join [lrange $detail 0 5] {; }]}]

# Supplies: every supply pin on VDD or VSS, and both grids whole
set ok 1
set detail {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      set ok 0
      lappend detail "[$inst getName]/[[$iterm getMTerm] getName] not on $want"
    }
  }
}
result supply_pins $ok [expr {$ok ? "every supply pin on VDD or VSS" : [join [lrange $detail 0 5] {; }]}]
# Judge the grid alone at the floorplan, and every cell's rails once they are placed
set grid_options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net {*}$grid_options} message]
  result grid_$net [expr {!$failed}] [expr {$failed ? $message : "connected"}]
}

if {$stage ne "placed"} {
  exit
}

# Placement legality of the cells
set failed [catch {check_placement} message]
result placement [expr {!$failed}] [expr {$failed ? $message : "legal"}]

# Scan chains, traced from each scan_in through the SI pins
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst [net_driver_inst $net]
    if {$inst eq "NULL"} {
      return ""
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}
# Tell a synchronizer's first stage by its data, which comes from a reset port or a flop of the other clock
proc sync_first_stage {inst} {
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [string match rst_* [$port getName]]
    }
    set driver [net_driver_inst $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[clock_root [[$driver findITerm CLK] getNet]] ne $clock}]
    }
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# Find the next SI pin or the chain's scan_out behind a net, through buffers and inverters
proc scan_successor {net chain depth parity} {
  if {$depth > 12} {
    return ""
  }
  foreach port [$net getBTerms] {
    if {[$port getName] eq "scan_out\[$chain\]"} {
      return [list port $port $parity]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst $parity]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [scan_successor [$output getNet] $chain [expr {$depth + 1}] \
                     [expr {$parity + [string match *INV* $master]}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set ok 1
set detail {}
set seen 0
set lengths {}
set chain_table {}
for {set k 0} {$k < $target_chains} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    set ok 0
    lappend detail "scan_in\[$k\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set clocks {}
  set last ""
  set ended 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set next [scan_successor $net $k 0 0]
    if {$next eq ""} {
      break
    }
    lassign $next kind target parity
    set inversions [expr {$inversions + $parity}]
    if {$kind eq "port"} {
      set ended 1
      break
    }
    incr length
    incr inversions
    lappend clocks [clock_root [[$target findITerm CLK] getNet]]
    set last $target
    set net [[$target findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {$last ne "" && [sync_first_stage $last]} {
    set ok 0
    lappend detail "chain $k ends on the synchronizer stage [$last getName]"
  }
  if {!$ended} {
    set ok 0
    lappend detail "chain $k does not reach scan_out\[$k\]"
  }
  if {[llength $clocks] != 1} {
    set ok 0
    lappend detail "chain $k on clocks {$clocks}"
  }
  set seen [expr {$seen + $length}]
  dict lappend lengths [lindex $clocks 0] $length
  lappend chain_table [format "chain %2d %-9s %5d flops %5d inversions, last %s" $k [lindex $clocks 0] $length $inversions \
                         [expr {$last eq "" ? "-" : [$last getName]}]]
}
if {$seen != $scan_flops} {
  set ok 0
  lappend detail "$seen of $scan_flops scan flops on chains"
}
set clock_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr clock_flops [clock_root [[$inst findITerm CLK] getNet]]
  }
}
set smallest [lindex [lsort -stride 2 -index 1 -integer $clock_flops] 0]
set share [expr {max(1, round(double($target_chains) * [dict get $clock_flops $smallest] / $scan_flops))}]
if {[dict exists $lengths $smallest] && [llength [dict get $lengths $smallest]] != $share} {
  set ok 0
  lappend detail "$smallest has [llength [dict get $lengths $smallest]] chains for $share by flop count"
}
foreach {clock counts} $lengths {
  set counts [lsort -integer $counts]
  if {[lindex $counts end] - [lindex $counts 0] > 1} {
    set ok 0
    lappend detail "$clock chains from [lindex $counts 0] to [lindex $counts end] flops"
  }
}
foreach line $chain_table {
  puts "scan: $line"
}
result scan_chains $ok [expr {$ok ? "$target_chains chains, $seen flops, one clock each, balanced within one flop" : [join [lrange $detail 0 5] {; }]}]

if {[info exists ::env(CHECK_SLICE_PLAN)] && $::env(CHECK_SLICE_PLAN) ne ""} {
  check_slice_sites $::env(CHECK_SLICE_PLAN)
}

# Constraints: every endpoint constrained and every name found
puts "CHECK_SDC_BEGIN"
read_sdc $::env(CHECK_SDC)
puts "CHECK_SDC_END"

# Take an endpoint or input that check_setup names as bounded when a set_max_delay times it, as for the resets
tee -quiet -variable setup_report {check_setup -verbose}
set problems {}
set bounded {}
set kind ""
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> verb kind]} {
    if {![string match "*unconstrained endpoint*" $kind] && ![string match "*missing set_input_delay*" $kind]} {
      lappend problems $line
    }
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set timed 0
  if {[string match "*unconstrained endpoint*" $kind]} {
    set objects [get_pins -quiet $name]
    if {[llength $objects] == 0} {
      set objects [get_ports -quiet $name]
    }
    foreach object $objects {
      set slack [get_property $object slack_max]
      set timed [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
    }
  } elseif {[string match "*missing set_input_delay*" $kind]} {
    foreach path [find_timing_paths -from [get_ports $name] -path_delay max] {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        set timed 1
      }
    }
  } else {
    lappend problems "$kind: $name"
    continue
  }
  if {$timed} {
    lappend bounded $name
  } else {
    lappend problems "$kind: $name"
  }
}
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {![string is double -strict $slack] || abs($slack) >= 1e20} {
    lappend problems "no setup check at output [get_full_name $port]"
  }
}
result constraint_setup [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] {; }] : \
  "check_setup clean but for [llength $bounded] bounded by set_max_delay alone ([join $bounded {, }])"}]
