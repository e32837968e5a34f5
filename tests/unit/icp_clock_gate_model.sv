// Clock gate stand-in for unit tests

module icp_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  logic enable_latch;

  // Latch the enable while the clock is low, as the ICG cell does
  always_latch begin
    if (!clk) begin
      enable_latch = en | scan_en;
    end
  end

  assign gclk = clk & enable_latch;

endmodule
