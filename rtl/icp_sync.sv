// Synchronizer chain

module icp_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];

  // Shift the foreign value in
  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int k = 1; k < STAGES; k++) begin
      stage[k] <= stage[k-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
