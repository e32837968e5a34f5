# Synthesis of montargis_icp

set top montargis_icp
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Split the words into sources and include folders
set sources {}
set includes {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  if {$word eq "-I"} {
    incr i
    lappend includes [lindex $argv $i]
  } else {
    lappend sources $word
  }
}

# Read the slow corner in LVT, RVT and SLVT, LVT first for the units
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib

# Read the layers and cell sizes for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef

# Keep flops and clock gates in LVT
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}

# Bar flops that have no scan twin, latches and the scan flops themselves, which come in after the floorplan
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*}
set_dont_use {SDF*_ASAP7_75t_*}

# Bar the cells that the platform keeps out of layout
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Let SLVT go where the 625 ps clock wants it. With a leakage price of 0.1 the repair on the global routes still
# missed by 30 ps, and the threshold recovery gives the spare slack back as leakage later.
set_layout_estimate -figures {leak_price 0.0}

# Keep every register under its own name and polarity until the outline is frozen
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Keep the modules apart for counting, and optimise across them
set_keep_hierarchy -all -across

# Read the design at its size
set read_options [list -top $top -parameter MAC_CELLS=$::env(MAC_CELLS)]
foreach folder $includes {
  lappend read_options -include $folder
}
read_rtl {*}$read_options {*}$sources

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Port budgets count from the mean clock arrival at the registers, so the clocks arrive at the registers as at
# the ports, and the tree's depth is not charged to the port paths.
set_clock_latency 0 [all_clocks]

# Build at the functional clock
synthesize -effort $::env(EFFORT) -stages $out/stages
write_netlist -flat -paths $out/$top.v

# Report area, cells and paths
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_check_types > $out/design_rules.txt
write_register_record -flat $out/registers.tsv
