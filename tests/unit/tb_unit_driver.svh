// Slot driver and checker shared by the unit tests

  localparam int P = 56 / MAC_CELLS;
  localparam int CFG_W = $bits(icp_pkg::icp_cfg_t);
  localparam int MAX_SLOTS = 20000;
  localparam int MAX_CFGS = 256;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_stb = 1'b0;
  logic out_stb;
  logic [IN_W-1:0] in_vector;
  logic [OUT_W-1:0] out_vector;
  icp_pkg::icp_cfg_t cfg;

  logic [STATIC_W+IN_W+15:0] stim [MAX_SLOTS];
  logic [STATIC_W:0] static_vector;
  logic [2*OUT_W-1:0] expected [MAX_SLOTS];
  logic [CFG_W-1:0] cfgs [MAX_CFGS];
  logic [31:0] counts [2];
  int slots;
  int sent = 0;
  int received = 0;
  int errors = 0;
  int hold_errors = 0;
  logic [OUT_W-1:0] last_out;
  logic have_last = 1'b0;
  int reset_errors = 0;
  int dropped = 0;
  logic after_reset = 1'b0;
  logic reset_seen = 1'b0;
  longint cycle = 0;
  longint first_in = -1;
  longint first_out = -1;

  always #1 clk = ~clk;

  // Check every result in order, and that outputs hold between strobes
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (in_stb && first_in < 0) begin
      first_in = cycle;
    end
    if (out_stb && first_out < 0) begin
      first_out = cycle;
      $display("latency %0d cycles from in_stb to out_stb", first_out - first_in);
    end
    if (reset_seen && out_stb) begin
      reset_errors = reset_errors + 1;
      $display("ERROR: strobe during reset");
    end else if (after_reset && !out_stb && (out_vector & MARKERS) != '0) begin
      reset_errors = reset_errors + 1;
      if (reset_errors <= 5) begin
        $display("ERROR: markers not cleared by reset: %h", out_vector & MARKERS);
      end
    end
    if (rst || reset_seen) begin
      have_last = 1'b0;
    end
    if (out_stb && !reset_seen) begin
      after_reset = 1'b0;
      if (received >= slots) begin
        errors = errors + 1;
        $display("ERROR: unexpected strobe after %0d results", received);
      end else begin
        logic [OUT_W-1:0] mask;
        logic [OUT_W-1:0] want;
        mask = expected[received][2*OUT_W-1:OUT_W];
        want = expected[received][OUT_W-1:0];
        if ((out_vector & mask) !== want) begin
          errors = errors + 1;
          if (errors <= 5) begin
            $display("ERROR: slot %0d\n  got    %h\n  expected %h\n  diff   %h", received, out_vector & mask, want,
                     (out_vector & mask) ^ want);
          end
        end
      end
      received = received + 1;
      if (received % 1000 == 0) begin
        $display("checked %0d of %0d slots", received, slots);
      end
      last_out = out_vector;
      have_last = 1'b1;
      after_reset = 1'b0;
    end else if (!out_stb && have_last && out_vector !== last_out) begin
      hold_errors = hold_errors + 1;
      if (hold_errors <= 5) begin
        $display("ERROR: outputs changed between strobes after slot %0d", received);
      end
    end
    reset_seen = rst;
  end

  initial begin
    string folder;
    int cfg_index;
    int timeout;
    if (!$value$plusargs("cases=%s", folder)) begin
      $display("FAIL: no +cases=FOLDER given");
      $finish;
    end
    $readmemh({folder, "/count.hex"}, counts);
    slots = counts[0];
    $readmemh({folder, "/cfg.hex"}, cfgs);
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expected);
    $display("%0d slots at MAC_CELLS %0d (P = %0d)", slots, MAC_CELLS, P);
    if (slots == 0 || slots > MAX_SLOTS) begin
      $display("FAIL: bad slot count %0d", slots);
      $finish;
    end
    cfg_index = -1;
    in_vector = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int index = 0; index < slots; index++) begin
      int gap;
      int next_cfg;
      gap = int'(stim[index][7:0]);
      next_cfg = int'(stim[index][15:8]);
      // Change the configuration only with the pipeline empty
      if (next_cfg != cfg_index) begin
        timeout = 0;
        while (received < sent && timeout < 1000) begin
          @(negedge clk);
          timeout++;
        end
        cfg = cfgs[next_cfg];
        static_vector = {1'b0, stim[index][STATIC_W+IN_W+15:IN_W+16]};
        cfg_index = next_cfg;
      end
      if (index == slots / 3 + 1) begin
        gap = 0;
      end
      in_vector = stim[index][IN_W+15:16];
      in_stb = 1'b1;
      sent++;
      @(negedge clk);
      in_stb = 1'b0;
      // Inputs need only be valid in the strobe cycle, unless the unit reads them where the producer holds them
      if (!HOLD_INPUTS) begin
        in_vector = {(IN_W / 32 + 1){$urandom}};
      end
      repeat (P - 1 + gap) @(negedge clk);
      // Reset once in mid-traffic, with slots in flight: they are dropped and no strobe may follow
      if (index == slots / 3 + 1) begin
        rst = 1'b1;
        repeat (3) @(negedge clk);
        dropped = sent - received;
        received = sent;
        rst = 1'b0;
        after_reset = 1'b1;
        $display("reset with %0d slots in flight", dropped);
        repeat (60) @(negedge clk);
      end
    end
    timeout = 0;
    while (received < slots && timeout < 2000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (20) @(negedge clk);
    if (errors == 0 && hold_errors == 0 && reset_errors == 0 && received == slots && dropped > 0) begin
      $display("PASS: %0d slots checked at MAC_CELLS %0d, %0d dropped by a reset", received - dropped, MAC_CELLS,
               dropped);
    end else begin
      $display("FAIL: %0d mismatches, %0d hold errors, %0d reset errors, %0d of %0d results", errors, hold_errors,
               reset_errors, received, slots);
    end
    $finish;
  end
