// Two-entry stream input buffer

module icp_skid_buffer #(
  parameter int WIDTH = 128,
  parameter int LAST_BIT = 122,
  parameter int FLAG_LOW = 121,
  parameter int FLAGS = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_port,
  input  logic             scan_en,
  input  logic             open,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [FLAGS-1:0] out_flags,
  input  logic             out_pop
);

  logic             port_valid;
  logic [WIDTH-1:0] port_data;
  logic             skid_valid;
  logic             skid_valid_copy;
  logic [WIDTH-1:0] skid_data;
  logic             skid_clock;
  logic             stream_open;
  logic             ready_copy;

  logic             port_valid_next;
  logic             skid_valid_next;
  logic             skid_load;
  logic             last_taken;
  logic             open_next;
  logic             ready_next;

  // Present the older entry first
  assign out_valid = skid_valid | port_valid;
  assign out_data = skid_valid ? skid_data : port_data;

  // Select the head's flags with a copy of the select, away from the wide data mux
  assign out_flags = skid_valid_copy ? skid_data[FLAG_LOW +: FLAGS] : port_data[FLAG_LOW +: FLAGS];

  // Move the port word aside when the port register must take the next one
  always_comb begin
    skid_load = 1'b0;
    skid_valid_next = skid_valid;
    port_valid_next = port_valid;
    if (ready_copy) begin
      port_valid_next = in_valid;
      if (skid_valid) begin
        skid_valid_next = !out_pop;
      end else if (port_valid && !out_pop) begin
        skid_load = 1'b1;
        skid_valid_next = 1'b1;
      end
    end else if (skid_valid) begin
      if (out_pop) begin
        skid_load = port_valid;
        skid_valid_next = port_valid;
        port_valid_next = 1'b0;
      end
    end else if (out_pop) begin
      port_valid_next = 1'b0;
    end
  end

  // Close the stream in the cycle after its last word is taken.
  // This is the only logic between a port and a register, two gates deep, because a later close would take a
  // word of the next frame.
  assign last_taken = ready_copy & in_valid & in_data[LAST_BIT];
  assign open_next = (stream_open | open) & !last_taken;
  assign ready_next = open_next & !rst_port & !(skid_valid_next & (ready_copy | port_valid_next));

  // Drive the port from a register of its own and the 128 capture enables from a copy
  always_ff @(posedge clk) begin
    if (rst_port) begin
      in_ready <= 1'b0;
      ready_copy <= 1'b0;
    end else begin
      in_ready <= ready_next;
      ready_copy <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_open <= 1'b0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_valid_copy <= 1'b0;
    end else begin
      stream_open <= open_next;
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
      skid_valid_copy <= skid_valid_next;
    end
  end

  // Capture at the port on the free-running clock
  always_ff @(posedge clk) begin
    if (ready_copy) begin
      port_data <= in_data;
    end
  end

  icp_clock_gate u_skid_gate (.clk(clk), .en(skid_load), .scan_en(scan_en), .gclk(skid_clock));

  always_ff @(posedge skid_clock) begin
    skid_data <= port_data;
  end

endmodule
