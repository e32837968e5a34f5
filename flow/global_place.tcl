# Global placement and scan stitching

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# Hold the window's capture and reorder registers in a band under the macro row, at the mouths of the channels, so
# that the window reaches the sampler in a short hop. Left free, the placer drew most of them up the west column
# toward the read pins high on the channel edges, 120 to 170 um from the sampler, and the wire took a quarter of the
# period. The band is closed to other cells, so it is kept to twice the area of the registers and their logic.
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
set strip_top [expr {$strip_top - round($macro_halo * $dbu)}]
set window_cells {}
set window_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_band_buffer\.(d_data|out_pix|d_select)} [$inst getName]]} {
    lappend window_cells $inst
    set master [$inst getMaster]
    set window_area [expr {$window_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
set band_width [expr {([$core xMax] - $row_lx) / double($dbu)}]
set band_height [expr {ceil(4.0 * $window_area / $band_width / 0.27) * 0.27}]
set window_region [odb::dbRegion_create $block window_capture]
$window_region setRegionType INCLUSIVE
odb::dbBox_create $window_region $row_lx [expr {$strip_top - round($band_height * $dbu)}] [$core xMax] $strip_top
set window_group [odb::dbGroup_create $window_region window_capture]
foreach inst $window_cells {
  $window_group addInst $inst
}
puts [format "global_place: %d window registers (%.1f um2) held in a band %.2f um tall under the macro row" \
        [llength $window_cells] $window_area $band_height]

# Place the cells around the planned registers, then the pins toward their loads, then the cells again for timing
# and routing
set place_density 0.60
global_placement -skip_io -density $place_density
source [file join [file dirname [info script]] pins.tcl]
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the chains on the final places, so that their wires pull no cell, and place the scan pins by them
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] pins.tcl]

report_stage 3_global
write_db $::env(FLOW_DIR)/3_global.odb
