# Database and netlist of the changed layout

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(FLOW_THREADS)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_def $::env(ECO_DIR)/final.def
set block [ord::get_db_block]

# Check the placement, which the change must leave as it was, and count the routed nets
check_placement -verbose
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "eco_final: [$net getName] has no wiring"
    incr unrouted
  }
}
if {$unrouted > 0} {
  puts "eco_final: FAIL, $unrouted nets without wiring"
  exit 1
}
puts "eco_final: every net with two pins or more is routed"

write_db $::env(ECO_DIR)/final.odb
write_verilog $::env(ECO_DIR)/final.v
