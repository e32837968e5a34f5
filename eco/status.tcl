# STATUS change on spare cells

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(FLOW_THREADS)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]
set out $::env(ECO_DIR)

proc fail {message} {
  puts "eco: FAIL, $message"
  exit 1
}

# Find the one instance whose name starts with a prefix, taken literally
set inst_names [lmap inst [$block getInsts] {$inst getName}]
proc find_inst {prefix} {
  set found {}
  foreach name $::inst_names {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances start with $prefix"
  }
  return [$::block findInst [lindex $found 0]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "[$net getName] has no driver"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the registers of the change by name
set refused_flop [find_inst {u_ring_node.refused$}]
set valid_flop [find_inst {u_ring_node.results_valid$}]
set read_flop [find_inst {u_ring_node.ring_out_data\[4\]$}]
set overflow_flops {}
for {set cell 0} {$cell < 7} {incr cell} {
  set bits {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend bits [find_inst [format {u_accumulator.g_cell\[%d\].u_cell.out_overflow\[%d\]$} $cell $bit]]
  }
  lappend overflow_flops $bits
}

# Find the nets of the ring node that the change reads, from the cells around those registers.
# The next state of REFUSED is AO32: !packet_write & refused & !ring_reset | (the write's term).
set refused_next [pin_net $refused_flop D]
set next_gate [driver $refused_next]
if {![string match AO32x* [master_of $next_gate]]} {
  fail "REFUSED's next state comes from [master_of $next_gate], not AO32"
}
set refused_n [pin_net $refused_flop QN]
set refused [pin_net $next_gate A2]
set refused_inverter [driver $refused]
if {![string match INVx* [master_of $refused_inverter]] || [pin_net $refused_inverter A] ne $refused_n} {
  fail "A2 of [$next_gate getName] is not REFUSED"
}
set ring_active [pin_net $next_gate A3]

# The read of STATUS bit 3 is AO32: (index 7:4 == 0) & (index 3:0 == 2) & refused | (bit 3 of another read)
set status_gate ""
foreach iterm [$refused getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $next_gate && $inst ne $refused_inverter} {
    set status_gate $inst
  }
}
if {$status_gate eq "" || ![string match AO32x* [master_of $status_gate]] || [pin_net $status_gate A3] ne $refused} {
  fail "no AO32 reads REFUSED into STATUS"
}
set index_high [pin_net $status_gate A1]
set index_low [pin_net $status_gate A2]

# ring_out_data[4] takes AO332, whose A2 and A3 carry the read strobe of a packet addressed to this node
set read_next [pin_net $read_flop D]
set read_gate [driver $read_next]
if {![string match AO332x* [master_of $read_gate]] || [pin_net $read_gate A2] ne [pin_net $read_gate A3]} {
  fail "bit 4 of the ring output does not come from AO332 with its read strobe on A2 and A3"
}
set packet_read [pin_net $read_gate A2]
set valid_n [pin_net $valid_flop QN]
puts "eco: REFUSED [$refused getName], next [$refused_next getName], ring active [$ring_active getName]"
puts "eco: STATUS index [$index_high getName] [$index_low getName], read strobe [$packet_read getName]"
puts "eco: RESULTS_VALID inverted [$valid_n getName], ring_out_data\[4\] next [$read_next getName]"

# Free spare cells: every input still on a tie net of its island
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[a-z_]+_[0-9]+)_} $name -> island] || [string match *tielo* $name]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      if {[$iterm getNet] eq "NULL" || ![string match ${island}_tie_* [[$iterm getNet] getName]]} {
        set tied 0
      }
    }
  }
  if {$tied && ![[$inst getMaster] isSequential]} {
    lappend free $inst
  }
}
puts "eco: [llength $free] free spare gates"

# Take the free spare of a function nearest a point
set used {}
proc take {function x y} {
  set best ""
  set best_distance 1e18
  foreach inst $::free {
    if {![string match ${function}x* [master_of $inst]]} {
      continue
    }
    lassign [centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free $function spare is left"
  }
  set ::free [lsearch -all -inline -not -exact $::free $best]
  lappend ::used $best
  return $best
}

proc middle {points} {
  set sx 0
  set sy 0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Wire a spare: lift each input off its tie and onto its net, and drive a new net from its output.
# The spares and their ties are dont_touch, so each is released for its own edit and held again after it.
set changed_nets [dict create]
set gate_record {}
proc wire {inst name inputs} {
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set ::changed_nets [$old getName] tie
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch 1
    }
    $iterm connect $net
    if {![dict exists $::changed_nets [$net getName]]} {
      dict set ::changed_nets [$net getName] tapped
    }
  }
  set output [odb::dbNet_create $::block eco_status_$name]
  $output setSigType SIGNAL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  dict set ::changed_nets [$output getName] new
  $inst setDoNotTouch 1
  lappend ::gate_record [list $name [$inst getName] [master_of $inst] $inputs]
  return $output
}

# OR of each multiply-accumulate cell's four overflow bits in the island nearest the cell, from the flops' inverted
# outputs: none = NOR2(NAND2(qn0, qn1), NAND2(qn2, qn3)) is 1 when no bit of the cell is set. An island beside the
# cell keeps the branch on each flop's net short, since an x1 flop already drives its net to the result read.
set none {}
set none_at {}
for {set cell 0} {$cell < 7} {incr cell} {
  set bits [lindex $overflow_flops $cell]
  lassign [middle [lmap flop $bits {centre $flop}]] x y
  set qn [lmap flop $bits {pin_net $flop QN}]
  set low_gate [take NAND2 $x $y]
  set low [wire $low_gate cell${cell}_low [list A [lindex $qn 0] B [lindex $qn 1]]]
  set high_gate [take NAND2 $x $y]
  set high [wire $high_gate cell${cell}_high [list A [lindex $qn 2] B [lindex $qn 3]]]
  lassign [middle [list [centre $low_gate] [centre $high_gate]]] x y
  set gate [take NOR2 $x $y]
  lappend none [wire $gate cell${cell}_none [list A $low B $high]]
  lappend none_at [centre $gate]
}

# Join the cells toward the ring node in the west: cells 4 to 6, then 1 to 3, then cell 0 with RESULTS_VALID.
# overflow_seen = RESULTS_VALID & !(none of cells 1 to 6 & none of cell 0) = AOI21(rest_none, none_0, !RESULTS_VALID)
lassign [middle [lrange $none_at 4 6]] x y
set east_gate [take NAND3 $x $y]
set east_any [wire $east_gate east_any [list A [lindex $none 4] B [lindex $none 5] C [lindex $none 6]]]
lassign [middle [lrange $none_at 1 3]] x y
set middle_gate [take NAND3 $x $y]
set middle_any [wire $middle_gate middle_any [list A [lindex $none 1] B [lindex $none 2] C [lindex $none 3]]]

# Repeat the eastern group halfway to the join, which lies with the middle group
lassign [middle [list [centre $east_gate] [centre $middle_gate]]] x y
set east_any [wire [take BUF $x $y] east_repeat [list A $east_any]]
lassign [centre $middle_gate] x y
set rest_gate [take NOR2 $x $y]
set rest_none [wire $rest_gate rest_none [list A $east_any B $middle_any]]

# Repeat the join halfway to cell 0, where RESULTS_VALID comes in
lassign [middle [list [centre $rest_gate] [lindex $none_at 0]]] x y
set rest_none [wire [take BUF $x $y] rest_repeat [list A $rest_none]]
lassign [middle [list [lindex $none_at 0] [centre $valid_flop]]] x y
set overflow_seen [wire [take AOI21 $x $y] overflow_seen [list A1 $rest_none A2 [lindex $none 0] B $valid_n]]

# Read strobe of STATUS at this node: clear = packet_read & index 7:4 == 0 & index 3:0 == 2
lassign [middle [list [centre $refused_flop] [centre $read_flop] [centre $status_gate]]] x y
set clear_n [wire [take NAND3 $x $y] status_read_n [list A $packet_read B $index_high C $index_low]]
set clear [wire [take INV $x $y] status_read [list A $clear_n]]

# REFUSED: next = (old next | refused & !ring_reset) & !clear = NOR2(AOI21(refused, !ring_reset, old next), clear)
lassign [centre $refused_flop] x y
set kept_n [wire [take AOI21 $x $y] refused_kept_n [list A1 $refused A2 $ring_active B $refused_next]]
set refused_gate [take NOR2 $x $y]
set new_next [wire $refused_gate refused_next [list A $kept_n B $clear]]
[$refused_flop findITerm D] disconnect
[$refused_flop findITerm D] connect $new_next
dict set changed_nets [$refused_next getName] rewired

# STATUS bit 4 into the ring output: next = old next | clear & overflow_seen = INV(AOI22(clear, overflow_seen, old, old))
lassign [centre $read_flop] x y
set bit_n [wire [take AOI22 $x $y] bit4_n [list A1 $clear A2 $overflow_seen B1 $read_next B2 $read_next]]
set bit [wire [take INV $x $y] bit4 [list A $bit_n]]
[$read_flop findITerm D] disconnect
[$read_flop findITerm D] connect $bit
dict set changed_nets [$read_next getName] rewired

# Record the mapping
set record [open $out/mapping.csv w]
puts $record "function,instance,master,x_um,y_um,inputs"
foreach entry $gate_record {
  lassign $entry name inst master inputs
  lassign [centre [$block findInst $inst]] x y
  puts $record [format "%s,%s,%s,%.3f,%.3f,%s" $name $inst $master [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
                  [join [lmap {pin net} $inputs {string cat $pin = [$net getName]}] " "]]
}
close $record

# Unroute every changed net but the tapped ones, which keep their wiring and gain a branch in the routing stage
set record [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL" && [dict get $changed_nets $name] ne "tapped"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $record "$name [dict get $changed_nets $name]"
}
close $record
set counts [dict create]
dict for {name kind} $changed_nets {
  dict incr counts $kind
}
puts "eco: [llength $used] spares used, [dict size $changed_nets] nets changed: $counts"

write_db $out/1_edit.odb
write_def $out/1_edit.def
