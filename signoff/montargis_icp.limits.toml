# Montargis-ICP: the specification's limits for the flat block
kind = "block"
kit = "asap7"

# ceiling: twice the planned 85,000 placed cells
cells = 170000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop is judged with each SRAM drawing 3 mW
[power]
macro_mw = { fakeram7_2048x39 = 3.0 }

# functional clocks: 1.40 GHz core, 250 MHz ring; setup uncertainty 3%, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.0214]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# scan shift: every clock at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# west edge: source points
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# west edge: target pixels
[[timing.port]]
name = "tgt_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# south edge: register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# south edge: iteration done
[[timing.port]]
name = "iter_done"
modes = ["func"]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# test ports in functional operation, held static by the SoC
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# functional: drivers and loads of the clock, reset and test ports
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan shift: every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# sustained throughput: cells/56 points per cycle, 0.125 at 7 cells, the size nearest the planned cell count
[[goal]]
figure = "bench_points_per_kcycle"
min = 125

# outline frozen with the RTL: the 3:2 core that 63% utilization gives at 7 cells, 359.208 x 239.220 um,
# inside a die of 363.528 x 243.540 um
[[goal]]
figure = "die_area_um2"
max = 88534

# release 1.1, power, area and margin recovery: release 1.0 signed off at setup +4.9 ps (func, SS),
# 15,002.1 um2 of standard cells and 89.50 mW on the workload
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "cell_area_um2"
max = 14800

[[goal]]
figure = "power_mw"
max = 88.5
