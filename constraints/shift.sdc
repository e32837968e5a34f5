# Montargis-ICP scan shift mode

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

# clk_core, 200 MHz shift
set shift_period 5000
create_clock -name clk_core -period $shift_period [named ports clk_core]
set_clock_uncertainty -setup 150 [named clocks clk_core]
set_clock_uncertainty -hold 8 [named clocks clk_core]

# clk_ring, 200 MHz shift
create_clock -name clk_ring -period $shift_period [named ports clk_ring]
set_clock_uncertainty -setup 150 [named clocks clk_ring]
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

# The tester holds scan_en high while it shifts, so every scan flop takes its scan input and every clock gate
# stays open.
set_case_analysis 1 [named ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]
set budget 2000

# Core ports
set core_inputs [named ports {src_valid src_data* tgt_valid tgt_data* scan_en}]
set core_outputs [named ports {src_ready tgt_ready iter_done}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ring ports
set ring_inputs [named ports {ring_in_valid ring_in_sop ring_in_data*}]
set ring_outputs [named ports {ring_out_valid ring_out_sop ring_out_data*}]
set_input_delay {*}$ring -max $budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan chains
foreach port [named ports {scan_in* scan_out*}] {
  if {[chain_clock $port] eq "clk_ring"} {
    set outside $ring
  } else {
    set outside $core
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$outside -max $budget $port
    set_input_delay {*}$outside -min 0 $port
  } else {
    set_output_delay {*}$outside -max $budget $port
    set_output_delay {*}$outside -min 0 $port
  }
}

# Resets are asynchronous at the pins in this mode too and enter through synchronizers, so their wires are
# bounded to one shift period and need no hold check.
set_max_delay -ignore_clock_latency $shift_period -from [named ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [named ports {rst_core_n rst_ring_n}]

# No chain crosses between the clocks, and while scan_en is high the functional paths between them capture
# nothing. One shift period bounds them, and hold does not apply.
set_max_delay -ignore_clock_latency $shift_period -from [named clocks clk_ring] -to [named clocks clk_core]
set_false_path -hold -from [named clocks clk_ring] -to [named clocks clk_core]
set_max_delay -ignore_clock_latency $shift_period -from [named clocks clk_core] -to [named clocks clk_ring]
set_false_path -hold -from [named clocks clk_core] -to [named clocks clk_ring]
