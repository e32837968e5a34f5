// Projection unit test

module tb_project #(
  parameter int MAC_CELLS = 14
);

  localparam int IN_W = 139 + 75 + 48;
  localparam int OUT_W = 1 + 9 + 9 + 1 + 1 + icp_pkg::CTX_W;
  localparam int STATIC_W = 11;
  localparam bit HOLD_INPUTS = 1'b1;
  localparam logic [OUT_W-1:0] MARKERS = (OUT_W'(1) | (OUT_W'(3) << 19) | (OUT_W'(31) << 21));

  `include "tb_unit_driver.svh"

  icp_pkg::icp_slot_t in_slot;
  logic [2:0][24:0] in_pp;
  logic [2:0][15:0] in_np;
  logic rows_ended;
  logic [9:0] rows_complete;
  logic rd_accept;
  logic [8:0] rd_u0;
  logic [8:0] rd_v0;
  logic rd_eor;
  logic rd_eof;
  logic [icp_pkg::CTX_W-1:0] rd_ctx;

  assign {in_np, in_pp, in_slot} = in_vector;
  assign {rows_ended, rows_complete} = static_vector[10:0];
  assign out_vector = {rd_ctx, rd_eof, rd_eor, rd_v0, rd_u0, rd_accept};

  icp_project #(
    .MAC_CELLS (MAC_CELLS)
  ) u_dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .cfg           (cfg),
    .in_stb        (in_stb),
    .in_slot       (in_slot),
    .in_pp         (in_pp),
    .in_np         (in_np),
    .rows_ended    (rows_ended),
    .rows_complete (rows_complete),
    .rd_stb        (out_stb),
    .rd_accept     (rd_accept),
    .rd_u0         (rd_u0),
    .rd_v0         (rd_v0),
    .rd_eor        (rd_eor),
    .rd_eof        (rd_eof),
    .rd_ctx        (rd_ctx)
  );

endmodule
