// Sparse parallel-prefix adder

module icp_prefix_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int ODD_LEVELS = $clog2(WIDTH) - 1;

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] carry;

  assign half_sum = a ^ b;
  assign bit_generate = a & b;

  // Pair each odd bit with the bit below it, then combine odd positions at doubling distance
  for (genvar level = 0; level <= ODD_LEVELS; level++) begin : g_level
    // Even positions and the last propagate are read only at some levels.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    /* verilator lint_on UNUSEDSIGNAL */
    for (genvar i = 0; i < WIDTH; i++) begin : g_position
      if (level == 0) begin : g_pair
        if (i % 2 == 1) begin : g_odd
          assign group_generate[i] = bit_generate[i] | (half_sum[i] & bit_generate[i-1]);
          assign group_propagate[i] = half_sum[i] & half_sum[i-1];
        end else begin : g_even
          assign group_generate[i] = bit_generate[i];
          assign group_propagate[i] = half_sum[i];
        end
      end else begin : g_combine
        localparam int DISTANCE = 2 << (level - 1);
        if (i % 2 == 1 && i >= DISTANCE + 1) begin : g_merge
          assign group_generate[i] = g_level[level-1].group_generate[i] |
                                     (g_level[level-1].group_propagate[i] & g_level[level-1].group_generate[i-DISTANCE]);
          assign group_propagate[i] = g_level[level-1].group_propagate[i] & g_level[level-1].group_propagate[i-DISTANCE];
        end else begin : g_keep
          assign group_generate[i] = g_level[level-1].group_generate[i];
          assign group_propagate[i] = g_level[level-1].group_propagate[i];
        end
      end
    end
  end

  // Fill in the even positions from the odd prefix below them
  for (genvar i = 0; i < WIDTH; i++) begin : g_carry
    if (i % 2 == 1) begin : g_odd
      assign carry[i] = g_level[ODD_LEVELS].group_generate[i];
    end else if (i == 0) begin : g_first
      assign carry[i] = bit_generate[0];
    end else begin : g_even
      assign carry[i] = bit_generate[i] | (half_sum[i] & g_level[ODD_LEVELS].group_generate[i-1]);
    end
  end

  assign sum = half_sum ^ {carry[WIDTH-2:0], 1'b0};
  assign carry_out = carry[WIDTH-1];

endmodule
