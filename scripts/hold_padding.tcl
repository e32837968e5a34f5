# Hold padding by endpoint, at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]
set platform $::env(PLATFORM_DIR)
set corner $::env(HOLD_CORNER)

# Read one corner's libraries, as sign-off times each corner in a session of its own
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/$macro_master.lib
read_verilog $::env(HOLD_NETLIST)
link_design $::env(FLOW_TOP)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
puts "hold_padding: $::env(HOLD_NETLIST) at $corner"

# Take the cells that hold repair added, by their name, and the delay cells wherever they stand
set padding [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[regexp {^hold[0-9]+$} $name] || [string match HB* $master]} {
    dict set padding $name $master
  }
}
puts "hold_padding: [dict size $padding] padding cells"

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# The driver of a cell's one input, or nothing for a cell of several inputs
proc input_driver {cell} {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] != 1} {
    return {none {}}
  }
  set net [get_nets -of_objects $inputs]
  set port [get_ports -quiet -of_objects $net]
  if {[llength $port]} {
    return [list port [get_full_name $port]]
  }
  set pin [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $pin] != 1} {
    return {none {}}
  }
  return [list cell [get_full_name [get_cells -of_objects $pin]]]
}

# A chain starts at a padding cell that no padding cell drives
set rows 0
set out [open $::env(HOLD_OUT) w]
puts $out "chain\tendpoint\tclass\tdepth\tcells\tslack_setup_ps\tslack_hold_ps"
dict for {name master} $padding {
  lassign [input_driver [get_cells $name]] kind driver
  if {$kind eq "cell" && [dict exists $padding $driver]} {
    continue
  }

  # Walk the chain and its branches, counting the cells in series to each load
  set pending [list [list $name 1]]
  set masters [dict create]
  set loads {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] cell depth
    set pending [lrange $pending 1 end]
    dict incr masters [dict get $padding $cell]
    foreach pin [get_pins -of_objects [output_net [get_cells $cell]] -filter "direction == input"] {
      set load [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $padding $load]} {
        lappend pending [list $load [expr {$depth + 1}]]
      } else {
        lappend loads [list $pin $depth]
      }
    }
  }
  set cells [join [lmap {master count} $masters { format %s:%d $master $count }] ,]

  # Class each load by the start of its worst hold path, or as an SRAM pin
  foreach entry $loads {
    lassign $entry pin depth
    set class register
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set class sram
    } else {
      set path [lindex [find_timing_paths -through $pin -path_delay min] 0]
      if {$path ne "" && [get_property [get_property $path startpoint] is_port]} {
        set class port
      }
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $out [format "%s\t%s\t%s\t%d\t%s\t%.1f\t%.1f" $name [get_full_name $pin] $class $depth $cells $setup $hold]
    incr rows
  }
}
close $out
puts "hold_padding: $rows chain loads written to $::env(HOLD_OUT)"
