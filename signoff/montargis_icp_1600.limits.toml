# Montargis-ICP 1600: the specification's limits for the 1.60 GHz speed grade of the flat block.
# The grade runs the core at twice the 800 MHz command clock of an LPDDR5-6400 frame streamer. Everything but the
# core clock, the SRAM power and the area and power goals is as for the 1.40 GHz block.
kind = "block"
kit = "asap7"

# ceiling: twice the planned 85,000 placed cells
cells = 170000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM draws 3 mW at 1.40 GHz, scaled with its clock: 3.43 mW at 1.60 GHz, in the static drop and in the power;
# power is the mean over the workload's full-load window, at the grade's clock
[power]
macro_mw = { fakeram7_2048x39 = 3.43 }
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# functional clocks: 1.60 GHz core, 250 MHz ring; setup uncertainty 3%, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.01875]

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

# West and south edges: the SoC's external delays stay as they were at 1.40 GHz, in nanoseconds, so the block
# keeps less of each core period for its own logic at the edge.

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

# sustained throughput: cells/56 points per cycle, 0.125 at 7 cells, as at 1.40 GHz (200 million points per second)
[[goal]]
figure = "bench_points_per_kcycle"
min = 125

# the outline of the 1.40 GHz block, so that the grade drops into the same place in the SoC:
# a core of 359.208 x 239.220 um inside a die of 363.528 x 243.540 um (88,533.6 um2)
[[goal]]
figure = "die_area_um2"
min = 88533
max = 88534

# setup margin: the 15 ps of the 1.40 GHz block, kept in picoseconds because the extraction, routing and SRAM view
# errors that it covers do not shrink with the period
[[goal]]
figure = "setup_slack_ns"
min = 0.015

# standard-cell area: the 14,800 um2 goal of the 1.40 GHz block and 8% for the pipeline registers and the
# larger drivers that the shorter period takes
[[goal]]
figure = "cell_area_um2"
max = 16000

# power on the workload at TT: the energy per point of the 1.40 GHz goal (88.5 mW at 175 million points per second,
# 0.506 nJ) at 200 million points per second, and 5% for the added pipeline registers
[[goal]]
figure = "power_mw"
max = 106
