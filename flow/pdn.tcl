# Power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Give M8 and M9 a resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Cell rails, M5 straps and the top mesh, fed at the M9 straps
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# Keep M8 straps at 0.608 um, because each M5-to-M8 via stack leaves an M6 pad as tall as the strap, and M6 allows
# 0.64 um at most and no even multiple of its 32 nm minimum
add_pdn_stripe -grid core -layer M8 -width 0.608 -spacing 10.192 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the V6 and V8 cuts as the rule deck wants, wider than pdngen's default
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the SRAMs' M4 supply stripes with M5 straps kept clear of the pin edge
define_pdn_grid -name sram -macro -cells $macro_master -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen
