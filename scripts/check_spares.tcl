# Spare cell check on the routed layout

set platform $::env(PLATFORM_DIR)
set reach_um $::env(SPARES_REACH_UM)
set failed 0
proc result {name pass detail} {
  global failed
  puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $detail"
  if {!$pass} {
    incr failed
  }
}

# Read the cell views and the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_def $::env(SPARES_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spares: read $::env(SPARES_DEF)"

# Read the islands as the flow placed them
set record [open $::env(SPARES_RECORD)]
set header [gets $record]
if {$header ne "island,unit,instance,master,x_um,y_um,orient"} {
  error "spares: $::env(SPARES_RECORD) starts with '$header', not the expected header"
}
set placed [dict create]
set islands [dict create]
while {[gets $record line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 7} {
    error "spares: unparsed line '$line' in $::env(SPARES_RECORD)"
  }
  lassign $fields island unit name master x y orient
  dict set placed $name [list $island $unit $master $x $y $orient]
  dict lappend islands $island $name
}
close $record
if {[dict size $placed] == 0} {
  error "spares: $::env(SPARES_RECORD) lists no spare cell"
}
puts "spares: [dict size $islands] islands of [dict size $placed] cells in $::env(SPARES_RECORD)"

# Compare each spare with its placement: master, site and orientation
set changed {}
set missing {}
dict for {name entry} $placed {
  lassign $entry island unit master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  lassign [$inst getLocation] ix iy
  set now [list [[$inst getMaster] getName] [format %.3f [expr {$ix / double($dbu)}]] \
             [format %.3f [expr {$iy / double($dbu)}]] [$inst getOrient]]
  if {$now ne [list $master $x $y $orient]} {
    lappend changed "$name ($master at $x $y $orient, now [join $now { }])"
  }
}
result placement [expr {[llength $missing] == 0 && [llength $changed] == 0}] \
  "[llength $missing] spares missing, [llength $changed] resized, swapped or moved[expr {[llength $changed] ? ": [lrange $changed 0 4]" : ""}][expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}]"

# Find spares that the record does not list
set unlisted {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $placed [$inst getName]]} {
    lappend unlisted [$inst getName]
  }
}
result listed [expr {[llength $unlisted] == 0}] "[llength $unlisted] spare cells not in the record [lrange $unlisted 0 4]"

# Check the pins: inputs on a tie cell of the same island, the flop clock on the clk_core tree or, in a ring-node
# island, on the clk_ring tree, outputs open. A register's clock is traced through its clock gate as well, but a
# spare flop's clock never is, because spare flops are ungated.
proc clock_root {net {through_gates 0}} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    set gate [expr {$through_gates && [string match ICG* [$master getName]]}]
    if {!$gate && ![regexp {^(BUF|INV)} [$master getName]]} {
      return ""
    }
    set net ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && (!$gate || [[$iterm getMTerm] getName] eq "CLK")} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}
# Spares that a metal change put to use, from its mapping record: function, instance, master, site, input nets
set used [dict create]
if {[info exists ::env(SPARES_USED)]} {
  set record [open $::env(SPARES_USED)]
  gets $record header
  if {![string match "function,instance,master,*" $header]} {
    error "spares: $::env(SPARES_USED) starts with '$header', not the expected header"
  }
  while {[gets $record line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      error "spares: unparsed line '$line' in $::env(SPARES_USED)"
    }
    dict set used [lindex $fields 1] [list [lindex $fields 0] [lindex $fields 5]]
  }
  close $record
  puts "spares: [dict size $used] spares in use by $::env(SPARES_USED)"
}

# A spare in use has each input on the net that its record names and its output on a net with a load
set miswired {}
dict for {name entry} $used {
  lassign $entry function inputs
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $placed $name]} {
    lappend miswired "$name is not a placed spare"
    continue
  }
  foreach input $inputs {
    lassign [split $input =] pin expected
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $expected} {
      lappend miswired "$name/$pin is not on $expected"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2)} {
      lappend miswired "$name drives no load"
    }
  }
}
result used [expr {[llength $miswired] == 0}] "[llength $miswired] spares in use not wired as recorded [lrange $miswired 0 4]"

set untied {}
set driving {}
set off_tree {}
set tie_misuse {}
dict for {name entry} $placed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $used $name]} {
    continue
  }
  lassign $entry island unit
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        # A tie may feed only spare inputs of its own island
        if {$net ne "NULL"} {
          foreach load [$net getITerms] {
            set other [[$load getInst] getName]
            if {$other ne $name && ![string match ${island}_* $other]} {
              lappend tie_misuse "$pin feeds $other"
            }
          }
          if {[llength [$net getBTerms]]} {
            lappend tie_misuse "$pin feeds a port"
          }
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend driving "$pin drives [$net getName]"
      }
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set root [expr {$net eq "NULL" ? "" : [clock_root $net]}]
      if {$root ne "clk_core" && !($root eq "clk_ring" && $unit eq "ring_node")} {
        lappend off_tree $pin
      }
      continue
    }
    set tied 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]
            && [string match ${island}_* [[$other getInst] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend untied $pin
    }
  }
}
result tied [expr {[llength $untied] == 0}] "[llength $untied] spare inputs not on a tie cell of their island [lrange $untied 0 4]"
result open [expr {[llength $driving] == 0}] "[llength $driving] spare outputs drive a net [lrange $driving 0 4]"
result ties [expr {[llength $tie_misuse] == 0}] "[llength $tie_misuse] tie outputs reach beyond their island [lrange $tie_misuse 0 4]"
result clock [expr {[llength $off_tree] == 0}] \
  "[llength $off_tree] spare flop clocks neither on the clk_core tree nor, in a ring-node island, on the clk_ring tree\
 [lrange $off_tree 0 4]"

# Find each island's site from its cells
set sites [dict create]
dict for {island names} $islands {
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x1 > $x0} {
    dict set sites $island [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0]
  }
}

# Sort the spare flops by the tree that clocks them
set flop_sites [dict create clk_core {} clk_ring {}]
dict for {name entry} $placed {
  set inst [$block findInst $name]
  set island [lindex $entry 0]
  if {$inst eq "NULL" || ![string match DFF* [lindex $entry 2]] || ![dict exists $sites $island]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set root [expr {$net eq "NULL" ? "" : [clock_root $net]}]
  if {[dict exists $flop_sites $root]} {
    dict set flop_sites $root $island [dict get $sites $island]
  }
}

# Sort the registers by clock, taking a register without a traced clock as clk_core
set clocked [dict create clk_core {} clk_ring {}]
set all {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set register [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
  set clock_pin [$inst findITerm CLK]
  set root ""
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set root [clock_root [$clock_pin getNet] 1]
  }
  dict lappend clocked [expr {$root eq "clk_ring" ? "clk_ring" : "clk_core"}] $register
  lappend all $register
}

# Measure each register's distance to the nearest island, to the nearest spare flop on its clock
set items [list reach island "" $sites \
             flop_reach "island with a clk_core flop" clk_core [dict get $flop_sites clk_core] \
             ring_flop_reach "island with a clk_ring flop" clk_ring [dict get $flop_sites clk_ring]]
foreach {item kind group islands_of_kind} $items {
  set far 0
  set far_name ""
  set registers [expr {$group eq "" ? $all : [dict get $clocked $group]}]
  foreach register $registers {
    lassign $register x y
    set near 1e18
    dict for {island site} $islands_of_kind {
      set near [expr {min($near, abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]))}]
    }
    if {$near > $far} {
      set far $near
      set far_name [lindex $register 2]
    }
  }
  result $item [expr {[llength $registers] > 0 && [dict size $islands_of_kind] > 0 && $far <= $reach_um * $dbu}] \
    [format "%d sequential cells%s, farthest %.1f um from an %s (%s), limit %s um" [llength $registers] \
       [expr {$group eq "" ? "" : " on $group"}] [expr {$far / double($dbu)}] $kind $far_name $reach_um]
}

# List the islands
puts [format "%-26s %-12s %18s  %s" island unit "site (um)" cells]
dict for {island names} $islands {
  set unit [lindex [dict get $placed [lindex $names 0]] 1]
  set counts [dict create]
  foreach name $names {
    dict incr counts [lindex [dict get $placed $name] 2]
  }
  set cells {}
  dict for {master count} $counts {
    lappend cells "[regsub {_ASAP7_75t_[A-Z]+$} $master {}] $count"
  }
  set site [expr {[dict exists $sites $island] ? [format "(%.3f, %.3f)" [expr {[lindex [dict get $sites $island] 2] / double($dbu)}] [expr {[lindex [dict get $sites $island] 3] / double($dbu)}]] : "missing"}]
  puts [format "%-26s %-12s %18s  %s" $island $unit $site [join $cells ", "]]
}

# List the spares in use apart, with their function
if {[dict size $used]} {
  puts [format "%-24s %-34s %-10s %s" "in use" instance master inputs]
  dict for {name entry} $used {
    lassign $entry function inputs
    puts [format "%-24s %-34s %-10s %s" $function $name [regsub {_ASAP7_75t_[A-Z]+$} [lindex [dict get $placed $name] 2] {}] $inputs]
  }
  puts "spares: [dict size $used] in use, [expr {[dict size $placed] - [dict size $used]}] free"
}

puts "spares: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
