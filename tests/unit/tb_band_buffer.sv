// Band buffer unit test

`timescale 1ns/1ps

module tb_band_buffer #(
  parameter int MAC_CELLS = 14
);

  localparam int PHASES = 56 / MAC_CELLS;
  localparam int CTX_W = 32;
  localparam int COLS = 320;
  localparam int HEIGHT = 48;
  localparam int LEAD = 11;
  localparam int LATENCY = 6;
  localparam int TARGET_WORDS = (HEIGHT + 1) * COLS;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               start = 1'b0;
  logic               rd_stb = 1'b0;
  logic               rd_accept = 1'b0;
  logic [8:0]         rd_u0 = '0;
  logic [8:0]         rd_v0 = '0;
  logic               rd_eor = 1'b0;
  logic               rd_eof = 1'b0;
  logic [CTX_W-1:0]   rd_ctx = '0;
  logic               out_stb;
  logic               out_accept;
  logic [116:0]       out_pix00;
  logic [116:0]       out_pix10;
  logic [116:0]       out_pix01;
  logic [116:0]       out_pix11;
  logic [CTX_W-1:0]   out_ctx;
  logic               tgt_head_valid;
  logic [117:0]       tgt_head;
  logic               tgt_pop;
  logic [9:0]         rows_complete;
  logic               rows_ended;
  logic               tgt_done;
  logic [1:0]         frame_status;
  logic [8:0]         height = 9'(HEIGHT);
  logic [4:0]         lead = 5'(LEAD);

  icp_band_buffer #(.MAC_CELLS(MAC_CELLS), .CTX_W(CTX_W)) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .height(height),
    .lead(lead),
    .start(start),
    .rd_stb(rd_stb),
    .rd_accept(rd_accept),
    .rd_u0(rd_u0),
    .rd_v0(rd_v0),
    .rd_eor(rd_eor),
    .rd_eof(rd_eof),
    .rd_ctx(rd_ctx),
    .out_stb(out_stb),
    .out_accept(out_accept),
    .out_pix00(out_pix00),
    .out_pix10(out_pix10),
    .out_pix01(out_pix01),
    .out_pix11(out_pix11),
    .out_ctx(out_ctx),
    .tgt_head_valid(tgt_head_valid),
    .tgt_head(tgt_head),
    .tgt_pop(tgt_pop),
    .rows_complete(rows_complete),
    .rows_ended(rows_ended),
    .tgt_done(tgt_done),
    .frame_status(frame_status)
  );

  always #1 clk = ~clk;

  // Give every pixel a value that names its row and column
  function automatic logic [116:0] pixel(input int row, input int column);
    logic [18:0] tag;
    tag = {10'(row), 9'(column)};
    return {3'(row + column), {6{tag}}};
  endfunction

  // Feed the target frame with random stalls, or without them for the long frames
  int          target_index = 0;
  int          target_words = TARGET_WORDS;
  logic [15:0] stall_lfsr = 16'hACE1;
  bit          target_enable = 1'b0;
  bit          target_steady = 1'b0;
  bit          target_rewind = 1'b0;

  assign tgt_head_valid = target_enable && target_index < target_words && (target_steady || stall_lfsr[0]);
  assign tgt_head = {target_index == target_words - 1, pixel(target_index / COLS, target_index % COLS)};

  always @(posedge clk) begin
    stall_lfsr <= {stall_lfsr[14:0], stall_lfsr[15] ^ stall_lfsr[13] ^ stall_lfsr[12] ^ stall_lfsr[10]};
    if (target_rewind) begin
      target_index <= 0;
    end else if (tgt_pop) begin
      target_index <= target_index + 1;
    end
  end

  // Expected slots in issue order
  typedef struct {
    bit accept;
    int u0;
    int v0;
    int id;
    longint cycle;
  } slot_t;

  slot_t  pending [$];
  longint cycle = 0;
  int     errors = 0;
  int     checked = 0;
  int     reads = 0;
  bit     corrupt = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report a mismatch
  task automatic mismatch(input string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Check every delivered window
  always @(negedge clk) begin
    if (!rst && out_stb) begin
      slot_t s;
      if (pending.size() == 0) begin
        mismatch("window with no slot");
      end else begin
        s = pending.pop_front();
        checked++;
        if (cycle - s.cycle != LATENCY) begin
          mismatch($sformatf("slot %0d after %0d cycles", s.id, cycle - s.cycle));
        end
        if (out_ctx !== CTX_W'(s.id)) begin
          mismatch($sformatf("slot %0d context %h", s.id, out_ctx));
        end
        if (out_accept !== s.accept) begin
          mismatch($sformatf("slot %0d accept %b", s.id, out_accept));
        end
        if (s.accept) begin
          reads++;
          if (out_pix00 !== pixel(s.v0, s.u0)) begin
            mismatch($sformatf("slot %0d (%0d, %0d) pix00 %h", s.id, s.u0, s.v0, out_pix00));
          end
          if (out_pix10 !== (corrupt ? pixel(s.v0 + 1, s.u0) : pixel(s.v0, s.u0 + 1))) begin
            mismatch($sformatf("slot %0d (%0d, %0d) pix10 %h", s.id, s.u0, s.v0, out_pix10));
          end
          if (out_pix01 !== pixel(s.v0 + 1, s.u0)) begin
            mismatch($sformatf("slot %0d (%0d, %0d) pix01 %h", s.id, s.u0, s.v0, out_pix01));
          end
          if (out_pix11 !== pixel(s.v0 + 1, s.u0 + 1)) begin
            mismatch($sformatf("slot %0d (%0d, %0d) pix11 %h", s.id, s.u0, s.v0, out_pix11));
          end
        end
      end
    end
  end

  // Report one check of the frame length or the reset
  function automatic void check(input bit ok, input string what);
    $display("%s: %s", what, ok ? "pass" : "FAIL");
    if (!ok) begin
      errors++;
    end
  endfunction

  function automatic string status_name(input logic [1:0] status);
    case (status)
      2'b00: return "none";
      2'b01: return "SHORT";
      2'b10: return "LONG";
      2'b11: return "SHORT and LONG";
      default: return $sformatf("%b", status);
    endcase
  endfunction

  // Pulse start with the target stream held back, and rewind the stream to its first word
  task automatic restart(input int rows, input int words);
    target_enable = 1'b0;
    height = 9'(rows);
    lead = 5'd1;
    target_words = words;
    target_rewind = 1'b1;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    target_rewind = 1'b0;
  endtask

  // Send a target frame alone, ending at word last_word, and check FRAME_STATUS against the rule
  task automatic frame_length(input int rows, input int last_word);
    logic [1:0] expected;
    longint     begin_cycle;
    expected = {last_word > COLS * rows - 1, last_word < COLS * rows - 1};
    restart(rows, last_word + 1);
    target_steady = 1'b1;
    target_enable = 1'b1;
    begin_cycle = cycle;
    while (!tgt_done && cycle - begin_cycle < 2 * longint'(last_word) + 1000) begin
      @(negedge clk);
    end
    check(tgt_done && target_index == last_word + 1 && frame_status === expected,
          $sformatf("frame ending at word %0d (row %0d, column %0d): %0d words taken in %0d cycles, status %s, %s",
                    last_word, last_word / COLS, last_word % COLS, target_index, cycle - begin_cycle,
                    status_name(frame_status), {"expected ", status_name(expected)}));
    target_steady = 1'b0;
  endtask

  // Check that a reset leaves FRAME_STATUS alone and that the next start clears it
  task automatic reset_hold(input int last_word);
    logic [1:0] held;
    bit         kept;
    frame_length(1, last_word);
    held = frame_status;
    kept = 1'b1;
    rst = 1'b1;
    repeat (8) begin
      @(negedge clk);
      kept &= frame_status === held;
    end
    check(kept, $sformatf("status %s before the reset, %s after 8 cycles in it", status_name(held),
                          status_name(frame_status)));
    rst = 1'b0;
    kept = 1'b1;
    repeat (8) begin
      @(negedge clk);
      kept &= frame_status === held;
    end
    check(kept, $sformatf("status %s before the reset, %s 8 cycles after its release", status_name(held),
                          status_name(frame_status)));
    restart(1, last_word + 1);
    @(negedge clk);
    check(frame_status === 2'b00, $sformatf("status %s after the next start, expected none",
                                            status_name(frame_status)));
  endtask

  // Issue one slot, driving on the falling edge
  task automatic issue(input bit accept, input int u0, input int v0, input bit eor, input bit eof, input int id);
    slot_t s;
    rd_stb = 1'b1;
    rd_accept = accept;
    rd_u0 = 9'(u0);
    rd_v0 = 9'(v0);
    rd_eor = eor;
    rd_eof = eof;
    rd_ctx = CTX_W'(id);
    s.accept = accept;
    s.u0 = u0;
    s.v0 = v0;
    s.id = id;
    s.cycle = cycle;
    pending.push_back(s);
    @(negedge clk);
    rd_stb = 1'b0;
    rd_ctx = '1;
    repeat (PHASES - 1 + (($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0)) @(negedge clk);
  endtask

  initial begin
    int id;
    corrupt = $test$plusargs("corrupt");
    $display("band buffer test at MAC_CELLS %0d: H %0d, LEAD %0d, %0d target words%s", MAC_CELLS, HEIGHT, LEAD,
             TARGET_WORDS, corrupt ? ", expected window corrupted" : "");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    target_enable = 1'b1;

    // Hold the target at row LEAD + 1 while no source row has been read
    repeat (30000) @(negedge clk);
    if (rows_complete != 10'(LEAD + 2)) begin
      mismatch($sformatf("%0d rows complete before any source row, expected %0d", rows_complete, LEAD + 2));
    end
    $display("refill held at %0d complete rows before the first source row", rows_complete);

    // Read random windows from the resident band, row by row
    id = 0;
    for (int s = 0; s < HEIGHT; s++) begin
      int need;
      int slots;
      int low;
      int high;
      need = (s + LEAD < HEIGHT - 1) ? s + LEAD : HEIGHT - 1;
      while (!(rows_complete > 10'(need) || rows_ended)) begin
        @(negedge clk);
      end
      low = (s + LEAD - 22 > 0) ? s + LEAD - 22 : 0;
      high = need - 1;
      slots = $urandom_range(1, 5);
      for (int k = 0; k < slots; k++) begin
        bit accept;
        accept = $urandom_range(0, 4) != 0;
        issue(accept, $urandom_range(0, COLS - 2), $urandom_range(low, high), k == slots - 1,
              k == slots - 1 && s == HEIGHT - 1, id);
        id++;
      end
      if (s % 8 == 7) begin
        $display("source row %0d: %0d slots, %0d windows checked, %0d rows complete", s, id, checked,
                 rows_complete);
      end
    end

    // Let the rest of the target frame be discarded
    repeat (5000) @(negedge clk);
    if (!tgt_done || !rows_ended) begin
      mismatch($sformatf("target frame not finished: done %b, rows ended %b, word %0d", tgt_done, rows_ended,
                         target_index));
    end
    if (rows_complete != 10'(HEIGHT)) begin
      mismatch($sformatf("%0d rows complete, expected %0d", rows_complete, HEIGHT));
    end
    if (frame_status != 2'b10) begin
      mismatch($sformatf("frame status %b, expected LONG", frame_status));
    end
    if (pending.size() != 0) begin
      mismatch($sformatf("%0d slots never delivered", pending.size()));
    end
    $display("%0d slots, %0d windows read, %0d errors", id, reads, errors);

    // Check the length flags at H 1, from row 0 to far past a 10-bit row count
    $display("frame length: H 1, LEAD 1, no source rows");
    frame_length(1, 99);
    frame_length(1, COLS - 1);
    frame_length(1, COLS);
    frame_length(1, 1023 * COLS - 1);
    frame_length(1, 1023 * COLS);
    frame_length(1, 1100 * COLS);

    // Check that FRAME_STATUS outlasts a reset until the next start
    $display("frame status through a reset");
    reset_hold(99);
    reset_hold(COLS);

    if (errors == 0) begin
      $display("PASS band buffer at MAC_CELLS %0d", MAC_CELLS);
    end else begin
      $display("FAIL band buffer at MAC_CELLS %0d: %0d errors", MAC_CELLS, errors);
    end
    $finish;
  end

endmodule
