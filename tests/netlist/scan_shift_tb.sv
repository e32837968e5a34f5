// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 5.0;

  logic              clk_core;
  logic              clk_ring;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  montargis_icp dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
    .src_valid      (1'b0),
    .src_data       ('0),
    .src_ready      (),
    .tgt_valid      (1'b0),
    .tgt_data       ('0),
    .tgt_ready      (),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_sop   (),
    .ring_out_data  (),
    .iter_done      (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain settings: length, inversion parity and clock (0 clk_core, 1 clk_ring), one line each
  logic [31:0] settings[CHAINS * 3];
  int          length[CHAINS];
  bit          inverts[CHAINS];
  bit          on_ring[CHAINS];
  int          cycles;

  // Shift history of each clock, sampled at its falling edge
  bit [CHAINS-1:0] sent_core[2 * MAX_LENGTH + 64];
  logic [CHAINS-1:0] seen_core[2 * MAX_LENGTH + 64];
  bit [CHAINS-1:0] sent_ring[2 * MAX_LENGTH + 64];
  logic [CHAINS-1:0] seen_ring[2 * MAX_LENGTH + 64];
  int core_count = 0;
  int ring_count = 0;
  bit [31:0] lfsr = 32'h1ACE_B00C;

  function automatic bit next_bit();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  // Run both clocks at the shift period, the ring clock a quarter period later
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #(PERIOD / 4.0);
    forever #(PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  initial scan_in = '0;

  // Sample each chain's output and drive its next input bit at the falling edge of its clock
  always @(negedge clk_core) begin
    if (core_count < cycles) begin
      seen_core[core_count] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!on_ring[chain]) begin
          sent_core[core_count][chain] = next_bit();
          scan_in[chain] = sent_core[core_count][chain];
        end
      end
      core_count++;
    end
  end

  always @(negedge clk_ring) begin
    if (ring_count < cycles) begin
      seen_ring[ring_count] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ring[chain]) begin
          sent_ring[ring_count][chain] = next_bit();
          scan_in[chain] = sent_ring[ring_count][chain];
        end
      end
      ring_count++;
    end
  end

  // Compare a chain's output with its input delayed by a number of shifts
  function automatic int mismatches(input int chain, input int delay, input bit invert);
    int count;
    count = 0;
    for (int t = delay; t < cycles; t++) begin
      bit sent;
      logic seen;
      sent = on_ring[chain] ? sent_ring[t - delay][chain] : sent_core[t - delay][chain];
      seen = on_ring[chain] ? seen_ring[t][chain] : seen_core[t][chain];
      if (seen !== (sent ^ invert))
        count++;
    end
    return count;
  endfunction

  initial begin
    string path;
    int errors;
    int longest;

    errors = 0;
    longest = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=FILE given");
      $finish;
    end
    $readmemh(path, settings);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = settings[3 * chain];
      inverts[chain] = settings[3 * chain + 1][0];
      on_ring[chain] = settings[3 * chain + 2][0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d has an unusable length %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + 64;
    $display("scan shift: %0d shifts on each clock at %0.1f ns, scan_en = 1", cycles, PERIOD);

    wait (core_count == cycles && ring_count == cycles);

    // Check each chain, and on a miss look for the delay that it does have
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = mismatches(chain, length[chain], inverts[chain]);
      if (wrong == 0) begin
        $display("scan shift: chain %2d on %s, %0d flops, %s: pass", chain, on_ring[chain] ? "clk_ring" : "clk_core",
                 length[chain], inverts[chain] ? "inverting" : "not inverting");
      end else begin
        int found = -1;
        bit found_invert = 0;
        for (int delay = 1; delay < cycles - 32 && found < 0; delay++)
          for (int invert = 0; invert < 2 && found < 0; invert++)
            if (mismatches(chain, delay, invert) == 0) begin
              found = delay;
              found_invert = invert;
            end
        errors++;
        if (found < 0)
          $display("SCAN FAIL: chain %2d expected %0d flops, %s; output follows no delay of the input (%0d of %0d shifts differ)",
                   chain, length[chain], inverts[chain] ? "inverting" : "not inverting", wrong,
                   cycles - length[chain]);
        else
          $display("SCAN FAIL: chain %2d expected %0d flops, %s; measured %0d, %s", chain, length[chain],
                   inverts[chain] ? "inverting" : "not inverting", found, found_invert ? "inverting" : "not inverting");
      end
    end

    if (errors == 0)
      $display("SCAN PASS: %0d chains", CHAINS);
    else
      $display("SCAN FAIL: %0d of %0d chains wrong", errors, CHAINS);
    $finish;
  end

endmodule
