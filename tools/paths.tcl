# Worst path into each unit of a synthesized netlist

set folder [lindex $argv 0]
set platform $::env(PLATFORM_DIR)

# Read the libraries and the netlist as written
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_rtl $folder/montargis_icp.v
link_design -as_written montargis_icp
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Report the worst endpoint of each top-level instance
set units [lsort -unique [lmap cell [get_cells *.*] {lindex [split [get_full_name $cell] .] 0}]]
foreach unit $units {
  puts "=== $unit"
  report_checks -to [get_cells $unit.*] -path_count 1
}
