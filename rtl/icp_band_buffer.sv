// Target band buffer

module icp_band_buffer #(
  parameter int MAC_CELLS = 7,
  parameter int CTX_W = icp_pkg::CTX_W
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [8:0]              height,
  input  logic [4:0]              lead,
  input  logic                    start,
  input  logic                    rd_stb,
  input  logic                    rd_accept,
  input  logic [8:0]              rd_u0,
  input  logic [8:0]              rd_v0,
  input  logic                    rd_eor,
  input  logic                    rd_eof,
  input  logic [CTX_W-1:0]        rd_ctx,
  output logic                    out_stb,
  output logic                    out_accept,
  output logic [116:0]            out_pix00,
  output logic [116:0]            out_pix10,
  output logic [116:0]            out_pix01,
  output logic [116:0]            out_pix11,
  output logic [CTX_W-1:0]        out_ctx,
  input  logic                    tgt_head_valid,
  input  logic [117:0]            tgt_head,
  output logic                    tgt_pop,
  output logic [9:0]              rows_complete,
  output logic                    rows_ended,
  output logic                    tgt_done,
  output logic [1:0]              frame_status
);

  localparam int PHASES = 56 / MAC_CELLS;
  localparam int LATENCY = 6;
  localparam int CTX_DEPTH = (LATENCY - 1 + PHASES - 1) / PHASES;
  localparam int POINTER_W = (CTX_DEPTH > 1) ? $clog2(CTX_DEPTH) : 1;
  localparam int BANK_HALF_ROWS = icp_pkg::BAND_SLOTS / 2;
  localparam int BANK_WORDS_PER_ROW = icp_pkg::COLS / 2;
  localparam int PIXEL_W = icp_pkg::PIXEL_W;

  // Split the window into bank rows and columns
  logic       a_valid;
  logic       a_read;
  logic       a_eor;
  logic       a_eof;
  logic       a_clock;
  logic [7:0] a_half_even;
  logic [7:0] a_half_odd;
  logic [7:0] a_column_even;
  logic [7:0] a_column_odd;
  logic       a_u_odd;
  logic       a_v_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_read <= 1'b0;
      a_eor <= 1'b0;
      a_eof <= 1'b0;
    end else begin
      a_valid <= rd_stb;
      a_read <= rd_stb & rd_accept;
      a_eor <= rd_stb & (rd_eor | rd_eof);
      a_eof <= rd_stb & rd_eof;
    end
  end

  icp_clock_gate u_a_gate (.clk(clk), .en(rd_stb), .scan_en(scan_en), .gclk(a_clock));

  always_ff @(posedge a_clock) begin
    a_half_even <= rd_v0[8:1] + 8'(rd_v0[0]);
    a_half_odd <= rd_v0[8:1];
    a_column_even <= rd_u0[8:1] + 8'(rd_u0[0]);
    a_column_odd <= rd_u0[8:1];
    a_u_odd <= rd_u0[0];
    a_v_odd <= rd_v0[0];
  end

  // Reduce a row pair index modulo 12 as 4 (q mod 3) + r, with q mod 3 from the base-4 digits of q
  function automatic logic [3:0] slot_of_half(input logic [7:0] half);
    logic [3:0] digit_sum;
    logic [1:0] residue;
    digit_sum = 4'(half[3:2]) + 4'(half[5:4]) + 4'(half[7:6]);
    case (digit_sum)
      4'd0, 4'd3, 4'd6, 4'd9: residue = 2'd0;
      4'd1, 4'd4, 4'd7: residue = 2'd1;
      default: residue = 2'd2;
    endcase
    return {residue, half[1:0]};
  endfunction

  // Reduce the bank rows to their slot pair
  logic       b_valid;
  logic       b_read;
  logic       b_eor;
  logic       b_eof;
  logic       b_clock;
  logic [3:0] b_slot_even;
  logic [3:0] b_slot_odd;
  logic [7:0] b_column_even;
  logic [7:0] b_column_odd;
  logic       b_u_odd;
  logic       b_v_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_read <= 1'b0;
      b_eor <= 1'b0;
      b_eof <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_read <= a_read;
      b_eor <= a_eor;
      b_eof <= a_eof;
    end
  end

  icp_clock_gate u_b_gate (.clk(clk), .en(a_valid), .scan_en(scan_en), .gclk(b_clock));

  always_ff @(posedge b_clock) begin
    b_slot_even <= slot_of_half(a_half_even);
    b_slot_odd <= slot_of_half(a_half_odd);
    b_column_even <= a_column_even;
    b_column_odd <= a_column_odd;
    b_u_odd <= a_u_odd;
    b_v_odd <= a_v_odd;
  end

  // Refill writer state
  logic [9:0]          write_row;
  logic [8:0]          write_column;
  logic [3:0]          write_slot;
  logic [10:0]         write_base;
  logic [PIXEL_W-1:0]  collect_pixel;
  logic                collect_clock;
  logic                pair_valid;
  logic                pair_issued;
  logic                pair_odd_row;
  logic                pair_row_end;
  logic [10:0]         pair_address;
  logic [PIXEL_W-1:0]  pair_even;
  logic [PIXEL_W-1:0]  pair_odd;
  logic                pair_clock;
  logic                discard_mode;
  logic [9:0]          write_limit;
  logic                pair_issue;

  // Issue a read or a waiting pair write to the macros
  logic                 c_valid;
  logic                 c_read;
  logic                 c_write;
  logic                 c_row_end;
  logic                 c_eor;
  logic                 c_eof;
  logic                 c_u_odd;
  logic                 c_v_odd;
  logic [1:0][1:0]      c_enable;
  logic                 c_write_enable;
  logic                 c_address_clock;
  logic [1:0][1:0][10:0] c_address;

  assign pair_issue = pair_valid & !pair_issued & !b_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_read <= 1'b0;
      c_write <= 1'b0;
      c_row_end <= 1'b0;
      c_eor <= 1'b0;
      c_eof <= 1'b0;
      c_enable <= '0;
      c_write_enable <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_read <= b_read;
      c_write <= pair_issue;
      c_row_end <= pair_issue & pair_row_end;
      c_eor <= b_eor;
      c_eof <= b_eof;
      c_write_enable <= pair_issue;
      if (b_read) begin
        c_enable <= '1;
      end else if (pair_issue) begin
        c_enable[0] <= pair_odd_row ? 2'b00 : 2'b11;
        c_enable[1] <= pair_odd_row ? 2'b11 : 2'b00;
      end else begin
        c_enable <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    c_u_odd <= b_u_odd;
    c_v_odd <= b_v_odd;
  end

  icp_clock_gate u_c_gate (.clk(clk), .en(b_read | pair_issue), .scan_en(scan_en), .gclk(c_address_clock));

  always_ff @(posedge c_address_clock) begin
    for (int rp = 0; rp < 2; rp++) begin
      for (int cp = 0; cp < 2; cp++) begin
        if (b_read) begin
          c_address[rp][cp] <= 11'((rp == 0) ? b_slot_even : b_slot_odd) * 11'(BANK_WORDS_PER_ROW)
                             + 11'((cp == 0) ? b_column_even : b_column_odd);
        end else begin
          c_address[rp][cp] <= pair_address;
        end
      end
    end
  end

  // Macros, four parity banks of three fields
  logic [1:0][1:0][PIXEL_W-1:0] bank_data;

  for (genvar rp = 0; rp < 2; rp++) begin : g_row_parity
    for (genvar cp = 0; cp < 2; cp++) begin : g_column_parity
      logic bank_clock;

      icp_clock_gate u_bank_gate (.clk(clk), .en(c_enable[rp][cp]), .scan_en(scan_en), .gclk(bank_clock));

      for (genvar f = 0; f < 3; f++) begin : g_field
        icp_sram_2048x39 u_sram (
          .clk(bank_clock),
          .ce(c_enable[rp][cp]),
          .we(c_write_enable),
          .addr(c_address[rp][cp]),
          .wdata((cp == 0) ? pair_even[39*f +: 39] : pair_odd[39*f +: 39]),
          .rdata(bank_data[rp][cp][39*f +: 39])
        );
      end
    end
  end

  // Capture the read data in the cycle it appears
  logic                         m_valid;
  logic                         m_read;
  logic                         m_u_odd;
  logic                         m_v_odd;
  logic                         d_valid;
  logic                         d_read;
  logic [3:0]                   d_select;
  logic                         d_clock;
  logic [1:0][1:0][PIXEL_W-1:0] d_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
      m_read <= 1'b0;
      d_valid <= 1'b0;
      d_read <= 1'b0;
    end else begin
      m_valid <= c_valid;
      m_read <= c_read;
      d_valid <= m_valid;
      d_read <= m_read;
    end
  end

  always_ff @(posedge clk) begin
    m_u_odd <= c_u_odd;
    m_v_odd <= c_v_odd;
  end

  // Decode the bank of pixel (u0, v0) one cycle early. A one-hot select per bank drives the window mux straight
  // from its register, without the inverter and buffer tree that a shared parity bit needs over 448 loads.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      d_select[bank] <= {m_v_odd, m_u_odd} == 2'(bank);
    end
  end

  icp_clock_gate u_d_gate (.clk(clk), .en(m_read), .scan_en(scan_en), .gclk(d_clock));

  always_ff @(posedge d_clock) begin
    d_data <= bank_data;
  end

  // Hold the slot context for the read latency
  logic [CTX_W-1:0]     ctx_store [CTX_DEPTH];
  logic [POINTER_W-1:0] ctx_write_pointer;
  logic [POINTER_W-1:0] ctx_read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_write_pointer <= '0;
      ctx_read_pointer <= '0;
    end else begin
      if (rd_stb) begin
        ctx_write_pointer <= (32'(ctx_write_pointer) == CTX_DEPTH - 1) ? '0 : ctx_write_pointer + 1'b1;
      end
      if (d_valid) begin
        ctx_read_pointer <= (32'(ctx_read_pointer) == CTX_DEPTH - 1) ? '0 : ctx_read_pointer + 1'b1;
      end
    end
  end

  for (genvar k = 0; k < CTX_DEPTH; k++) begin : g_ctx
    logic             ctx_clock;
    logic [CTX_W-1:0] ctx_entry;

    icp_clock_gate u_gate (.clk(clk), .en(rd_stb && 32'(ctx_write_pointer) == k), .scan_en(scan_en), .gclk(ctx_clock));

    always_ff @(posedge ctx_clock) begin
      ctx_entry <= rd_ctx;
    end

    assign ctx_store[k] = ctx_entry;
  end

  // Put the window in pixel order and deliver it
  logic                         out_clock;
  logic [3:0][PIXEL_W-1:0]      window;

  // Take window position p, with p = 2 (v - v0) + (u - u0), from bank p ^ s for the one-hot bank s of (u0, v0)
  always_comb begin
    window = '0;
    for (int position = 0; position < 4; position++) begin
      for (int bank = 0; bank < 4; bank++) begin
        window[position] = window[position] | ({PIXEL_W{d_select[bank ^ position]}} & d_data[bank / 2][bank % 2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_stb <= 1'b0;
      out_accept <= 1'b0;
    end else begin
      out_stb <= d_valid;
      out_accept <= d_read;
    end
  end

  icp_clock_gate u_out_gate (.clk(clk), .en(d_valid), .scan_en(scan_en), .gclk(out_clock));

  always_ff @(posedge out_clock) begin
    out_pix00 <= window[0];
    out_pix10 <= window[1];
    out_pix01 <= window[2];
    out_pix11 <= window[3];
    out_ctx <= ctx_store[ctx_read_pointer];
  end

  // Raise the last writable row as source row ends pass the band read, up to H, from where every target row that
  // is kept may be written
  always_ff @(posedge clk) begin
    if (rst || start) begin
      write_limit <= 10'(lead) + 10'd1;
      discard_mode <= 1'b0;
    end else begin
      if (c_valid && c_eor && write_limit < 10'(height)) begin
        write_limit <= write_limit + 1'b1;
      end
      if (c_valid && c_eof) begin
        discard_mode <= 1'b1;
      end
    end
  end

  // Decide on the target word at the head of the stream
  logic pixel_last;
  logic row_beyond;
  logic permitted;
  logic column_odd;
  logic take;

  // Judge the row one cycle late, and hold the first word of each row until its judgement is fresh
  logic row_fresh;

  always_ff @(posedge clk) begin
    row_beyond <= write_row >= 10'(height);
    permitted <= write_row <= write_limit;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      row_fresh <= 1'b0;
    end else begin
      row_fresh <= !(take && 32'(write_column) == icp_pkg::COLS - 1);
    end
  end

  assign pixel_last = tgt_head[117];
  assign column_odd = write_column[0];

  always_comb begin
    take = 1'b0;
    if (tgt_head_valid && !tgt_done && row_fresh) begin
      if (discard_mode || row_beyond) begin
        take = 1'b1;
      end else if (permitted) begin
        take = !column_odd || !pair_valid || pair_issued;
      end
    end
  end

  assign tgt_pop = take;

  logic keep_even;
  logic keep_pair;

  assign keep_even = take & !discard_mode & !row_beyond & !column_odd;
  assign keep_pair = take & !discard_mode & !row_beyond & column_odd;

  // Advance the row and column of the next target word. The row stops at H, the first row that is discarded.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      write_row <= '0;
      write_column <= '0;
      write_slot <= '0;
      write_base <= '0;
    end else if (take) begin
      if (32'(write_column) == icp_pkg::COLS - 1) begin
        write_column <= '0;
        if (!row_beyond) begin
          write_row <= write_row + 1'b1;
        end
        if (write_row[0]) begin
          write_slot <= (32'(write_slot) == BANK_HALF_ROWS - 1) ? '0 : write_slot + 1'b1;
          write_base <= (32'(write_slot) == BANK_HALF_ROWS - 1) ? '0 : write_base + 11'(BANK_WORDS_PER_ROW);
        end
      end else begin
        write_column <= write_column + 1'b1;
      end
    end
  end

  // Pair even and odd pixels of a row
  icp_clock_gate u_collect_gate (.clk(clk), .en(keep_even), .scan_en(scan_en), .gclk(collect_clock));

  always_ff @(posedge collect_clock) begin
    collect_pixel <= tgt_head[PIXEL_W-1:0];
  end

  icp_clock_gate u_pair_gate (.clk(clk), .en(keep_pair), .scan_en(scan_en), .gclk(pair_clock));

  always_ff @(posedge pair_clock) begin
    pair_even <= collect_pixel;
    pair_odd <= tgt_head[PIXEL_W-1:0];
    pair_address <= write_base + 11'(write_column[8:1]);
    pair_odd_row <= write_row[0];
    pair_row_end <= 32'(write_column) == icp_pkg::COLS - 1;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pair_valid <= 1'b0;
      pair_issued <= 1'b0;
    end else begin
      if (keep_pair) begin
        pair_valid <= 1'b1;
        pair_issued <= 1'b0;
      end else if (pair_issued) begin
        pair_valid <= 1'b0;
        pair_issued <= 1'b0;
      end else if (pair_issue) begin
        pair_issued <= 1'b1;
      end
    end
  end

  // Track complete rows and the end of the target frame
  always_ff @(posedge clk) begin
    if (rst || start) begin
      rows_complete <= '0;
      rows_ended <= 1'b0;
      tgt_done <= 1'b0;
    end else begin
      if (c_row_end) begin
        rows_complete <= rows_complete + 1'b1;
      end
      if (take && pixel_last) begin
        tgt_done <= 1'b1;
      end
      rows_ended <= tgt_done & !pair_valid & !c_write & !c_row_end;
    end
  end

  // Record the frame's length. Like every result, it keeps its value through a core reset until the next START.
  always_ff @(posedge clk) begin
    if (start) begin
      frame_status <= '0;
    end else if (take && pixel_last) begin
      frame_status[0] <= (10'(write_row) + 10'd1 < 10'(height)) ||
                         (10'(write_row) + 10'd1 == 10'(height) && 32'(write_column) < icp_pkg::COLS - 1);
      frame_status[1] <= row_beyond;
    end
  end

endmodule
