# Montargis-ICP functional mode

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# Stop at a name that matches nothing
proc named {kind patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [get_$kind $pattern]
    if {[llength $matched] == 0} {
      error "no $kind matches '$pattern'"
    }
    lappend found {*}$matched
  }
  return $found
}

# The stitching puts every clk_ring flop on chain 15 and the clk_core flops on chains 0 to 14, so a scan port
# is timed against the clock of its chain.
proc chain_clock {port} {
  if {[get_full_name $port] in {scan_in[15] scan_out[15]}} {
    return clk_ring
  }
  return clk_core
}

# clk_core, 1.60 GHz
set core_period 625
create_clock -name clk_core -period $core_period [named ports clk_core]
set_clock_uncertainty -setup 18.75 [named clocks clk_core]
set_clock_uncertainty -hold 8 [named clocks clk_core]

# clk_ring, 250 MHz
set ring_period 4000
create_clock -name clk_ring -period $ring_period [named ports clk_ring]
set_clock_uncertainty -setup 120 [named clocks clk_ring]
set_clock_uncertainty -hold 8 [named clocks clk_ring]

# Propagate once the tree stands
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, which every corner uses, so its own delays get 10% each way on top of the
# variation above. A derate on a library cell replaces the design's, so the two are multiplied here. Its setup
# requirement gets the 10% as well.
set_timing_derate -early [expr {0.95 * 0.90}] -cell_delay [named lib_cells */fakeram7_2048x39]
set_timing_derate -late [expr {1.05 * 1.10}] -cell_delay [named lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_check [named lib_cells */fakeram7_2048x39]

# The SoC holds scan_en low outside test, so scan muxes and clock-gate test pins are timed in their
# functional state.
set_case_analysis 0 [named ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# West edge, source points
set_input_delay {*}$core -max 285 [named ports {src_valid src_data*}]
set_input_delay {*}$core -min 0 [named ports {src_valid src_data*}]
set_output_delay {*}$core -max 285 [named ports src_ready]
set_output_delay {*}$core -min 0 [named ports src_ready]

# West edge, target pixels
set_input_delay {*}$core -max 320 [named ports {tgt_valid tgt_data*}]
set_input_delay {*}$core -min 0 [named ports {tgt_valid tgt_data*}]
set_output_delay {*}$core -max 285 [named ports tgt_ready]
set_output_delay {*}$core -min 0 [named ports tgt_ready]

# South edge, register ring
set_input_delay {*}$ring -max 2000 [named ports {ring_in_valid ring_in_sop ring_in_data*}]
set_input_delay {*}$ring -min 0 [named ports {ring_in_valid ring_in_sop ring_in_data*}]
set_output_delay {*}$ring -max 2000 [named ports {ring_out_valid ring_out_sop ring_out_data*}]
set_output_delay {*}$ring -min 0 [named ports {ring_out_valid ring_out_sop ring_out_data*}]

# South edge, iteration done
set_output_delay {*}$core -max 360 [named ports iter_done]
set_output_delay {*}$core -min 0 [named ports iter_done]

# Test ports, static in this mode
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [named ports scan_en]
set_input_delay {*}$core -min 0 [named ports scan_en]
foreach port [named ports {scan_in* scan_out*}] {
  if {[chain_clock $port] eq "clk_ring"} {
    set outside $ring
    set share [expr {0.40 * $ring_period}]
  } else {
    set outside $core
    set share [expr {0.40 * $core_period}]
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$outside -max $share $port
    set_input_delay {*}$outside -min 0 $port
  } else {
    set_output_delay {*}$outside -max $share $port
    set_output_delay {*}$outside -min 0 $port
  }
}

# Resets are asynchronous at the pins and enter through synchronizers, so their wires are bounded to one core
# period and need no hold check.
set_max_delay -ignore_clock_latency $core_period -from [named ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [named ports {rst_core_n rst_ring_n}]

# Ring to core carries the START toggle, the ring reset and the configuration copy. A synchronizer qualifies each,
# so one core period bounds them and hold does not apply.
set_max_delay -ignore_clock_latency $core_period -from [named clocks clk_ring] -to [named clocks clk_core]
set_false_path -hold -from [named clocks clk_ring] -to [named clocks clk_core]

# Core to ring carries the done toggle, the core reset and the result read bus. A synchronizer qualifies each,
# so one ring period bounds them and hold does not apply.
set_max_delay -ignore_clock_latency $ring_period -from [named clocks clk_core] -to [named clocks clk_ring]
set_false_path -hold -from [named clocks clk_core] -to [named clocks clk_ring]
