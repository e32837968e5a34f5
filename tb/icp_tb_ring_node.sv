// Behavioural ring node
`timescale 1ns/1ps

module icp_tb_ring_node #(
  parameter logic [7:0] NODE_ID = 8'd2,
  parameter int         REGISTERS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic        out_sop,
  output logic [31:0] out_data
);

  logic [31:0] registers[REGISTERS];

  // writes taken since the last clear, oldest first
  logic [7:0]  write_addrs[$];
  logic [31:0] write_values[$];

  // word held for one cycle, and whether the word before it was a header
  logic        held_valid;
  logic        held_sop;
  logic [31:0] held_data;
  logic        after_header;
  logic [31:0] header_data;

  function automatic logic [31:0] reset_value(input int index);
    return {NODE_ID, 8'h5A, 8'h00, 8'(index)};
  endfunction

  function automatic logic [31:0] read_value(input logic [7:0] addr);
    return addr < REGISTERS ? registers[addr] : 32'd0;
  endfunction

  function automatic void clear_log();
    write_addrs.delete();
    write_values.delete();
  endfunction

  always @(posedge clk) begin
    bit packet;

    if (!rst_n) begin
      held_valid <= 1'b0;
      held_sop <= 1'b0;
      held_data <= '0;
      after_header <= 1'b0;
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_data <= '0;
      for (int i = 0; i < REGISTERS; i++)
        registers[i] <= reset_value(i);
    end else begin
      // a header and a data word in consecutive cycles form a packet
      packet = held_valid && !held_sop && after_header;
      if (packet && header_data[23:16] == NODE_ID && header_data[31]) begin
        write_addrs.push_back(header_data[7:0]);
        write_values.push_back(held_data);
        if (header_data[7:0] < REGISTERS)
          registers[header_data[7:0]] <= held_data;
      end

      // pass the word on, with the register value in a read of this node
      out_valid <= held_valid;
      out_sop <= held_sop;
      out_data <= held_data;
      if (packet && header_data[23:16] == NODE_ID && !header_data[31])
        out_data <= read_value(header_data[7:0]);

      after_header <= held_valid && held_sop;
      if (held_valid && held_sop)
        header_data <= held_data;
      held_valid <= in_valid;
      held_sop <= in_valid && in_sop;
      held_data <= in_data;
    end
  end

endmodule
