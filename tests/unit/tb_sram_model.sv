// SRAM model unit test

`timescale 1ns/1ps

module tb_sram_model;

  logic        clk = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [10:0] addr = '0;
  logic [38:0] wd = '0;
  logic [38:0] rd;
  int          errors = 0;

  fakeram7_2048x39 dut (
    .rd_out(rd),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wd),
    .clk(clk),
    .ce_in(ce)
  );

  always #1 clk = ~clk;

  // Run one macro cycle, driving on the falling edge
  task automatic cycle(input logic enable, input logic write, input logic [10:0] address, input logic [38:0] data);
    @(negedge clk);
    ce = enable;
    we = write;
    addr = address;
    wd = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  // Compare the read port with a value, X included
  task automatic expect_read(input logic [38:0] expected, input string what);
    if (rd !== expected) begin
      errors++;
      $display("ERROR %s: read %h, expected %h", what, rd, expected);
    end else begin
      $display("ok %s: %h", what, rd);
    end
  endtask

  initial begin
    logic [38:0] pattern;
    pattern = 39'h55_AAAA_5555;

    // Write one word twice with complementary data
    cycle(1'b1, 1'b1, 11'd100, pattern);
    cycle(1'b1, 1'b0, 11'd100, '0);
    expect_read(pattern, "first write read back");
    cycle(1'b1, 1'b1, 11'd100, ~pattern);
    expect_read(pattern, "old word in the second write cycle");
    cycle(1'b1, 1'b0, 11'd100, '0);
    expect_read(~pattern, "second write overwrites");

    // Keep the neighbours apart
    cycle(1'b1, 1'b1, 11'd101, 39'h12_3456_789A);
    cycle(1'b1, 1'b0, 11'd100, '0);
    expect_read(~pattern, "neighbour write leaves the word");
    cycle(1'b1, 1'b0, 11'd101, '0);
    expect_read(39'h12_3456_789A, "neighbour read back");

    // Read X in a cycle after the macro was not enabled
    cycle(1'b0, 1'b0, 11'd100, '0);
    expect_read('x, "not enabled");

    // Corrupt the whole array on an unknown address
    cycle(1'b1, 1'b0, 11'bx, '0);
    cycle(1'b1, 1'b0, 11'd101, '0);
    expect_read('x, "array after an unknown address");

    if (errors == 0) begin
      $display("PASS sram model");
    end else begin
      $display("FAIL sram model: %0d errors", errors);
    end
    $finish;
  end

endmodule
