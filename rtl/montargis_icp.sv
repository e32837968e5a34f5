// Montargis-ICP accumulator top

module montargis_icp #(
  parameter int MAC_CELLS = 7,
  parameter logic [7:0] NODE_ID = 8'd1
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         src_valid,
  input  logic [127:0] src_data,
  output logic         src_ready,
  input  logic         tgt_valid,
  input  logic [127:0] tgt_data,
  output logic         tgt_ready,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sop,
  output logic [31:0]  ring_out_data,
  output logic         iter_done,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import icp_pkg::*;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // Reserved bits and the scan inputs have no function here
  logic unused_inputs;

  assign unused_inputs = ^{src_data[127:123], tgt_data[127:118], scan_in};

  // Resets and the crossing events
  logic      rst;
  logic      rst_port;
  logic      core_reset;
  logic      ring_reset;
  logic      start_toggle;
  logic      done_toggle;
  icp_cfg_t  ring_cfg;
  icp_cfg_t  cfg;
  logic      begin_frame;
  logic [6:0]  result_index;
  logic [31:0] result_data;
  logic        result_overflow;

  icp_ring_node #(.NODE_ID(NODE_ID)) u_ring_node (
    .clk(clk_ring),
    .rst_ring_n(rst_ring_n),
    .scan_en(scan_en),
    .ring_reset(ring_reset),
    .core_reset(core_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .start_toggle(start_toggle),
    .done_toggle(done_toggle),
    .cfg(ring_cfg),
    .result_index(result_index),
    .result_data(result_data),
    .result_overflow(result_overflow)
  );

  // Stream inputs
  logic           src_head_valid;
  icp_slot_t      src_head;
  logic           src_head_ends_row;
  logic           src_pop;
  logic           tgt_head_valid;
  logic [117:0]   tgt_head;
  logic           tgt_pop;

  icp_stream_in u_stream_in (
    .clk(clk_core),
    .rst(rst),
    .rst_port(rst_port),
    .scan_en(scan_en),
    .open(begin_frame),
    .src_valid(src_valid),
    .src_data(src_data[122:0]),
    .src_ready(src_ready),
    .tgt_valid(tgt_valid),
    .tgt_data(tgt_data[117:0]),
    .tgt_ready(tgt_ready),
    .src_head_valid(src_head_valid),
    .src_head(src_head),
    .src_head_ends_row(src_head_ends_row),
    .src_pop(src_pop),
    .tgt_head_valid(tgt_head_valid),
    .tgt_head(tgt_head),
    .tgt_pop(tgt_pop)
  );

  // Iteration control
  logic [9:0]  rows_complete;
  logic        rows_ended;
  logic        tgt_done;
  logic        eof_done;
  logic        slot_stb;
  icp_slot_t   slot;

  icp_control #(.MAC_CELLS(MAC_CELLS)) u_control (
    .clk(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .rst(rst),
    .rst_port(rst_port),
    .core_reset(core_reset),
    .ring_reset(ring_reset),
    .start_toggle(start_toggle),
    .done_toggle(done_toggle),
    .ring_cfg(ring_cfg),
    .cfg(cfg),
    .begin_frame(begin_frame),
    .src_head_valid(src_head_valid),
    .src_head(src_head),
    .src_head_ends_row(src_head_ends_row),
    .src_pop(src_pop),
    .rows_complete(rows_complete),
    .rows_ended(rows_ended),
    .tgt_done(tgt_done),
    .eof_done(eof_done),
    .out_stb(slot_stb),
    .out_slot(slot),
    .iter_done(iter_done)
  );

  // Transform
  logic             transform_stb;
  icp_slot_t        transform_slot;
  logic [2:0][24:0] transform_pp;
  logic [2:0][15:0] transform_np;

  icp_transform #(.MAC_CELLS(MAC_CELLS)) u_transform (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .in_stb(slot_stb),
    .in_slot(slot),
    .out_stb(transform_stb),
    .out_slot(transform_slot),
    .out_pp(transform_pp),
    .out_np(transform_np)
  );

  // Projection and band test
  logic             rd_stb;
  logic             rd_accept;
  logic [8:0]       rd_u0;
  logic [8:0]       rd_v0;
  logic             rd_eor;
  logic             rd_eof;
  logic [CTX_W-1:0] rd_ctx;

  icp_project #(.MAC_CELLS(MAC_CELLS)) u_project (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .in_stb(transform_stb),
    .in_slot(transform_slot),
    .in_pp(transform_pp),
    .in_np(transform_np),
    .rows_ended(rows_ended),
    .rows_complete(rows_complete),
    .rd_stb(rd_stb),
    .rd_accept(rd_accept),
    .rd_u0(rd_u0),
    .rd_v0(rd_v0),
    .rd_eor(rd_eor),
    .rd_eof(rd_eof),
    .rd_ctx(rd_ctx)
  );

  // Band buffer
  logic             band_stb;
  logic             band_accept;
  logic [116:0]     band_pix00;
  logic [116:0]     band_pix10;
  logic [116:0]     band_pix01;
  logic [116:0]     band_pix11;
  logic [CTX_W-1:0] band_ctx;
  logic [1:0]       frame_status;

  icp_band_buffer #(.MAC_CELLS(MAC_CELLS), .CTX_W(CTX_W)) u_band_buffer (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .height(cfg.height),
    .lead(cfg.lead),
    .start(begin_frame),
    .rd_stb(rd_stb),
    .rd_accept(rd_accept),
    .rd_u0(rd_u0),
    .rd_v0(rd_v0),
    .rd_eor(rd_eor),
    .rd_eof(rd_eof),
    .rd_ctx(rd_ctx),
    .out_stb(band_stb),
    .out_accept(band_accept),
    .out_pix00(band_pix00),
    .out_pix10(band_pix10),
    .out_pix01(band_pix01),
    .out_pix11(band_pix11),
    .out_ctx(band_ctx),
    .tgt_head_valid(tgt_head_valid),
    .tgt_head(tgt_head),
    .tgt_pop(tgt_pop),
    .rows_complete(rows_complete),
    .rows_ended(rows_ended),
    .tgt_done(tgt_done),
    .frame_status(frame_status)
  );

  // Sampler and gates
  logic             sample_stb;
  logic [2:0][24:0] sample_pp;
  logic [2:0][15:0] sample_np;
  logic [2:0][15:0] sample_nt;
  logic [19:0]      sample_xn;
  logic [19:0]      sample_yn;
  logic [23:0]      sample_yr;
  logic [4:0]       sample_e;
  logic [25:0]      sample_dz;
  logic [12:0]      sample_di;
  logic [15:0]      sample_gx;
  logic [15:0]      sample_gy;
  logic             sample_geo_in;
  logic             sample_pho_in;
  logic             sample_pvalid;
  logic             sample_reject;
  logic             sample_eor;
  logic             sample_eof;

  icp_sampler #(.MAC_CELLS(MAC_CELLS)) u_sampler (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .in_stb(band_stb),
    .in_accept(band_accept),
    .in_pix00(band_pix00),
    .in_pix10(band_pix10),
    .in_pix01(band_pix01),
    .in_pix11(band_pix11),
    .in_ctx(band_ctx),
    .out_stb(sample_stb),
    .out_pp(sample_pp),
    .out_np(sample_np),
    .out_nt(sample_nt),
    .out_xn(sample_xn),
    .out_yn(sample_yn),
    .out_yr(sample_yr),
    .out_e(sample_e),
    .out_dz(sample_dz),
    .out_di(sample_di),
    .out_gx(sample_gx),
    .out_gy(sample_gy),
    .out_geo_in(sample_geo_in),
    .out_pho_in(sample_pho_in),
    .out_pvalid(sample_pvalid),
    .out_reject(sample_reject),
    .out_eor(sample_eor),
    .out_eof(sample_eof)
  );

  // Jacobian rows
  logic             row_stb;
  logic [6:0][15:0] row_a;
  logic [6:0][15:0] row_b;
  logic [15:0]      row_w_geo;
  logic [15:0]      row_w_pho;
  logic             row_geo_in;
  logic             row_pho_in;
  logic             row_reject;
  logic             row_eof;

  // The accumulator needs no row end and no point valid, since the weights already carry both.
  logic             unused_row_eor;
  logic             unused_row_pvalid;

  icp_jacobian #(.MAC_CELLS(MAC_CELLS)) u_jacobian (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .in_stb(sample_stb),
    .in_pp(sample_pp),
    .in_np(sample_np),
    .in_nt(sample_nt),
    .in_xn(sample_xn),
    .in_yn(sample_yn),
    .in_yr(sample_yr),
    .in_e(sample_e),
    .in_dz(sample_dz),
    .in_di(sample_di),
    .in_gx(sample_gx),
    .in_gy(sample_gy),
    .in_geo_in(sample_geo_in),
    .in_pho_in(sample_pho_in),
    .in_pvalid(sample_pvalid),
    .in_reject(sample_reject),
    .in_eor(sample_eor),
    .in_eof(sample_eof),
    .out_stb(row_stb),
    .out_a(row_a),
    .out_b(row_b),
    .out_w_geo(row_w_geo),
    .out_w_pho(row_w_pho),
    .out_geo_in(row_geo_in),
    .out_pho_in(row_pho_in),
    .out_reject(row_reject),
    .out_eor(unused_row_eor),
    .out_eof(row_eof),
    .out_pvalid(unused_row_pvalid)
  );

  // Accumulator and results
  icp_accumulator #(.MAC_CELLS(MAC_CELLS)) u_accumulator (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .clear(begin_frame),
    .in_stb(row_stb),
    .in_a(row_a),
    .in_b(row_b),
    .in_w_geo(row_w_geo),
    .in_w_pho(row_w_pho),
    .in_geo_in(row_geo_in),
    .in_pho_in(row_pho_in),
    .in_reject(row_reject),
    .in_eof(row_eof),
    .frame_status(frame_status),
    .result_index(result_index),
    .result_data(result_data),
    .result_overflow(result_overflow),
    .eof_done(eof_done)
  );

endmodule
