# Layout netlist with plain instance and net names

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_def $::env(POWER_DEF)
set block [ord::get_db_block]

# Rename instances and internal nets
# The flat names hold hierarchy dots, slashes and escapes, which neither the simulator's dump nor the
# activity readers map back to pins. Port nets keep their names, so the ports stay as they are.
set map [open $::env(POWER_NAME_MAP) w]
set count 0
foreach inst [$block getInsts] {
  set name i$count
  puts $map "instance $name [$inst getName]"
  $inst rename $name
  incr count
}
set instances $count

set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set name n$count
  puts $map "net $name [$net getName]"
  $net rename $name
  incr count
}
close $map
puts "rename: $instances instances and $count nets renamed"

# Write the netlist
write_verilog $::env(POWER_NETLIST_OUT)
puts "rename: wrote $::env(POWER_NETLIST_OUT) and the name map $::env(POWER_NAME_MAP)"
