// Reset from an unknown state
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.625;
  localparam real RING_PERIOD = 4.0;
  localparam real RESET_MIN = 40.0;
  localparam logic [7:0] NODE = 8'd1;
  localparam logic [31:0] ID_VALUE = 32'h4D49_4350;

  logic         clk_core;
  logic         clk_ring;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         src_ready;
  logic         tgt_ready;
  logic         ring_in_valid;
  logic         ring_in_sop;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic [31:0]  ring_out_data;
  logic         iter_done;
  logic [15:0]  scan_out;

  montargis_icp dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .src_valid      (1'b0),
    .src_data       ('0),
    .src_ready      (src_ready),
    .tgt_valid      (1'b0),
    .tgt_data       ('0),
    .tgt_ready      (tgt_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .iter_done      (iter_done),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  int  errors = 0;
  int  core_cycles = 0;
  int  ring_cycles = 0;
  bit  core_check = 0;
  bit  ring_check = 0;
  bit  all_check = 0;
  int  core_fall_cycle = -1;
  int  ring_fall_cycle = -1;
  string phase = "power-up";

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("RESET-X FAIL [%0.3f ns] %s: %s", $realtime, phase, text);
  endfunction

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #1.3;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // Count each clock's cycles since its reset pin fell
  always @(posedge clk_core) core_cycles++;
  always @(posedge clk_ring) ring_cycles++;
  always @(negedge rst_core_n) core_fall_cycle = core_cycles;
  always @(negedge rst_ring_n) ring_fall_cycle = ring_cycles;

  // Check the control outputs once the reset has acted, 4 cycles after its pin fell, and every output after the
  // first ring read
  always @(negedge clk_core) begin
    if (core_check && core_cycles > core_fall_cycle + 4 && $isunknown({src_ready, tgt_ready, iter_done}))
      fail($sformatf("src_ready %b tgt_ready %b iter_done %b", src_ready, tgt_ready, iter_done));
    if (all_check && $isunknown(scan_out))
      fail($sformatf("scan_out %h", scan_out));
  end

  always @(negedge clk_ring) begin
    if (ring_check && ring_cycles > ring_fall_cycle + 4 && $isunknown({ring_out_valid, ring_out_sop}))
      fail($sformatf("ring_out_valid %b ring_out_sop %b", ring_out_valid, ring_out_sop));
    if (all_check && $isunknown(ring_out_data))
      fail($sformatf("ring_out_data %h", ring_out_data));
  end

  // Send one read packet and return the data word that comes back
  task automatic ring_read(input logic [7:0] addr, output logic [31:0] value);
    int wait_cycles;
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_sop = 1'b1;
    ring_in_data = {1'b0, 7'd0, NODE, 8'd0, addr};
    @(negedge clk_ring);
    ring_in_sop = 1'b0;
    ring_in_data = 32'd0;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    wait_cycles = 0;
    while (!(ring_out_valid === 1'b1 && ring_out_sop === 1'b1) && wait_cycles < 8) begin
      @(negedge clk_ring);
      wait_cycles++;
    end
    @(negedge clk_ring);
    value = ring_out_data;
    if (ring_out_valid !== 1'b1 || ring_out_sop !== 1'b0)
      fail($sformatf("read of %h came back as valid %b sop %b", addr, ring_out_valid, ring_out_sop));
  endtask

  task automatic pulse(input bit core, input bit ring);
    phase = core && ring ? "both resets" : core ? "rst_core_n" : "rst_ring_n";
    $display("[%0.1f ns] reset x: %s for %0.1f ns", $realtime, phase, RESET_MIN);
    if (core)
      rst_core_n = 1'b0;
    if (ring)
      rst_ring_n = 1'b0;
    #(RESET_MIN);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
  endtask

  task automatic settle_and_read(input string what);
    logic [31:0] value;
    phase = what;
    repeat (8) @(negedge clk_ring);
    ring_read(8'h00, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    ring_read(8'h02, value);
    if ($isunknown(value) || value[1:0] != 2'b00)
      fail($sformatf("STATUS reads %h, BUSY and RESULTS_VALID expected clear", value));
    all_check = 1;
    repeat (20) @(negedge clk_ring);
    $display("[%0.1f ns] reset x: %s checked", $realtime, what);
  endtask

  initial begin
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = 32'd0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // Both resets from the power-up state, at their minimum length
    #0.2;
    core_check = 1;
    ring_check = 1;
    pulse(1, 1);
    settle_and_read("both resets from power-up");

    // Each reset alone, then both again
    pulse(1, 0);
    settle_and_read("rst_core_n alone");
    pulse(0, 1);
    settle_and_read("rst_ring_n alone");
    pulse(1, 1);
    settle_and_read("both resets");

    if (errors == 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL: %0d unknown outputs or wrong reads", errors);
    $finish;
  end

endmodule
