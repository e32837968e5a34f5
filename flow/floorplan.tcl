# Floorplan of montargis_icp

source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Drop the buffers of synthesis, which placement and repair put back where the wires need them
remove_buffers

# Sum the cell area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set module_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  foreach {plain scan} $scan_twins {
    if {[string match ${plain}_* $name]} {
      set master [$db findMaster [string map [list $plain $scan] $name]]
    }
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set module [lindex [split [$inst getName] .] 0]
  if {[llength [split [$inst getName] .]] == 1} {
    set module top
  }
  if {![dict exists $module_area $module]} {
    dict set module_area $module 0.0
  }
  dict set module_area $module [expr {[dict get $module_area $module] + $area}]
}

# Size the core at the target utilization and aspect ratio
set core_area [expr {($cell_area + $macro_area) / $fp_utilization}]
set core_height [expr {round(sqrt($core_area / $fp_aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: %.0f%% utilization would give a core of %.3f x %.3f um" [expr {100.0 * $fp_utilization}] $core_width $core_height]

# Keep the frozen outline
if {[info exists fp_frozen_core]} {
  lassign $fp_frozen_core core_width core_height
  puts [format "floorplan: frozen core %.3f x %.3f um" $core_width $core_height]
}
set die_width [expr {$core_width + 2 * $fp_core_margin}]
set die_height [expr {$core_height + 2 * $fp_core_margin}]
set core_lx $fp_core_margin
set core_ly $fp_core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
        $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
puts [format "floorplan: utilization %.2f%%, aspect %.3f" \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
        [expr {$core_width / $core_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap flops for scan flops before anything is placed
source [file join [file dirname [info script]] scan_swap.tcl]

# Find the band buffer's macros and order them by pixel field, then by bank
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 2 * $macro_pairs} {
  error "floorplan: [llength $macros] $macro_master instances, expected [expr {2 * $macro_pairs}]"
}
set banks_per_field [expr {[llength $macros] / 3}]
set ordered {}
foreach name $macros {
  set index [lsearch -exact $macros $name]
  if {[regexp {row_parity[^0-9]*([0-9]+).*column_parity[^0-9]*([0-9]+)} $name -> row_parity column_parity]} {
    set bank [expr {2 * $row_parity + $column_parity}]
  } elseif {![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
    set bank [expr {$index / 3}]
  }
  if {![regexp {field[^0-9]*([0-9]+)} $name -> field]} {
    set field [expr {$index % 3}]
  }
  lappend ordered [list $field $bank $name]
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# Widen the channel so that every pair spans whole sites
set macro_master_obj [$db findMaster $macro_master]
set macro_width [expr {[$macro_master_obj getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_obj getHeight] / double($dbu)}]
set pair_pitch [expr {ceil((2 * $macro_width + $macro_channel) / $site_width - 1e-6) * $site_width}]
set channel [expr {$pair_pitch - 2 * $macro_width}]
set row_lx [expr {$core_ux - $macro_pairs * $pair_pitch}]
puts [format "floorplan: macro row %.3f um wide from x %.3f, channels %.3f um" \
        [expr {$macro_pairs * $pair_pitch}] $row_lx $channel]

# Set the row flush with the north edge, with the pins of the flipped macros on M4 tracks
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]
set pin_offset {}
foreach mterm [$macro_master_obj getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    lappend pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set flipped_pin [expr {[$macro_master_obj getHeight] - [lindex $pin_offset 0]}]
set macro_top_max [expr {round($core_uy * $dbu)}]
set macro_y [expr {$macro_top_max - [$macro_master_obj getHeight]}]
set macro_y [expr {$macro_y - (($macro_y + $flipped_pin - $m4_origin) % $m4_pitch + $m4_pitch) % $m4_pitch}]
set macro_bottom [expr {$macro_y / double($dbu)}]

# Place each pair with its pin edges facing across the channel
set index 0
foreach entry $ordered {
  lassign $entry field bank name
  set pair [expr {$index / 2}]
  set pair_x [expr {round(($row_lx + $pair * $pair_pitch) * $dbu)}]
  if {$index % 2 == 0} {
    set x $pair_x
    set orient R180
  } else {
    set x [expr {$pair_x + round(($macro_width + $channel) * $dbu)}]
    set orient MX
  }
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $macro_y
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-58s field %d bank %d  %s at (%.3f, %.3f)" $name $field $bank $orient \
          [expr {$x / double($dbu)}] [expr {$macro_y / double($dbu)}]]
  incr index
}

# Keep cells out of the channels and away from the macro edges
set strip_top [expr {$macro_bottom - $macro_halo}]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Print the density of each region at the synthesized area
set west_modules {u_stream_in u_transform u_project}
set east_modules {u_accumulator}
set region_area [dict create west 0.0 south_west 0.0 south_east 0.0]
foreach {module area} $module_area {
  if {$module in $west_modules} {
    set region west
  } elseif {$module in $east_modules} {
    set region south_east
  } else {
    set region south_west
  }
  dict set region_area $region [expr {[dict get $region_area $region] + $area}]
  puts [format "floorplan: module %-16s %9.1f um2 in %s" $module $area $region]
}
set core_mid [expr {($core_lx + $core_ux) / 2}]
set region_box [dict create \
  west [list $core_lx $strip_top [expr {$row_lx - $macro_halo}] $core_uy] \
  south_west [list $core_lx $core_ly $core_mid $strip_top] \
  south_east [list $core_mid $core_ly $core_ux $strip_top]]
foreach region {west south_west south_east} {
  lassign [dict get $region_box $region] x0 y0 x1 y1
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set lx [expr {max([$box xMin] / double($dbu), $x0)}]
    set ux [expr {min([$box xMax] / double($dbu), $x1)}]
    set ly [expr {max([$box yMin] / double($dbu), $y0)}]
    set uy [expr {min([$box yMax] / double($dbu), $y1)}]
    if {$ux > $lx && $uy > $ly} {
      set free [expr {$free + ($ux - $lx) * ($uy - $ly)}]
    }
  }
  puts [format "floorplan: region %-10s (%.1f %.1f %.1f %.1f) rows %8.1f um2, cells %8.1f um2, density %.1f%%" \
          $region $x0 $y0 $x1 $y1 $free [dict get $region_area $region] \
          [expr {$free > 0 ? 100.0 * [dict get $region_area $region] / $free : 0}]]
}

# Place the pins by edge
source [file join [file dirname [info script]] pins.tcl]

# Insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Save
set out $::env(FLOW_DIR)
report_design_area
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
