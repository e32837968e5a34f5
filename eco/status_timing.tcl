# Timing of the STATUS change's paths, at one corner in one mode

source [file join [file dirname [info script]] .. flow settings.tcl]
set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)

# Read one corner's libraries, as sign-off times each corner in a session of its own
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/$macro_master.lib
read_verilog $::env(TIMING_NETLIST)
link_design $::env(FLOW_TOP)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
puts "status_timing: $mode at $corner"

# Report each new net with its worst setup and hold path through it, and its driver's slew
set worst_setup 1e9
set worst_hold 1e9
set worst_slew 0
foreach net [lsort [lmap object [get_nets eco_status_*] {get_full_name $object}]] {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set slew [get_property $driver slew_max]
  set worst_slew [expr {max($worst_slew, $slew)}]
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $delay]
    set $kind [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
  }
  foreach kind {setup hold} {
    set value [set $kind]
    if {$value eq "" || $value eq "INF"} {
      set $kind "unconstrained"
    } else {
      set worst_$kind [expr {min([set worst_$kind], $value)}]
      set $kind [format %.1f $value]
    }
  }
  puts [format "status_timing: %-28s setup %14s ps  hold %14s ps  slew %6.1f ps" $net $setup $hold $slew]
}
# The slew at every pin of every net that a spare in use reads, since the change loads those nets more
set read_nets [dict create]
foreach cell [get_cells spare_*] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ![string match *_tie_* [get_full_name $net]]} {
      dict set read_nets [get_full_name $net] 1
    }
  }
}
set worst_read 0
set worst_read_pin ""
foreach name [lsort [dict keys $read_nets]] {
  if {[string match eco_status_* $name]} {
    continue
  }
  set net_worst 0
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set slew [get_property $pin slew_max]
    if {$slew > $net_worst} {
      set net_worst $slew
      set net_pin [get_full_name $pin]
    }
  }
  puts [format "status_timing: read net %-24s worst slew %6.1f ps at %s" $name $net_worst $net_pin]
  if {$net_worst > $worst_read} {
    set worst_read $net_worst
    set worst_read_pin $net_pin
  }
}
puts [format "status_timing: worst setup %.1f ps, worst hold %.1f ps, worst slew %.1f ps on the new nets and %.1f ps on\
              the nets they read (%s)" $worst_setup $worst_hold $worst_slew $worst_read $worst_read_pin]

# The registers that the change feeds
foreach pin {u_ring_node.refused*/D u_ring_node.ring_out_data\[4\]*/D} {
  report_checks -to [get_pins $pin] -path_delay min_max -format end
}
