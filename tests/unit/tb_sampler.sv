// Sampler unit test

module tb_sampler #(
  parameter int MAC_CELLS = 14
);

  localparam int IN_W = 1 + 4 * 117 + icp_pkg::CTX_W;
  localparam int OUT_W = 75 + 48 + 48 + 20 + 20 + 24 + 5 + 26 + 13 + 16 + 16 + 6;
  localparam int STATIC_W = 1;
  localparam bit HOLD_INPUTS = 1'b1;
  localparam logic [OUT_W-1:0] MARKERS = OUT_W'(63) << (OUT_W - 6);

  `include "tb_unit_driver.svh"

  logic in_accept;
  logic held_accept;
  logic [116:0] in_pix00;
  logic [116:0] in_pix10;
  logic [116:0] in_pix01;
  logic [116:0] in_pix11;
  logic [icp_pkg::CTX_W-1:0] in_ctx;
  logic [2:0][24:0] out_pp;
  logic [2:0][15:0] out_np;
  logic [2:0][15:0] out_nt;
  logic [19:0] out_xn;
  logic [19:0] out_yn;
  logic [23:0] out_yr;
  logic [4:0] out_e;
  logic [25:0] out_dz;
  logic [12:0] out_di;
  logic [15:0] out_gx;
  logic [15:0] out_gy;
  logic out_geo_in;
  logic out_pho_in;
  logic out_pvalid;
  logic out_reject;
  logic out_eor;
  logic out_eof;

  assign {in_ctx, in_pix11, in_pix01, in_pix10, in_pix00, held_accept} = in_vector;

  // The band buffer holds the window and the context, but its accept is a pulse with the strobe
  assign in_accept = held_accept && in_stb;
  assign out_vector = {out_eof, out_eor, out_reject, out_pvalid, out_pho_in, out_geo_in, out_gy, out_gx, out_di,
                       out_dz, out_e, out_yr, out_yn, out_xn, out_nt, out_np, out_pp};

  icp_sampler #(
    .MAC_CELLS (MAC_CELLS)
  ) u_dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .cfg        (cfg),
    .in_stb     (in_stb),
    .in_accept  (in_accept),
    .in_pix00   (in_pix00),
    .in_pix10   (in_pix10),
    .in_pix01   (in_pix01),
    .in_pix11   (in_pix11),
    .in_ctx     (in_ctx),
    .out_stb    (out_stb),
    .out_pp     (out_pp),
    .out_np     (out_np),
    .out_nt     (out_nt),
    .out_xn     (out_xn),
    .out_yn     (out_yn),
    .out_yr     (out_yr),
    .out_e      (out_e),
    .out_dz     (out_dz),
    .out_di     (out_di),
    .out_gx     (out_gx),
    .out_gy     (out_gy),
    .out_geo_in (out_geo_in),
    .out_pho_in (out_pho_in),
    .out_pvalid (out_pvalid),
    .out_reject (out_reject),
    .out_eor    (out_eor),
    .out_eof    (out_eof)
  );

endmodule
