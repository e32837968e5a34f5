# Detailed placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Print each floorplan region's placed density, the cells taken by their centres
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_lx [$core xMax]
set strip_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_lx [expr {min($row_lx, [[$inst getBBox] xMin])}]
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set core_mid [expr {([$core xMin] + [$core xMax]) / 2}]
set region_box [dict create \
  west [list [$core xMin] [expr {$strip_top - $halo}] [expr {$row_lx - $halo}] [$core yMax]] \
  south_west [list [$core xMin] [$core yMin] $core_mid [expr {$strip_top - $halo}]] \
  south_east [list $core_mid [$core yMin] [$core xMax] [expr {$strip_top - $halo}]]]
dict for {region box} $region_box {
  lassign $box x0 y0 x1 y1
  set rows 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set width [expr {min([$row_box xMax], $x1) - max([$row_box xMin], $x0)}]
    set height [expr {min([$row_box yMax], $y1) - max([$row_box yMin], $y0)}]
    if {$width > 0 && $height > 0} {
      set rows [expr {$rows + double($width) * $height}]
    }
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set inst_box [$inst getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  puts [format "placed: region %-10s rows %8.1f um2, cells %8.1f um2, density %.1f%%" $region \
          [expr {$rows / $dbu / $dbu}] [expr {$cells / $dbu / $dbu}] [expr {$rows > 0 ? 100.0 * $cells / $rows : 0}]]
}

report_stage 6_placed
report_final 6_placed
write_db $::env(FLOW_DIR)/6_placed.odb
write_def $::env(FLOW_DIR)/6_placed.def

# Estimate congestion by a global route that is not kept
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $::env(FLOW_DIR)/reports/6_placed.congestion.rpt
