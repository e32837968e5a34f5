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
  logic             last_seen;

  logic             ready;
  logic             port_valid_next;
  logic             skid_valid_next;
  logic             skid_load;
  logic             last_taken;
  logic             hold_open;
  logic             hold_closed;
  logic             ready_hold;

  // Present the older entry first
  assign out_valid = skid_valid_copy | port_valid;
  assign out_data = skid_valid ? skid_data : port_data;

  // Steer the flags and the control from a copy of the skid valid, away from the wide data mux
  assign out_flags = skid_valid_copy ? skid_data[FLAG_LOW +: FLAGS] : port_data[FLAG_LOW +: FLAGS];

  // Take the port's ready from the control copy, less the last word
  assign ready = ready_copy & !last_seen;

  // Move the port word aside when the port register must take the next one
  always_comb begin
    skid_load = 1'b0;
    skid_valid_next = skid_valid_copy;
    port_valid_next = port_valid;
    if (ready) begin
      port_valid_next = in_valid;
      if (skid_valid_copy) begin
        skid_valid_next = !out_pop;
      end else if (port_valid && !out_pop) begin
        skid_load = 1'b1;
        skid_valid_next = 1'b1;
      end
    end else if (skid_valid_copy) begin
      if (out_pop) begin
        skid_load = port_valid;
        skid_valid_next = port_valid;
        port_valid_next = 1'b0;
      end
    end else if (out_pop) begin
      port_valid_next = 1'b0;
    end
  end

  // Keep ready while the next cycle has room. In the cycle after the last word, ready_copy and stream_open have
  // not seen it yet, so that cycle takes the closed case.
  assign hold_open = (stream_open | open) & !rst_port
                   & !(!out_pop & (ready_copy ? skid_valid_copy | port_valid : skid_valid_copy & port_valid));
  assign hold_closed = open & !rst_port & !(!out_pop & skid_valid_copy & port_valid);
  assign ready_hold = last_seen ? hold_closed : hold_open;

  // Close the stream in the cycle after its last word is taken, because a later close would take a word of the
  // next frame. Only in_ready and last_seen take the port in the same cycle, two gates deep. The control flops,
  // which sit by the consumer, see the last word a cycle later through last_seen, and no port path crosses to them.
  assign last_taken = in_ready & in_valid & in_data[LAST_BIT];

  // Drive the port and the capture enables from the port's own register, and the control from a copy
  always_ff @(posedge clk) begin
    if (rst_port) begin
      in_ready <= 1'b0;
      ready_copy <= 1'b0;
    end else begin
      in_ready <= ready_hold & !last_taken;
      ready_copy <= ready_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_open <= 1'b0;
      last_seen <= 1'b0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_valid_copy <= 1'b0;
    end else begin
      stream_open <= (stream_open & !last_seen) | open;
      last_seen <= last_taken;
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
      skid_valid_copy <= skid_valid_next;
    end
  end

  // Capture at the port on the free-running clock
  always_ff @(posedge clk) begin
    if (in_ready) begin
      port_data <= in_data;
    end
  end

  icp_clock_gate u_skid_gate (.clk(clk), .en(skid_load), .scan_en(scan_en), .gclk(skid_clock));

  always_ff @(posedge skid_clock) begin
    skid_data <= port_data;
  end

endmodule
