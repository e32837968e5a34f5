# Read-back of the routed netlist, parasitics and constraints

source [file join [file dirname [info script]] .. flow settings.tcl]
set platform $::env(PLATFORM_DIR)
set top $::env(FLOW_TOP)
set faults {}

# Read the slow corner's libraries and the views
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                  SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/$macro_master.lib
puts "reading $::env(READBACK_NETLIST)"
read_verilog $::env(READBACK_NETLIST)
link_design $top
puts "reading $::env(READBACK_SPEF)"
read_spef $::env(READBACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(READBACK_SDC)

# Find a pin by its reported name, whose brackets may or may not be escaped
proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set plain [string map {"\\\[" "[" "\\\]" "]"} $name]
    set pin [get_pins -quiet [string map {"[" "\\\[" "]" "\\\]"} $plain]]
  }
  return $pin
}

# Count the drivers without parasitics. A driver that is open or whose net has no load has no wire, so it counts
# apart.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
puts $report
set unannotated ""
set partial 0
set dangling 0
set unconnected 0
set section ""
foreach line [split $report \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    set section whole
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "whole" && $name ne ""} {
    set pin [find_pin $name]
    if {[llength $pin] != 1} {
      lappend faults "driver $name is not found"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      incr unconnected
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads == 0} {
      incr dangling
    } else {
      lappend faults "net of $name has no parasitics (loads: $loads)"
    }
  }
}
if {$unannotated eq ""} {
  lappend faults "the annotation report gives no count"
}
if {$partial > 0} {
  lappend faults "drivers with parasitics only in part: $partial"
}

# List the endpoints without a check. One that a path delay exception holds has a slack, so it counts apart.
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
puts $report
set unconstrained 0
set excepted 0
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [find_pin $name]
  if {[llength $pin] != 1} {
    incr unconstrained
    lappend faults "endpoint $name is unconstrained"
    continue
  }
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    incr excepted
    puts "endpoint $name is held by an exception, slack $slack"
  } else {
    incr unconstrained
    lappend faults "endpoint $name is unconstrained"
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "views: FAIL timing, $fault"
  }
  puts "views: FAIL timing, faults: [llength $faults]"
  exit 1
}
puts "views: PASS timing at slow, [llength [get_nets -hierarchical *]] nets, $unannotated drivers without\
  parasitics ($dangling on nets without a load, $unconnected unconnected), $unconstrained unconstrained endpoints\
  and $excepted more held by path delay exceptions alone"
