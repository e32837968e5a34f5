# Montargis-ICP release 1.3 sign-off: the STATUS change in metal on the release 1.2 layout

include = "signoff/montargis_icp.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/montargis_icp.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

# Band buffer SRAM, simulated by the project's own model, which overwrites on a write
[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco/src/tb/models/fakeram7_2048x39.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# Reset pins, each synchronized in its own domain before it acts synchronously
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_control.u_reset_sync.*"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and enters through a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["rst_ring_n"]
to = ["u_ring_node.u_reset_sync.*"]
modes = ["func"]
reason = "the ring reset is asynchronous at the pin and enters through a two-flop synchronizer on clk_ring"

# Single-bit events
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.*"]
to = ["u_control.u_ring_reset_sync.*", "u_control.u_start_sync.*"]
reason = "the synchronized ring reset and the START toggle reach the core through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.*"]
to = ["u_ring_node.u_core_reset_sync.*", "u_ring_node.u_done_sync.*"]
reason = "the synchronized core reset and the done toggle reach the ring through two-flop synchronizers"

# Words held stable while the other side copies them
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.*"]
to = ["u_control.*"]
reason = "the configuration is copied into the core shadow on the synchronized START edge, while the ring refuses configuration writes"

[[crossing]]
scheme = "qualified"
from = ["u_accumulator.*", "u_band_buffer.*"]
to = ["u_ring_node.*"]
reason = "results, and their summary in STATUS.OVERFLOW, are read over the ring only after the synchronized done edge and while no iteration runs: the overflow bits change only between START and the done edge, while RESULTS_VALID is 0 and gates the summary"

# Reserved bits of the stream words
[[allow]]
what = "unread_input"
names = ["src_data[123]", "src_data[124]", "src_data[125]", "src_data[126]", "src_data[127]", "tgt_data[118]", "tgt_data[119]", "tgt_data[120]", "tgt_data[121]", "tgt_data[122]", "tgt_data[123]", "tgt_data[124]", "tgt_data[125]", "tgt_data[126]", "tgt_data[127]"]
reason = "bits 127:123 of a source word and 127:118 of a target word are reserved and ignored by the interface"

# Coverage items that no bench run can reach
[[coverage.exclude]]
module = "icp_control"
text = ["default: begin"]
reason = "the state register holds one of its five enumerated codes from reset on, so no input leads to the three unused codes that the default arm returns to IDLE"

[[coverage.exclude]]
module = "icp_band_buffer"
text = ["if (write_row != '1) begin"]
reason = "the target row count stops at 1023 only after 1,023 rows of one target frame (327,360 words), more than twice the largest HEIGHT of 480; such a frame is already flagged LONG, and a run that long does not fit the bench's 40 s budget"

# Power at full load, measured over the window that the workload prints
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# The change is metal-only on the routed layout of release 1.2, as make rebuilds it. Its new wiring lies on M1 to M3,
# the tapped nets keep their wiring, and the nets that are routed again whole (the spares' ties and the two
# next-state nets) ran on M1 to M3 alone, so M4 and every layer above, with their vias, are held.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8"]

# No cell added, removed, moved or resized: the change takes spare cells only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change's nets alone: 33 spare outputs, 34 tapped nets that keep their wiring and gain a branch, the 2
# next-state nets that the spares now feed and the 13 tie nets that the used spares leave. No neighbour is routed
# again, since every other net is held while they are routed.
[[goal]]
figure = "nets_rerouted"
max = 82
