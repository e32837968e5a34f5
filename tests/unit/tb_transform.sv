// Transform unit test

module tb_transform #(
  parameter int MAC_CELLS = 14
);

  localparam int IN_W = 139;
  localparam int OUT_W = 139 + 75 + 48;
  localparam int STATIC_W = 1;
  localparam bit HOLD_INPUTS = 1'b1;
  localparam logic [OUT_W-1:0] MARKERS = OUT_W'(7) << 16;

  `include "tb_unit_driver.svh"

  icp_pkg::icp_slot_t in_slot;
  icp_pkg::icp_slot_t out_slot;
  logic [2:0][24:0] out_pp;
  logic [2:0][15:0] out_np;

  assign in_slot = in_vector;
  assign out_vector = {out_np, out_pp, out_slot};

  icp_transform #(
    .MAC_CELLS (MAC_CELLS)
  ) u_dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .cfg      (cfg),
    .in_stb   (in_stb),
    .in_slot  (in_slot),
    .out_stb  (out_stb),
    .out_slot (out_slot),
    .out_pp   (out_pp),
    .out_np   (out_np)
  );

endmodule
