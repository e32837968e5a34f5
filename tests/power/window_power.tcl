# Standard-cell power of the layout in each activity window

set platform $::env(PLATFORM_DIR)
set out_dir $::env(POWER_OUT)
set_thread_count $::env(POWER_THREADS)

# Read technology, cells and the typical libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                  SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib

# Read the layout and its constraints
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# Load extracted parasitics under the layout's own names
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  report_parasitic_annotation > $out_dir/parasitics.txt

  # Count the outputs on no net, such as those of spare cells, which the timer counts among the unannotated drivers
  set open_outputs 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        incr open_outputs
      }
    }
  }
  set annotation [open $out_dir/parasitics.txt a]
  puts $annotation "Found $open_outputs open outputs."
  close $annotation
  puts "power: parasitics from $::env(POWER_SPEF), $open_outputs open outputs"
}

# Rename instances and nets as in the simulated netlist
set block [ord::get_db_block]
set map [open $::env(POWER_NAME_MAP)]
set renamed 0
while {[gets $map line] >= 0} {
  lassign [split $line " "] kind name original
  if {$kind eq "instance"} {
    set object [$block findInst $original]
  } else {
    set object [$block findNet $original]
  }
  if {$object eq "NULL"} {
    error "power: no $kind $original in the layout"
  }
  $object rename $name
  incr renamed
}
close $map
puts "power: $renamed instances and nets renamed"

# Estimate parasitics from placement when none are given
if {$::env(POWER_SPEF) eq ""} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "power: parasitics estimated from placement"
}

# Annotate each window and report its power
foreach window {full idle} {
  read_saif -scope montargis_icp $out_dir/$window.saif
  report_activity_annotation > $out_dir/$window.annotation.txt
  report_power > $out_dir/$window.power.txt
  report_power -format json -digits 6 > $out_dir/$window.power.json
  puts "power: $window window reported"
}
