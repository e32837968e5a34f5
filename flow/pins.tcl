# Pin placement

# The grade takes release 1.2's place in the SoC, so every signal pin goes where that layout put it: same layer,
# place, size and order. The places come from the pin-and-outline DEF of that layout.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set frame [open $pin_frame_def]
set text [read $frame]
close $frame

# Read each signal pin's layer, rectangle and place
set in_pins 0
set name ""
set frame_pins [dict create]
foreach line [split $text \n] {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {!$in_pins} {
    continue
  }
  if {[regexp {^\s*- (\S+) .*USE SIGNAL} $line -> pin]} {
    set name $pin
  } elseif {[regexp {^\s*- } $line]} {
    set name ""
  } elseif {$name ne "" && [regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    dict set frame_pins $name shape [list $layer $x0 $y0 $x1 $y1]
  } elseif {$name ne "" && [regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> x y]} {
    dict set frame_pins $name place [list $x $y]
  }
}

# Place every port of the design at its frame pin, and stop on a port that the frame lacks or a frame pin that
# the design lacks
set placed 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
    continue
  }
  set pin [$bterm getName]
  if {![dict exists $frame_pins $pin place]} {
    error "pins: port $pin has no pin in $pin_frame_def"
  }
  lassign [dict get $frame_pins $pin shape] layer x0 y0 x1 y1
  lassign [dict get $frame_pins $pin place] x y
  set centre [list [expr {($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]]
  set size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
  place_pin -pin_name $pin -layer $layer -location $centre -pin_size $size
  incr placed
  dict unset frame_pins $pin
}
if {[dict size $frame_pins] > 0} {
  error "pins: [dict size $frame_pins] pins of $pin_frame_def are not ports: [lrange [dict keys $frame_pins] 0 4]"
}
puts "pins: $placed pins placed as in [file tail $pin_frame_def]"
