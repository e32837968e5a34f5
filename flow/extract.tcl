# Extraction of the repaired design for the threshold recovery

# The router's own extraction read up to 13 ps less on one path than sign-off's, which OpenROAD's extractor with the
# kit's via resistances matches, so the recovery times the wires that this script extracts.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_def $::env(EXTRACT_DEF)

# Take the via resistances from the platform's RC settings, in kOhm there and in Ohm in the database
set vias 0
set settings [open $platform/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer resistance]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
    incr vias
  }
}
close $settings
if {$vias == 0} {
  error "extract: no via resistance found in $platform/setRC.tcl"
}
puts "extract: $vias via resistances from the platform"

define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
