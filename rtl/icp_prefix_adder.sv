// Parallel-prefix adder

module icp_prefix_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry;

  assign half_sum = a ^ b;

  // Combine generate and propagate groups at doubling distance
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    // The last level's top generate and its propagate have no reader.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    /* verilator lint_on UNUSEDSIGNAL */
    if (level == 0) begin : g_bit
      assign group_generate = a & b;
      assign group_propagate = half_sum;
    end else begin : g_combine
      localparam int DISTANCE = 1 << (level - 1);
      for (genvar i = 0; i < WIDTH; i++) begin : g_position
        if (i >= DISTANCE) begin : g_merge
          assign group_generate[i] = g_level[level-1].group_generate[i] | (g_level[level-1].group_propagate[i] & g_level[level-1].group_generate[i-DISTANCE]);
          assign group_propagate[i] = g_level[level-1].group_propagate[i] & g_level[level-1].group_propagate[i-DISTANCE];
        end else begin : g_keep
          assign group_generate[i] = g_level[level-1].group_generate[i];
          assign group_propagate[i] = g_level[level-1].group_propagate[i];
        end
      end
    end
  end

  // Add the carries in
  assign carry = {g_level[LEVELS].group_generate[WIDTH-2:0], 1'b0};
  assign sum = half_sum ^ carry;

endmodule
