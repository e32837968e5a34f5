// Jacobian unit test

module tb_jacobian #(
  parameter int MAC_CELLS = 14
);

  localparam int IN_W = 75 + 48 + 48 + 20 + 20 + 24 + 5 + 26 + 13 + 16 + 16 + 6;
  localparam int OUT_W = 112 + 112 + 32 + 6;
  localparam int STATIC_W = 1;
  localparam bit HOLD_INPUTS = 1'b1;
  localparam logic [OUT_W-1:0] MARKERS = OUT_W'(63) << (OUT_W - 6);

  `include "tb_unit_driver.svh"

  logic [2:0][24:0] in_pp;
  logic [2:0][15:0] in_np;
  logic [2:0][15:0] in_nt;
  logic [19:0] in_xn;
  logic [19:0] in_yn;
  logic [23:0] in_yr;
  logic [4:0] in_e;
  logic [25:0] in_dz;
  logic [12:0] in_di;
  logic [15:0] in_gx;
  logic [15:0] in_gy;
  logic in_geo_in;
  logic in_pho_in;
  logic in_pvalid;
  logic in_reject;
  logic in_eor;
  logic in_eof;
  logic [6:0][15:0] out_a;
  logic [6:0][15:0] out_b;
  logic [15:0] out_w_geo;
  logic [15:0] out_w_pho;
  logic out_geo_in;
  logic out_pho_in;
  logic out_reject;
  logic out_eor;
  logic out_eof;
  logic out_pvalid;

  assign {in_eof, in_eor, in_reject, in_pvalid, in_pho_in, in_geo_in, in_gy, in_gx, in_di, in_dz, in_e, in_yr,
          in_yn, in_xn, in_nt, in_np, in_pp} = in_vector;
  assign out_vector = {out_pvalid, out_eof, out_eor, out_reject, out_pho_in, out_geo_in, out_w_pho, out_w_geo,
                       out_b, out_a};

  icp_jacobian #(
    .MAC_CELLS (MAC_CELLS)
  ) u_dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .cfg        (cfg),
    .in_stb     (in_stb),
    .in_pp      (in_pp),
    .in_np      (in_np),
    .in_nt      (in_nt),
    .in_xn      (in_xn),
    .in_yn      (in_yn),
    .in_yr      (in_yr),
    .in_e       (in_e),
    .in_dz      (in_dz),
    .in_di      (in_di),
    .in_gx      (in_gx),
    .in_gy      (in_gy),
    .in_geo_in  (in_geo_in),
    .in_pho_in  (in_pho_in),
    .in_pvalid  (in_pvalid),
    .in_reject  (in_reject),
    .in_eor     (in_eor),
    .in_eof     (in_eof),
    .out_stb    (out_stb),
    .out_a      (out_a),
    .out_b      (out_b),
    .out_w_geo  (out_w_geo),
    .out_w_pho  (out_w_pho),
    .out_geo_in (out_geo_in),
    .out_pho_in (out_pho_in),
    .out_reject (out_reject),
    .out_eor    (out_eor),
    .out_eof    (out_eof),
    .out_pvalid (out_pvalid)
  );

endmodule
