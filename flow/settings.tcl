# Layout settings for montargis_icp

# Outline
set fp_utilization 0.63
set fp_aspect 1.5
set fp_core_margin 2.16

# The outline was frozen with the RTL at 7 MAC cells, at the core that 63% utilization gave. Later netlists keep
# it, and the floorplan prints the utilization they reach.
set fp_frozen_core {359.208 239.220}

# Pins as release 1.2 placed them
set pin_frame_def [file join [file dirname [info script]] .. signoff release12_outline.def]

# Macro row
set macro_master fakeram7_2048x39
set macro_channel 10.8
set macro_halo 2.16
set macro_pairs 6

# Routing layers
set signal_layers M2-M7
set clock_layers M6-M7
set supply_layers {M8 M9}

# Scan
set scan_chains 16
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
