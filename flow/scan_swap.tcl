# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

# Map each plain flop to its scan twin of the same drive and threshold
set twin_of {}
foreach master_lib [$db getLibs] {
  foreach master [$master_lib getMasters] {
    set name [$master getName]
    foreach {plain scan} $scan_twins {
      if {[regexp "^${plain}_(ASAP7_75t_\[A-Z\]+)\$" $name -> suffix]} {
        set twin [$db findMaster ${scan}_$suffix]
        if {$twin eq "NULL"} {
          error "scan swap: no $scan for $name"
        }
        dict set twin_of $name $twin
      }
    }
  }
}

# Replace each flop by a new instance of the same name, since the twin has more pins
set swapped 0
set plain_left 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twin_of $master_name]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $master_name] && ![[$inst getMaster] isBlock]} {
      puts "scan swap: no twin for [$inst getName] ($master_name)"
      incr plain_left
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [dict get $twin_of $master_name] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced, $plain_left without a twin"
if {$plain_left > 0} {
  error "scan swap: flops without a scan twin remain"
}
