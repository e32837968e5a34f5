// Pipelined signed sum of products

module icp_mul_sum #(
  parameter int TERMS = 1,
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter int OUT_W = 32,
  parameter int LATENCY = 2,
  parameter int IN_DEPTH = 0,
  parameter logic [OUT_W-1:0] BIAS = '0
) (
  input  logic                        clk,
  // A single-stage unit has no valid bits to reset
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  logic [TERMS-1:0][A_W-1:0]   in_a,
  input  logic [TERMS-1:0][B_W-1:0]   in_b,
  input  logic [TERMS-1:0]            in_negate,
  input  logic [OUT_W-1:0]            in_addend,
  output logic [OUT_W-1:0]            out_sum
);

  // Booth digits and row counts
  localparam int B_EVEN = B_W + (B_W % 2);
  localparam int DIGITS = B_EVEN / 2;
  localparam int PP_W = A_W + 1;
  localparam int ROWS = TERMS * DIGITS + TERMS + 2;
  localparam int LO_W = OUT_W / 2;
  localparam int HI_W = OUT_W - LO_W;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // Pipeline plan: the Booth step, each adder level and the carry-propagate add are steps with a
  // depth in gate levels. LATENCY registers are placed after steps so that no stage exceeds
  // DEPTH_LIMIT and the registered bits are fewest. Adds wider than 32 bits are split in two halves.
  localparam int DEPTH_LIMIT = icp_pkg::STAGE_DEPTH;
  localparam bit SPLIT_ADD = OUT_W > 32;
  localparam int STEPS = 1 + LEVELS + (SPLIT_ADD ? 2 : 1);

  function automatic int log2_ceiling(input int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

  // IN_DEPTH counts the gate levels of an operand select ahead of the Booth step
  function automatic int step_depth(input int step);
    if (step == 0) begin
      return 4 + IN_DEPTH;
    end
    if (step <= LEVELS) begin
      return 2;
    end
    if (!SPLIT_ADD) begin
      return 3 + log2_ceiling(OUT_W);
    end
    if (step == LEVELS + 1) begin
      return 3 + log2_ceiling(LO_W);
    end
    return 4 + log2_ceiling(HI_W);
  endfunction

  // Sign constants of the rows, folded with the bias
  function automatic logic [OUT_W-1:0] row_constant();
    logic [OUT_W-1:0] constant;
    constant = BIAS;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        if (PP_W - 1 + 2 * digit < OUT_W) begin
          constant = constant - (OUT_W'(1) << (PP_W - 1 + 2 * digit));
        end
      end
    end
    return constant;
  endfunction

  // Known bits of each level's rows, and their values. A bit that is the same in every case, such as the zeros
  // around a Booth row or the sign constant, is kept out of the stage registers and the planner's count.
  function automatic logic [ROWS-1:0][OUT_W-1:0] known_bits(input int level, input bit values);
    logic [ROWS-1:0][OUT_W-1:0] known;
    logic [ROWS-1:0][OUT_W-1:0] value;
    logic [ROWS-1:0][OUT_W-1:0] next_known;
    logic [ROWS-1:0][OUT_W-1:0] next_value;
    int count;
    known = '1;
    value = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        for (int bit_index = 0; bit_index < PP_W; bit_index++) begin
          if (2 * digit + bit_index < OUT_W) begin
            known[term * DIGITS + digit][2 * digit + bit_index] = 1'b0;
          end
        end
        if (digit > 0) begin
          known[term * DIGITS + digit][2 * digit - 2] = 1'b0;
        end
      end
      known[TERMS * DIGITS + term][2 * DIGITS - 2] = 1'b0;
    end
    value[ROWS-2] = row_constant();
    known[ROWS-1] = '0;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      next_known = '1;
      next_value = '0;
      for (int group = 0; group < count / 3; group++) begin
        for (int bit_index = 0; bit_index < OUT_W; bit_index++) begin
          logic [2:0] k;
          logic [2:0] v;
          for (int input_index = 0; input_index < 3; input_index++) begin
            k[input_index] = known[3 * group + input_index][bit_index];
            v[input_index] = value[3 * group + input_index][bit_index];
          end
          next_known[2 * group][bit_index] = &k;
          next_value[2 * group][bit_index] = ^v;
          if (bit_index < OUT_W - 1) begin
            next_known[2 * group + 1][bit_index + 1] = (k[0] & k[1] & v[0] == v[1]) | (k[0] & k[2] & v[0] == v[2])
                                                     | (k[1] & k[2] & v[1] == v[2]);
            next_value[2 * group + 1][bit_index + 1] = (v[0] & v[1]) | (v[0] & v[2]) | (v[1] & v[2]);
          end
        end
      end
      for (int row = 0; row < count % 3; row++) begin
        next_known[2 * (count / 3) + row] = known[3 * (count / 3) + row];
        next_value[2 * (count / 3) + row] = value[3 * (count / 3) + row];
      end
      count = 2 * (count / 3) + count % 3;
      known = next_known;
      value = next_value & next_known;
    end
    return values ? value : known;
  endfunction

  // Bits that can change at each level, counted in one pass
  function automatic logic [31:0][15:0] unknown_counts();
    logic [31:0][15:0] counts;
    logic [ROWS-1:0][OUT_W-1:0] known;
    counts = '0;
    for (int level = 0; level <= LEVELS; level++) begin
      known = known_bits(level, 1'b0);
      for (int row = 0; row < rows_after(ROWS, level); row++) begin
        for (int bit_index = 0; bit_index < OUT_W; bit_index++) begin
          if (!known[row][bit_index]) begin
            counts[level] = counts[level] + 16'd1;
          end
        end
      end
    end
    return counts;
  endfunction

  localparam logic [31:0][15:0] UNKNOWN_COUNTS = unknown_counts();

  function automatic int step_bits(input int step);
    if (step <= LEVELS) begin
      return int'(UNKNOWN_COUNTS[step]);
    end
    return LO_W + 1 + 2 * HI_W;
  endfunction

  function automatic logic [31:0] best_plan();
    logic [31:0] best;
    int best_bits;
    for (int plan = 0; plan < (1 << (STEPS - 1)); plan++) begin
      int count;
      int depth;
      int bits;
      bit fits;
      count = 0;
      depth = 0;
      bits = 0;
      fits = 1'b1;
      for (int step = 0; step < STEPS; step++) begin
        depth = depth + step_depth(step);
        if (depth > DEPTH_LIMIT) begin
          fits = 1'b0;
        end
        if (step < STEPS - 1 && plan[step]) begin
          count++;
          depth = 0;
          bits = bits + step_bits(step);
        end
      end
      if (fits && count == LATENCY && (best_bits == 0 || bits < best_bits)) begin
        best = 32'(plan);
        best_bits = bits;
      end
    end
    if (best_bits == 0) begin
      best = '1;
    end
    return best;
  endfunction

  localparam logic [31:0] PLAN = best_plan();

  function automatic int stage_of(input int step);
    int stage;
    stage = 0;
    for (int index = 0; index < step; index++) begin
      if (PLAN[index]) begin
        stage++;
      end
    end
    return stage;
  endfunction

  // Stop elaboration when LATENCY cannot meet the depth limit
  if (PLAN == '1) begin : latency_not_feasible
    icp_mul_sum_latency_not_feasible u_stop ();
  end

  // Stage valid bits
  logic [LATENCY-1:0] stage_valid;

  assign stage_valid[0] = in_valid;

  if (LATENCY > 1) begin : valid_pipe
    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[LATENCY-1:1] <= '0;
      end else begin
        stage_valid[LATENCY-1:1] <= stage_valid[LATENCY-2:0];
      end
    end
  end

  logic [LATENCY-1:0] stage_clk;

  for (genvar stage = 0; stage < LATENCY; stage++) begin : gate
    icp_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_valid[stage]),
      .scan_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

  // Booth partial products
  logic [OUT_W-1:0] booth_rows [ROWS];

  for (genvar term = 0; term < TERMS; term++) begin : term_rows
    logic [B_EVEN:0] b_bits;
    logic [PP_W-1:0] a_ext;
    logic [DIGITS-1:0] neg;
    logic [DIGITS-1:0][PP_W-1:0] pp;
    logic [OUT_W-1:0] last_increment;

    assign b_bits = {{(B_EVEN - B_W){in_b[term][B_W-1]}}, in_b[term], 1'b0};
    assign a_ext = {in_a[term][A_W-1], in_a[term]};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : digit_rows
      logic one;
      logic two;
      logic [PP_W-1:0] select;
      logic [OUT_W-1:0] row;

      // Encode one radix-4 digit
      assign one = b_bits[2 * digit + 1] ^ b_bits[2 * digit];
      assign two = (b_bits[2 * digit + 2] & ~b_bits[2 * digit + 1] & ~b_bits[2 * digit])
                 | (~b_bits[2 * digit + 2] & b_bits[2 * digit + 1] & b_bits[2 * digit]);
      assign neg[digit] = b_bits[2 * digit + 2] ^ in_negate[term];
      assign select = one ? a_ext : (two ? {a_ext[PP_W-2:0], 1'b0} : '0);
      assign pp[digit] = select ^ {PP_W{neg[digit]}};

      logic [OUT_W-1:0] placed;

      // Place the row with its sign bit inverted
      always_comb begin
        placed = '0;
        for (int bit_index = 0; bit_index < PP_W; bit_index++) begin
          if (2 * digit + bit_index < OUT_W) begin
            placed[2 * digit + bit_index] = (bit_index == PP_W - 1) ? ~pp[digit][bit_index] : pp[digit][bit_index];
          end
        end
      end

      // Put the previous digit's increment below it
      if (digit == 0) begin : first_row
        assign row = placed;
      end else begin : later_row
        always_comb begin
          row = placed;
          row[2 * digit - 2] = neg[digit-1];
        end
      end

      assign booth_rows[term * DIGITS + digit] = row;
    end

    // Add the last digit's increment in a row of its own
    always_comb begin
      last_increment = '0;
      last_increment[2 * DIGITS - 2] = neg[DIGITS-1];
    end

    assign booth_rows[TERMS * DIGITS + term] = last_increment;
  end

  assign booth_rows[ROWS-2] = row_constant();
  assign booth_rows[ROWS-1] = in_addend;

  // Carry-save tree with registers at the stage ends
  for (genvar level = 0; level <= LEVELS; level++) begin : level_rows
    localparam int COUNT = rows_after(ROWS, level);
    logic [OUT_W-1:0] level_in [COUNT];
    logic [OUT_W-1:0] level_out [COUNT];

    if (level == 0) begin : from_booth
      for (genvar row = 0; row < COUNT; row++) begin : copy
        assign level_in[row] = booth_rows[row];
      end
    end else begin : from_adders
      localparam int PREVIOUS = rows_after(ROWS, level - 1);
      for (genvar group = 0; group < PREVIOUS / 3; group++) begin : adder
        logic [OUT_W-1:0] x;
        logic [OUT_W-1:0] y;
        logic [OUT_W-1:0] z;
        logic [OUT_W-2:0] carry;
        assign x = level_rows[level-1].level_out[3 * group];
        assign y = level_rows[level-1].level_out[3 * group + 1];
        assign z = level_rows[level-1].level_out[3 * group + 2];
        assign carry = (x[OUT_W-2:0] & y[OUT_W-2:0]) | (x[OUT_W-2:0] & z[OUT_W-2:0]) | (y[OUT_W-2:0] & z[OUT_W-2:0]);
        assign level_in[2 * group] = x ^ y ^ z;
        assign level_in[2 * group + 1] = {carry, 1'b0};
      end
      for (genvar row = 0; row < PREVIOUS % 3; row++) begin : pass
        assign level_in[2 * (PREVIOUS / 3) + row] = level_rows[level-1].level_out[3 * (PREVIOUS / 3) + row];
      end
    end

    if (PLAN[level]) begin : stage_register
      localparam int STAGE = stage_of(level);
      localparam logic [ROWS-1:0][OUT_W-1:0] KNOWN = known_bits(level, 1'b0);
      localparam logic [ROWS-1:0][OUT_W-1:0] VALUE = known_bits(level, 1'b1);

      // Register the bits that can change, and tie the known ones
      for (genvar row = 0; row < COUNT; row++) begin : row_bits
        for (genvar bit_index = 0; bit_index < OUT_W; bit_index++) begin : bits
          if (KNOWN[row][bit_index]) begin : known
            assign level_out[row][bit_index] = VALUE[row][bit_index];
          end else begin : kept
            always_ff @(posedge stage_clk[STAGE]) begin
              level_out[row][bit_index] <= level_in[row][bit_index];
            end
          end
        end
      end
    end else begin : wire_rows
      assign level_out = level_in;
    end
  end

  logic [OUT_W-1:0] final_x;
  logic [OUT_W-1:0] final_y;

  assign final_x = level_rows[LEVELS].level_out[0];
  assign final_y = level_rows[LEVELS].level_out[1];

  // Carry-propagate add, split in halves when wide
  if (!SPLIT_ADD) begin : single_add
    assign out_sum = final_x + final_y;
  end else begin : split_add
    logic [LO_W:0] low_sum;
    logic [LO_W:0] low_stage;
    logic [HI_W-1:0] high_x;
    logic [HI_W-1:0] high_y;

    assign low_sum = {1'b0, final_x[LO_W-1:0]} + {1'b0, final_y[LO_W-1:0]};

    if (PLAN[LEVELS + 1]) begin : low_register
      localparam int STAGE = stage_of(LEVELS + 1);

      always_ff @(posedge stage_clk[STAGE]) begin
        low_stage <= low_sum;
        high_x <= final_x[OUT_W-1:LO_W];
        high_y <= final_y[OUT_W-1:LO_W];
      end
    end else begin : low_wire
      assign low_stage = low_sum;
      assign high_x = final_x[OUT_W-1:LO_W];
      assign high_y = final_y[OUT_W-1:LO_W];
    end

    assign out_sum = {high_x + high_y + HI_W'(low_stage[LO_W]), low_stage[LO_W-1:0]};
  end

endmodule
