# Design setup

source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# Read technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

# Read slow and fast libraries
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                    SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/$macro_master.lib
}

# Read the design
if {[info exists ::env(FLOW_IN_DB)]} {
  read_db $::env(FLOW_IN_DB)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_TOP)
}
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(FLOW_IN_DB)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Estimate wires
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Keep repair to rising-edge cells of full drive
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* SDFL* DHL* DLL* ICG*}

# Hold repair options that the tool make include gives
set hold_options [expr {[info exists ::env(FLOW_HOLD_OPTIONS)] ? $::env(FLOW_HOLD_OPTIONS) : ""}]

# Repair settings that the tool make include gives
if {[info exists ::env(FLOW_REPAIR_CONFIG)] && $::env(FLOW_REPAIR_CONFIG) ne ""} {
  set_opt_config {*}$::env(FLOW_REPAIR_CONFIG)
}
