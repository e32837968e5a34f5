# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
set part $::env(VIEW_PART)
set out $::env(VIEW_DIR)
set top $::env(FLOW_TOP)
set_thread_count $::env(FLOW_THREADS)

# Read technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

if {$part eq "layout"} {
  read_db $::env(VIEW_DB)
  set block [ord::get_db_block]

  # Extract once, since the kit has one set of rules and every corner gets the same wires
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(VIEW_SPEF)

  # Find the physical masters, those without a signal pin (fill, tap and decap)
  set physical {}
  set physical_count 0
  set cell_count 0
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
    incr cell_count
  }
  dict for {name count} $masters {
    set master [[ord::get_db] findMaster $name]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical $name
      incr physical_count $count
    }
  }
  set physical [lsort $physical]
  puts "views: physical masters [join $physical {, }]"

  # Write the logical netlist, then the physical one with every cell and the supply connections
  write_verilog -remove_cells $physical $out/$top.v
  write_verilog -include_pwr_gnd $out/${top}_physical.v
  puts "views: netlist $out/$top.v, [expr {$cell_count - $physical_count}] cells"
  puts "views: netlist $out/${top}_physical.v, $cell_count cells, $physical_count of them physical"

  # Give the supplies their M8 straps as pins beside the M9 ones, since the abstract writer takes only the block
  # pins, which the grid put on M9
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr straps
        }
      }
    }
    puts "views: $name gets $straps M8 straps as pins"
  }
  write_abstract_lef -bloat_occupied_layers $out/${top}_full.lef

  # Keep the obstructions of M1 to M7 only. M8 and M9 hold nothing but the supply pins, and the implant layers
  # mean nothing to the parent.
  set kept {M1 M2 M3 M4 M5 M6 M7}
  set in [open $out/${top}_full.lef]
  set lef [open $out/$top.lef w]
  set in_obs 0
  set keep 1
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set keep 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in $kept}]
    }
    if {$keep} {
      puts $lef $line
    }
  }
  close $in
  close $lef
  file delete $out/${top}_full.lef
} else {
  # Read this corner's libraries alone, so that no arc takes another corner's delay
  set tags {slow SS typical TT fast FF}
  set tag [dict get $tags $part]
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
  read_spef $out/${top}_$part.spef

  write_timing_model -library_name ${top}_$part $out/${top}_$part.lib
}
