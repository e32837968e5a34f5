// Carry-save reduction tree

module icp_csa_tree #(
  parameter int ROWS = 9,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Count the rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int k = 0; k < levels; k++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // Count the levels needed to reach two rows
  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Reduce three rows to two at each level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(level);
    logic [IN_ROWS-1:0][WIDTH-1:0] level_rows;

    if (level == 0) begin : g_load
      assign level_rows = rows;
    end else begin : g_reduce
      localparam int PREVIOUS_ROWS = rows_after(level - 1);
      localparam int PREVIOUS_GROUPS = PREVIOUS_ROWS / 3;
      for (genvar g = 0; g < PREVIOUS_GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        assign x = g_level[level-1].level_rows[3*g];
        assign y = g_level[level-1].level_rows[3*g+1];
        assign z = g_level[level-1].level_rows[3*g+2];
        assign level_rows[2*g] = x ^ y ^ z;
        assign level_rows[2*g+1] = {((x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0])), 1'b0};
      end
      for (genvar r = 3 * PREVIOUS_GROUPS; r < PREVIOUS_ROWS; r++) begin : g_pass
        assign level_rows[r-PREVIOUS_GROUPS] = g_level[level-1].level_rows[r];
      end
    end
  end

  assign sum = g_level[LEVELS].level_rows[0];
  assign carry = g_level[LEVELS].level_rows[1];

endmodule
