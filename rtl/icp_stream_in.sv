// Source and target stream inputs

module icp_stream_in (
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_port,
  input  logic                scan_en,
  input  logic                open,
  input  logic                src_valid,
  input  logic [122:0]        src_data,
  output logic                src_ready,
  input  logic                tgt_valid,
  input  logic [117:0]        tgt_data,
  output logic                tgt_ready,
  output logic                src_head_valid,
  output icp_pkg::icp_slot_t  src_head,
  output logic                src_head_ends_row,
  input  logic                src_pop,
  output logic                tgt_head_valid,
  output logic [117:0]        tgt_head,
  input  logic                tgt_pop
);

  logic [122:0] src_word;
  logic [1:0]   src_flags;
  logic [15:0]  src_row;

  icp_skid_buffer #(.WIDTH(123), .LAST_BIT(122), .FLAG_LOW(121), .FLAGS(2)) u_src_buffer (
    .clk(clk),
    .rst(rst),
    .rst_port(rst_port),
    .scan_en(scan_en),
    .open(open),
    .in_valid(src_valid),
    .in_data(src_data),
    .in_ready(src_ready),
    .out_valid(src_head_valid),
    .out_data(src_word),
    .out_flags(src_flags),
    .out_pop(src_pop)
  );

  // The target's flag output is left to synthesis to remove
  logic unused_tgt_flags;

  icp_skid_buffer #(.WIDTH(118), .LAST_BIT(117), .FLAG_LOW(117), .FLAGS(1)) u_tgt_buffer (
    .clk(clk),
    .rst(rst),
    .rst_port(rst_port),
    .scan_en(scan_en),
    .open(open),
    .in_valid(tgt_valid),
    .in_data(tgt_data),
    .in_ready(tgt_ready),
    .out_valid(tgt_head_valid),
    .out_data(tgt_head),
    .out_flags(unused_tgt_flags),
    .out_pop(tgt_pop)
  );

  // Count source rows from the end-of-row and end-of-frame flags. The count holds at its top value, since no
  // point of a row past H + 21 - LEAD is accepted.
  always_ff @(posedge clk) begin
    if (rst || open) begin
      src_row <= '0;
    end else if (src_pop && src_head_ends_row && src_row != '1) begin
      src_row <= src_row + 1'b1;
    end
  end

  assign src_head_ends_row = |src_flags;

  // Unpack the source word
  assign src_head.p = src_word[59:0];
  assign src_head.n = src_word[107:60];
  assign src_head.intensity = src_word[119:108];
  assign src_head.pvalid = src_word[120];
  assign src_head.eor = src_word[121];
  assign src_head.eof = src_word[122];
  assign src_head.row = src_row;

endmodule
