// Normal equation accumulator

module icp_accumulator #(
  parameter int MAC_CELLS = 7
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   in_stb,
  input  logic [6:0][15:0]       in_a,
  input  logic [6:0][15:0]       in_b,
  input  logic [15:0]            in_w_geo,
  input  logic [15:0]            in_w_pho,
  input  logic                   in_geo_in,
  input  logic                   in_pho_in,
  input  logic                   in_reject,
  input  logic                   in_eof,
  input  logic [1:0]             frame_status,
  input  logic [6:0]             result_index,
  output logic [31:0]            result_data,
  output logic                   result_overflow,
  output logic                   eof_done
);

  localparam int ENTRY_COUNT = icp_pkg::ENTRIES / MAC_CELLS;
  localparam int PHASES = 56 / MAC_CELLS;
  localparam int PHASE_W = $clog2(PHASES);
  localparam int GROUPS = (MAC_CELLS + 3) / 4;
  localparam int PRODUCTS = 14;
  localparam int WEIGHERS = (PRODUCTS + PHASES - 1) / PHASES;

  // Give the row index i of upper-triangle entry e
  function automatic int entry_row(input int e);
    int i;
    i = 0;
    while (e >= 7 - i) begin
      e = e - (7 - i);
      i++;
    end
    return i;
  endfunction

  // Give the column index j of upper-triangle entry e
  function automatic int entry_column(input int e);
    int i;
    i = 0;
    while (e >= 7 - i) begin
      e = e - (7 - i);
      i++;
    end
    return i + e;
  endfunction

  // Tell whether a group's cells use row index i (as_row) or column index i
  function automatic bit group_uses(input int g, input int i, input bit as_row);
    for (int k = 0; k < MAC_CELLS; k++) begin
      if (k * GROUPS / MAC_CELLS == g) begin
        for (int j = 0; j < ENTRY_COUNT; j++) begin
          if ((as_row ? entry_row(k * ENTRY_COUNT + j) : entry_column(k * ENTRY_COUNT + j)) == i) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // Recode both weights into Booth digits, one select for each of +1, -1, +2 and -2. The top digit of the unsigned
  // weight is 0 or +1.
  logic [1:0][8:0] weight_plus_one;
  logic [1:0][7:0] weight_minus_one;
  logic [1:0][7:0] weight_plus_two;
  logic [1:0][7:0] weight_minus_two;

  for (genvar r = 0; r < 2; r++) begin : g_weight_recode
    logic [15:0] weight;
    assign weight = (r == 0) ? in_w_geo : in_w_pho;
    for (genvar k = 0; k < 8; k++) begin : g_digit
      logic bit_high;
      logic bit_mid;
      logic bit_low;
      assign bit_high = weight[2*k+1];
      assign bit_mid = weight[2*k];
      if (k == 0) begin : g_first
        assign bit_low = 1'b0;
      end else begin : g_next
        assign bit_low = weight[2*k-1];
      end
      assign weight_plus_one[r][k] = ~bit_high & (bit_mid ^ bit_low);
      assign weight_minus_one[r][k] = bit_high & (bit_mid ^ bit_low);
      assign weight_plus_two[r][k] = ~bit_high & bit_mid & bit_low;
      assign weight_minus_two[r][k] = bit_high & ~bit_mid & ~bit_low;
    end
    assign weight_plus_one[r][8] = weight[15];
  end

  // Register the row flags
  logic                 row_valid;
  logic                 row_clock;
  logic                 row_geo_in;
  logic                 row_pho_in;
  logic                 row_reject;
  logic                 clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      clear_row <= 1'b0;
    end else begin
      row_valid <= in_stb;
      clear_row <= clear;
    end
  end

  icp_clock_gate u_row_gate (.clk(clk), .en(in_stb), .scan_en(scan_en), .gclk(row_clock));

  always_ff @(posedge row_clock) begin
    row_geo_in <= in_geo_in;
    row_pho_in <= in_pho_in;
    row_reject <= in_reject;
  end

  // Count inliers and rejects
  logic        counter_clock;
  logic [31:0] inliers_geo;
  logic [31:0] inliers_pho;
  logic [31:0] rejects;

  icp_clock_gate u_counter_gate (.clk(clk), .en(row_valid | clear_row), .scan_en(scan_en), .gclk(counter_clock));

  always_ff @(posedge counter_clock) begin
    if (clear_row) begin
      inliers_geo <= '0;
      inliers_pho <= '0;
      rejects <= '0;
    end else begin
      inliers_geo <= inliers_geo + 32'(row_geo_in);
      inliers_pho <= inliers_pho + 32'(row_pho_in);
      rejects <= rejects + 32'(row_reject);
    end
  end

  // Step through the weighting of the 14 row entries, WEIGHERS of them in each of the PHASES cycles. The rows
  // are read straight from the narrowing's output register, which holds them for the slot's PHASES cycles.
  logic               weigh_now;
  logic [PHASE_W-1:0] weigh_step;
  logic [PHASE_W-1:0] weigh_step_next;

  assign weigh_step_next = in_stb ? '0 : weigh_step + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      weigh_now <= 1'b0;
      weigh_step <= '0;
    end else begin
      if (in_stb) begin
        weigh_now <= 1'b1;
      end else if (32'(weigh_step) == PHASES - 1) begin
        weigh_now <= 1'b0;
      end
      if (in_stb || weigh_now) begin
        weigh_step <= weigh_step_next;
      end
    end
  end

  // Follow the bits that can be 1 through the weighers' adders, so that their stage registers leave out the bits
  // that are always 0
  function automatic logic [31:0] row_reach(input int k);
    if (k == 0) begin
      return 32'h7_FFFF;
    end
    return (32'h3_FFFF << (2 * k)) | (32'd1 << (2 * k - 2));
  endfunction

  function automatic logic [1:0][31:0] add_reach(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x | y | z};
  endfunction

  function automatic logic [3:0][31:0] level_reach(input int level);
    logic [8:0][31:0] reach_0;
    logic [5:0][31:0] reach_1;
    logic [3:0][31:0] reach_2;
    logic [2:0][31:0] reach_3;
    for (int k = 0; k < 9; k++) begin
      reach_0[k] = row_reach(k);
    end
    for (int g = 0; g < 3; g++) begin
      {reach_1[2*g+1], reach_1[2*g]} = add_reach(reach_0[3*g], reach_0[3*g+1], reach_0[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {reach_2[2*g+1], reach_2[2*g]} = add_reach(reach_1[3*g], reach_1[3*g+1], reach_1[3*g+2]);
    end
    if (level == 2) begin
      return reach_2;
    end
    {reach_3[1], reach_3[0]} = add_reach(reach_2[0], reach_2[1], reach_2[2]);
    reach_3[2] = reach_2[3];
    return {64'd0, add_reach(reach_3[0], reach_3[1], reach_3[2])};
  endfunction

  function automatic int lowest_one(input logic [31:0] mask);
    for (int i = 0; i < 32; i++) begin
      if (mask[i]) begin
        return i;
      end
    end
    return 0;
  endfunction

  function automatic int highest_one(input logic [31:0] mask);
    for (int i = 31; i >= 0; i--) begin
      if (mask[i]) begin
        return i;
      end
    end
    return 0;
  endfunction

  localparam logic [3:0][31:0] REACH_2 = level_reach(2);
  localparam logic [3:0][31:0] REACH_4 = level_reach(4);
  localparam int CARRY_LOW = lowest_one(REACH_4[1]);

  // Delay the step with the weighers' two stages
  logic               weigh_valid_1;
  logic [PHASE_W-1:0] weigh_step_1;
  logic               weigh_valid_2;
  logic [PHASE_W-1:0] weigh_step_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      weigh_valid_1 <= 1'b0;
      weigh_valid_2 <= 1'b0;
    end else begin
      weigh_valid_1 <= weigh_now;
      weigh_valid_2 <= weigh_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    weigh_step_1 <= weigh_step;
    weigh_step_2 <= weigh_step_1;
  end

  // Weigh each entry: partial products and two levels of compression, two more levels, then the resolving add.
  // A weighted value lies within +-2^31 (65,535 x 32,768 < 2^31), so the weighers, the store and the copies keep
  // 32 bits and the cells take it sign-extended.
  logic [WEIGHERS-1:0][31:0] weighed;

  for (genvar m = 0; m < WEIGHERS; m++) begin : g_weigher
    logic [PHASES-1:0][15:0] choice_value;
    logic [PHASES-1:0]       choice_row;
    logic [15:0]             value;
    logic [8:0]              plus_one;
    logic [7:0]              minus_one;
    logic [7:0]              plus_two;
    logic [7:0]              minus_two;
    logic [7:0]              negate;
    logic                    value_clock;
    logic [8:0][31:0]        rows;
    logic [5:0][31:0]        level_1;
    logic [3:0][31:0]        level_2;
    logic                    rows_clock;
    logic [3:0][31:0]        rows_1;
    logic [31:0]             row_sum;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]             row_carry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                    sum_clock;
    logic [31:0]             sum_2;
    logic [31:CARRY_LOW]     carry_2;

    for (genvar c = 0; c < PHASES; c++) begin : g_step
      localparam int Q = c * WEIGHERS + m;
      if (Q < PRODUCTS) begin : g_used
        assign choice_value[c] = (Q < 7) ? in_a[Q % 7] : in_b[Q % 7];
        assign choice_row[c] = Q / 7 == 1;
      end else begin : g_idle
        assign choice_value[c] = '0;
        assign choice_row[c] = 1'b0;
      end
    end

    // Register the value and weight digits of the next step
    icp_clock_gate u_value_gate (.clk(clk), .en(in_stb | weigh_now), .scan_en(scan_en), .gclk(value_clock));

    always_ff @(posedge value_clock) begin
      value <= choice_value[weigh_step_next];
      plus_one <= weight_plus_one[choice_row[weigh_step_next]];
      minus_one <= weight_minus_one[choice_row[weigh_step_next]];
      plus_two <= weight_plus_two[choice_row[weigh_step_next]];
      minus_two <= weight_minus_two[choice_row[weigh_step_next]];
    end

    // Select the partial products of the weight's digits, negations carried in the next row. Each row's sign is
    // extended by a constant pattern instead of copies: s s ~s on the first row and 1 ~s on the others.
    for (genvar k = 0; k < 9; k++) begin : g_partial
      logic [16:0] single;
      logic [16:0] partial;
      logic        sign;
      assign single = {value[15], value};
      if (k < 8) begin : g_signed
        logic [16:0] double;
        assign double = {value, 1'b0};
        assign partial = ({17{plus_one[k]}} & single) | ({17{minus_one[k]}} & ~single) |
                         ({17{plus_two[k]}} & double) | ({17{minus_two[k]}} & ~double);
        assign negate[k] = minus_one[k] | minus_two[k];
      end else begin : g_positive
        assign partial = {17{plus_one[k]}} & single;
      end
      assign sign = partial[16];
      if (k == 0) begin : g_first_row
        assign rows[k] = 32'({~sign, sign, sign, partial[15:0]});
      end else begin : g_next_row
        assign rows[k] = (32'({1'b1, ~sign, partial[15:0]}) << (2 * k)) | (32'(negate[k-1]) << (2 * k - 2));
      end
    end

    // Reduce the nine rows to four in two levels of 3:2 adders
    for (genvar g = 0; g < 3; g++) begin : g_level_1
      icp_csa_tree #(.ROWS(3), .WIDTH(32)) u_adder (
        .rows(rows[3*g+2:3*g]),
        .sum(level_1[2*g]),
        .carry(level_1[2*g+1])
      );
    end

    for (genvar g = 0; g < 2; g++) begin : g_level_2
      icp_csa_tree #(.ROWS(3), .WIDTH(32)) u_adder (
        .rows(level_1[3*g+2:3*g]),
        .sum(level_2[2*g]),
        .carry(level_2[2*g+1])
      );
    end

    icp_clock_gate u_rows_gate (.clk(clk), .en(weigh_now), .scan_en(scan_en), .gclk(rows_clock));

    for (genvar r = 0; r < 4; r++) begin : g_row_1
      localparam int LOW = lowest_one(REACH_2[r]);
      localparam int HIGH = highest_one(REACH_2[r]);
      logic [HIGH:LOW] kept;

      always_ff @(posedge rows_clock) begin
        kept <= level_2[r][HIGH:LOW];
      end

      assign rows_1[r] = 32'(kept) << LOW;
    end

    // Reduce the four rows to two. The carry's low bits are always 0 and stay out of the register.
    icp_csa_tree #(.ROWS(4), .WIDTH(32)) u_tree (
      .rows(rows_1),
      .sum(row_sum),
      .carry(row_carry)
    );

    icp_clock_gate u_sum_gate (.clk(clk), .en(weigh_valid_1), .scan_en(scan_en), .gclk(sum_clock));

    always_ff @(posedge sum_clock) begin
      sum_2 <= row_sum;
      carry_2 <= row_carry[31:CARRY_LOW];
    end

    assign weighed[m] = sum_2 + (32'(carry_2) << CARRY_LOW);
  end

  // Store each weighted entry, resolved, in its own register
  logic [PRODUCTS-1:0][31:0] weight_store;

  for (genvar q = 0; q < PRODUCTS; q++) begin : g_store
    logic        store_clock;
    logic [31:0] stored;

    icp_clock_gate u_gate (.clk(clk), .en(weigh_valid_2 && 32'(weigh_step_2) == q / WEIGHERS), .scan_en(scan_en),
                           .gclk(store_clock));

    always_ff @(posedge store_clock) begin
      stored <= weighed[q % WEIGHERS];
    end

    assign weight_store[q] = stored;
  end

  // Hold the row values for the cells until the weighted entries are stored. With four phases or more the hold
  // takes them in the slot's last cycle. With fewer, the next slot would replace the hold before the fan-out, so
  // two registers in front of it keep them for two slots more.
  logic                  hold_clock;
  logic [1:0][6:0][15:0] hold_value;
  logic                  hold_eof;
  logic                  weights_ready;

  if (PHASES >= 4) begin : g_hold_direct
    logic hold_load;

    assign hold_load = (in_stb || weigh_now) && 32'(weigh_step_next) == PHASES - 1;

    icp_clock_gate u_hold_gate (.clk(clk), .en(hold_load), .scan_en(scan_en), .gclk(hold_clock));

    always_ff @(posedge hold_clock) begin
      hold_value <= {in_b, in_a};
      hold_eof <= in_eof;
    end
  end else begin : g_hold_row
    logic                  late_load;
    logic                  late_clock;
    logic                  hold_load;
    logic [1:0][6:0][15:0] row_value;
    logic                  row_eof;
    logic [1:0][6:0][15:0] late_value;
    logic                  late_eof;

    always_ff @(posedge row_clock) begin
      row_value <= {in_b, in_a};
      row_eof <= in_eof;
    end

    assign late_load = weigh_now && 32'(weigh_step) == PHASES - 1;

    icp_clock_gate u_late_gate (.clk(clk), .en(late_load), .scan_en(scan_en), .gclk(late_clock));

    always_ff @(posedge late_clock) begin
      late_value <= row_value;
      late_eof <= row_eof;
    end

    assign hold_load = weigh_valid_1 && 32'(weigh_step_1) == PHASES - 1;

    icp_clock_gate u_hold_gate (.clk(clk), .en(hold_load), .scan_en(scan_en), .gclk(hold_clock));

    always_ff @(posedge hold_clock) begin
      hold_value <= late_value;
      hold_eof <= late_eof;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weights_ready <= 1'b0;
    end else begin
      weights_ready <= weigh_valid_2 && 32'(weigh_step_2) == PHASES - 1;
    end
  end

  // Fan out to the groups, each copy holding only what its cells use
  logic [GROUPS-1:0]              group_active;
  logic [GROUPS-1:0][PHASE_W-1:0] group_phase;
  logic [GROUPS-1:0]              group_eof;
  logic [GROUPS-1:0]              group_clear;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clock;

    always_ff @(posedge clk) begin
      if (rst) begin
        group_active[g] <= 1'b0;
        group_phase[g] <= '0;
        group_eof[g] <= 1'b0;
        group_clear[g] <= 1'b0;
      end else begin
        group_clear[g] <= clear_row;
        if (weights_ready) begin
          group_active[g] <= 1'b1;
          group_phase[g] <= '0;
          group_eof[g] <= hold_eof;
        end else if (group_active[g]) begin
          group_phase[g] <= group_phase[g] + 1'b1;
          if (32'(group_phase[g]) == PHASES - 1) begin
            group_active[g] <= 1'b0;
            group_eof[g] <= 1'b0;
          end
        end
      end
    end

    icp_clock_gate u_gate (.clk(clk), .en(weights_ready), .scan_en(scan_en), .gclk(group_clock));

    for (genvar r = 0; r < 2; r++) begin : g_row
      for (genvar i = 0; i < 7; i++) begin : g_index
        if (group_uses(g, i, 1'b1)) begin : g_weighed
          logic [31:0] copy;
          always_ff @(posedge group_clock) begin
            copy <= weight_store[7 * r + i];
          end
        end
        if (group_uses(g, i, 1'b0)) begin : g_plain
          logic [15:0] copy;
          always_ff @(posedge group_clock) begin
            copy <= hold_value[r][i];
          end
        end
      end
    end
  end

  // Pick each cell's operands by phase and accumulate
  logic [MAC_CELLS-1:0][ENTRY_COUNT-1:0][63:0] cell_acc;
  logic [MAC_CELLS-1:0][ENTRY_COUNT-1:0]       cell_overflow;
  logic [MAC_CELLS-1:0]                        cell_mark;

  for (genvar k = 0; k < MAC_CELLS; k++) begin : g_cell
    localparam int G = k * GROUPS / MAC_CELLS;
    logic [PHASES-1:0][31:0] choice_x;
    logic [PHASES-1:0][15:0] choice_y;
    logic [31:0]             cell_x;
    logic                    last_phase;

    for (genvar p = 0; p < PHASES; p++) begin : g_phase
      localparam int E = k * ENTRY_COUNT + p / 2;
      localparam int I = entry_row(E);
      localparam int J = entry_column(E);
      assign choice_x[p] = g_group[G].g_row[p % 2].g_index[I].g_weighed.copy;
      assign choice_y[p] = g_group[G].g_row[p % 2].g_index[J].g_plain.copy;
    end

    assign cell_x = choice_x[group_phase[G]];
    assign last_phase = 32'(group_phase[G]) == PHASES - 1;

    icp_mac_cell #(.MAC_CELLS(MAC_CELLS)) u_cell (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .clear(group_clear[G]),
      .in_valid(group_active[G]),
      .in_phase(group_phase[G]),
      .in_mark(group_active[G] & group_eof[G] & last_phase),
      .in_x({cell_x[31], cell_x}),
      .in_y(choice_y[group_phase[G]]),
      .out_acc(cell_acc[k]),
      .out_overflow(cell_overflow[k]),
      .out_mark(cell_mark[k])
    );
  end

  // Report the end-of-frame marker leaving the cells
  always_ff @(posedge clk) begin
    if (rst) begin
      eof_done <= 1'b0;
    end else begin
      eof_done <= |cell_mark;
    end
  end

  // Select a result word for the ring
  logic [icp_pkg::ENTRIES-1:0][63:0] entries;
  logic [icp_pkg::ENTRIES-1:0]       overflow;

  assign entries = cell_acc;
  assign overflow = cell_overflow;
  assign result_overflow = |overflow;

  always_comb begin
    result_data = '0;
    if (result_index[6]) begin
      if (32'(result_index[5:1]) < icp_pkg::ENTRIES) begin
        result_data = result_index[0] ? entries[result_index[5:1]][63:32] : entries[result_index[5:1]][31:0];
      end
    end else begin
      case (result_index)
        7'h20: result_data = inliers_geo;
        7'h21: result_data = inliers_pho;
        7'h22: result_data = rejects;
        7'h23: result_data = {4'd0, overflow};
        7'h24: result_data = {30'd0, frame_status};
        default: result_data = '0;
      endcase
    end
  end

endmodule
