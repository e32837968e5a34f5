# Montargis-ICP 1.60 GHz grade sign-off, flat at one level

include = "signoff/montargis_icp_1600.limits.toml"
design = "design.json"

[files]
synth = "build/synth/montargis_icp.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Band buffer SRAM, simulated by the project's own model, which overwrites on a write
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

[[retimed]]
registers = ["u_project.u_pixel.split_add.high_x[17]", "u_project.u_pixel.split_add.high_x[18]",
             "u_project.u_pixel.split_add.high_y[18]"]
reason = "synthesis keeps level_out[0][35], level_out[0][36] and level_out[1][36] of u_pixel's last tree level as flops of their own, which the RTL as read for this check does not hold, so the next states of the three high-half bits that they feed have no partner; make eqcheck proves the synthesized netlist equal to the RTL"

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
reason = "results are read over the ring only after the synchronized done edge and while no iteration runs"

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

# The grade takes the place of the 1.40 GHz block in the SoC, so its outline and its pins, with their layers,
# places and order, are held to release 1.2's layout.
[frozen]
start = "signoff/release12_outline.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the outline that release 1.2 leaves in the SoC, with the same pins on the same edges in the same order"
