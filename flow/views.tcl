# Hand-off views, one corner a session

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set top $::env(FLOW_TOP)
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(FLOW_THREADS)

# Read technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

# Read this corner's libraries alone, so that no arc takes another corner's delay
set tags {slow SS typical TT fast FF}
set tag [dict get $tags $corner]
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/$macro_master.lib
read_db $::env(VIEW_DB)

# Constraints without the driving cells, which the timing model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Extract with the kit's rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef

# Write the timing model, and the abstract once
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $out/$top.lef
}
