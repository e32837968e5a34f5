# Placed or routed DEF to a Verilog netlist

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef

read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
puts "netlist: [llength [get_cells *]] instances written to $::env(NETLIST_OUT)"
