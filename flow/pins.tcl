# Pin placement by edge

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
proc span {low high} {
  global die_width
  return [format "%.3f-%.3f" [expr {$low * $die_width}] [expr {$high * $die_width}]]
}
set die_mid_y [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [port_names {src_*}] -region left:[format "%.3f-%.3f" $core_ly $die_mid_y]
set_io_pin_constraint -pin_names [port_names {tgt_*}] -region left:[format "%.3f-%.3f" $die_mid_y $core_uy]
set_io_pin_constraint -pin_names [port_names {scan_in* scan_en}] -region bottom:[span 0.04 0.21]
set_io_pin_constraint -pin_names [port_names {rst_core_n rst_ring_n}] -region bottom:[span 0.22 0.26]
set_io_pin_constraint -pin_names [port_names {ring_in_*}] -region bottom:[span 0.27 0.37]
set_io_pin_constraint -pin_names [port_names {ring_out_*}] -region bottom:[span 0.39 0.48]
set_io_pin_constraint -pin_names [port_names {iter_done}] -region bottom:[span 0.52 0.55]
set_io_pin_constraint -pin_names [port_names {scan_out*}] -region bottom:[span 0.56 0.76]

# Fix both clock pins on M5 tracks, clk_core at the centre of the south edge
set m5_grid [$block findTrackGrid [[$db getTech] findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]
foreach {clock fraction} {clk_core 0.5 clk_ring 0.38} {
  set x [expr {(round(($fraction * $die_width * $dbu - $m5_origin) / $m5_pitch) * $m5_pitch + $m5_origin) / double($dbu)}]
  place_pin -pin_name $clock -layer M5 -location [list $x 0.102] -pin_size {0.024 0.204}
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

