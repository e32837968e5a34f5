# Clock tree check on the routed layout

set platform $::env(PLATFORM_DIR)
set clock $::env(CHECK_CLOCK)
set latency_limit $::env(CHECK_LATENCY_PS)
set skew_limit $::env(CHECK_SKEW_PS)
set failed 0
proc result {name pass detail} {
  global failed
  puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $detail"
  if {!$pass} {
    incr failed
  }
}

# Read the views of the slow corner alone, and the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                  SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
puts "check_clock: read $::env(CHECK_DEF)"

# Time the built tree on the extraction that matches sign-off's, with the platform's via resistances
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
puts "check_clock: read $::env(CHECK_SPEF)"

# Walk the clock network from its port, gathering the pins of the tree and its sinks
set tree_pins {}
set sinks {}
set seen [dict create]
set pending [list [[$block findBTerm $clock] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend tree_pins $name
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      lappend sinks $name
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "check_clock: $clock has [llength $sinks] sinks and [llength $tree_pins] pins in its network"
result sinks [expr {[llength $sinks] > 0}] "[llength $sinks] register and macro clock pins reached"

# Insertion delay and skew over every sink, late arrivals of the rising edge
set arrivals {}
foreach name $sinks {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    result arrival 0 "$name has no clock arrival"
    continue
  }
  lappend arrivals [list $arrival $name]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
result insertion [expr {$latest <= $latency_limit}] [format "latest %.1f ps at %s (limit %.0f)" \
  $latest $latest_pin $latency_limit]
result skew [expr {$latest - $earliest <= $skew_limit}] [format "%.1f ps, earliest %.1f ps at %s (limit %.0f)" \
  [expr {$latest - $earliest}] $earliest $earliest_pin $skew_limit]

# Slew at every pin of the tree, judged where the constraints limit the clock path
set worst_slew 0.0
set worst_pin ""
foreach name $tree_pins {
  set slew [get_property [get_pins $name] slew_max]
  if {[string is double -strict $slew] && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
}
set sdc [read [open $::env(CHECK_SDC)]]
if {[regexp {set_max_transition\s+(?:-clock_path\s+)(\S+)} $sdc -> slew_limit]} {
  result clock_slew [expr {$worst_slew <= $slew_limit}] [format "worst %.1f ps at %s (limit %s)" \
    $worst_slew $worst_pin $slew_limit]
} else {
  puts [format "check_clock: worst slew in the tree %.1f ps at %s; the constraints set no clock-path limit" \
          $worst_slew $worst_pin]
}

puts "check_clock: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
