# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Return the single data input of a buffer or inverter, or NULL
proc buffer_input {inst} {
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a net back through buffers and clock gates to the port that drives it
proc clock_root {net} {
  global clock_root_cache
  if {[info exists clock_root_cache($net)]} {
    return $clock_root_cache($net)
  }
  set root ""
  set driver [net_driver $net]
  if {[lindex $driver 0] eq "port"} {
    set root [lindex $driver 1]
  } elseif {[lindex $driver 0] eq "pin"} {
    set inst [[lindex $driver 1] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      set input [buffer_input $inst]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
    }
  }
  set clock_root_cache($net) $root
  return $root
}

# Return what drives a data pin once buffers and inverters are passed
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "pin"} {
      return $driver
    }
    set inst [[lindex $driver 1] getInst]
    set input [buffer_input $inst]
    if {$input eq "NULL"} {
      return [list inst $inst]
    }
    set net [$input getNet]
  }
  return {}
}

# Collect the scan flops with their clock and location
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict set flop_clock $inst $clock
  lappend flops [list $inst $clock $x $y [[[$inst findITerm CLK] getNet] getName]]
}

# Mark the first stage of every synchronizer, whose data comes from a reset port or the other clock
set sync_first {}
foreach entry $flops {
  lassign $entry inst clock
  set source [data_source [$inst findITerm D]]
  set kind [lindex $source 0]
  if {$kind eq "port" && [string match rst_* [lindex $source 1]]} {
    dict set sync_first $inst 1
  } elseif {$kind eq "inst" && [dict exists $flop_clock [lindex $source 1]]
            && [dict get $flop_clock [lindex $source 1]] ne $clock} {
    dict set sync_first $inst 1
  }
}
puts "scan stitch: [dict size $sync_first] flops take a reset port or the other clock, and end no chain"

# Share the chains between the clocks by flop count, the largest clock taking the rest
set total [llength $flops]
set flop_count {}
foreach entry $flops {
  dict incr flop_count [lindex $entry 1]
}
set clocks [lsort -command {apply {{a b} {
  global flop_count
  expr {[dict get $flop_count $a] - [dict get $flop_count $b]}}}} [dict keys $flop_count]]
set chains_left $scan_chains
foreach clock $clocks {
  set count [dict get $flop_count $clock]
  if {$clock eq [lindex $clocks end]} {
    set share $chains_left
  } else {
    set share [expr {max(1, round(double($scan_chains) * $count / $total))}]
  }
  dict set clock_chains $clock $share
  set chains_left [expr {$chains_left - $share}]
  puts "scan stitch: $clock has $count flops on $share chains"
}

# Cut each clock's flops into strips of equal count by x, each walked up its west half and down its east half
set chains {}
foreach clock $clocks {
  set members [lsort -real -index 2 [lsearch -all -inline -index 1 $flops $clock]]
  set share [dict get $clock_chains $clock]
  set count [llength $members]
  set start 0
  for {set k 0} {$k < $share} {incr k} {
    set length [expr {$count / $share + ($k < $count % $share ? 1 : 0)}]
    set strip [lrange $members $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
    set half [expr {$length / 2}]
    set up [lsort -real -index 3 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 3 [lrange $strip $half end]]

    # Take the flops of one clock branch in one run along the walk, so that neighbours share a branch of the tree
    # and a QN feeding the next SI needs no hold padding for the skew between branches
    set runs {}
    set step 0
    foreach entry [concat $up $down] {
      set branch [lindex $entry 4]
      dict lappend runs $branch [lindex $entry 0]
      dict lappend steps $branch $step
      incr step
    }
    set run_order {}
    foreach branch [dict keys $runs] {
      set positions [dict get $steps $branch]
      lappend run_order [list $branch [expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}]]
    }
    set order {}
    foreach entry [lsort -real -index 1 $run_order] {
      lappend order {*}[dict get $runs [lindex $entry 0]]
    }
    unset steps

    # Move a synchronizer first stage away from the end of its chain
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0 && [dict exists $sync_first [lindex $order $i]]} {incr i -1} {}
    if {$i < 0} {
      error "scan stitch: chain of $clock holds only synchronizer first stages"
    }
    if {$i != $last} {
      set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
    set x [expr {[lindex $strip 0 2]}]
    lappend chains [list $x $clock $order]
  }
}

# Give the scan ports to the chains from west to east, the largest clock's chains first, so that the other
# clock's chains keep the highest indices whatever the placement
set chains [lsort -real -index 0 $chains]
set ordered {}
foreach clock [lreverse $clocks] {
  lappend ordered {*}[lsearch -all -inline -index 1 $chains $clock]
}
set chains $ordered
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

set report [open $::env(FLOW_DIR)/reports/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s %11s  %-28s %s" chain clock length inversions first last]
set index 0
foreach chain $chains {
  lassign $chain x clock order
  set scan_in [port_net "scan_in\[$index\]"]
  set scan_out [port_net "scan_out\[$index\]"]

  # Feed the first flop from scan_in
  set previous [$scan_in getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
    set previous [$qn getNet]
  }

  # Take scan_out off the constant that held it low, and drop that constant once nothing else uses it
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads [lsearch -all [lmap iterm [$old_net getITerms] {$iterm isInputSignal}] 1]
    if {[llength $loads] == 0} {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $previous

  set length [llength $order]
  puts $report [format "%-6d %-9s %7d %11d  %-28s %s" $index $clock $length $length \
                  [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts "scan stitch: chain $index on $clock, $length flops, scan_in\[$index\] to scan_out\[$index\]"
  incr index
}
close $report
