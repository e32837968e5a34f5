// Geometric and photometric rows

module icp_jacobian #(
  parameter int MAC_CELLS = 7
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  icp_pkg::icp_cfg_t   cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                in_stb,
  input  logic [2:0][24:0]    in_pp,
  input  logic [2:0][15:0]    in_np,
  input  logic [2:0][15:0]    in_nt,
  input  logic [19:0]         in_xn,
  input  logic [19:0]         in_yn,
  input  logic [23:0]         in_yr,
  input  logic [4:0]          in_e,
  input  logic [25:0]         in_dz,
  input  logic [12:0]         in_di,
  input  logic [15:0]         in_gx,
  input  logic [15:0]         in_gy,
  input  logic                in_geo_in,
  input  logic                in_pho_in,
  input  logic                in_pvalid,
  input  logic                in_reject,
  input  logic                in_eor,
  input  logic                in_eof,
  output logic                out_stb,
  output logic [6:0][15:0]    out_a,
  output logic [6:0][15:0]    out_b,
  output logic [15:0]         out_w_geo,
  output logic [15:0]         out_w_pho,
  output logic                out_geo_in,
  output logic                out_pho_in,
  output logic                out_reject,
  output logic                out_eor,
  output logic                out_eof,
  output logic                out_pvalid
);

  localparam int P = 56 / MAC_CELLS;

  // Multiplier pools by dependency level: the early pool forms the gradient scale, the projection products and
  // the distance terms, the late pools the photometric sums and the cross products. The cross products keep a
  // pool of their own, because their operands are much narrower.
  localparam int EARLY_OPS = 7;
  localparam int EARLY_UNITS = (EARLY_OPS + P - 1) / P;
  localparam int EARLY_PHASES = (EARLY_OPS + EARLY_UNITS - 1) / EARLY_UNITS;
  localparam int LATE_OPS = 7;
  localparam int LATE_UNITS = (LATE_OPS + P - 1) / P;
  localparam int CROSS_OPS = 3;
  localparam int CROSS_UNITS = (CROSS_OPS + P - 1) / P;
  localparam int CROSS_PHASES = (CROSS_OPS + CROSS_UNITS - 1) / CROSS_UNITS;

  localparam int EARLY_LATENCY = 3;
  localparam int LATE_LATENCY = 3;
  localparam int H5_LATENCY = 3;
  localparam int SELECT_DEPTH = 3;

  // Where the pools have a spare phase, t5 takes phase 0 alone and the cross products start a phase late, so
  // every narrowed entry that leaves the unit is still held when the output register loads, and the entries
  // need no collection stage. h5 settles H5_LATENCY + 2 cycles after the first narrowed entry.
  localparam int H5_SETTLE = H5_LATENCY + 2;
  localparam int SPREAD_PHASES = (LATE_OPS + 2 * LATE_UNITS - 2) / LATE_UNITS;
  localparam int SPREAD_END = (SPREAD_PHASES > CROSS_PHASES + 1) ? SPREAD_PHASES : CROSS_PHASES + 1;
  localparam bit SPREAD = (SPREAD_END > H5_SETTLE ? SPREAD_END : H5_SETTLE) <= P;
  localparam int LATE_PHASES = SPREAD ? SPREAD_PHASES : (LATE_OPS + LATE_UNITS - 1) / LATE_UNITS;
  localparam int CROSS_START = SPREAD ? 1 : 0;
  localparam int COLLECT_PHASES = (LATE_PHASES > CROSS_START + CROSS_PHASES) ? LATE_PHASES
                                                                           : CROSS_START + CROSS_PHASES;
  // Count two gate levels ahead of the late unit's Booth step for the buffering of its operand bits and of each
  // Booth select over 33 partial-product bits, which placed the first register one adder level too late
  localparam int LATE_FANOUT_DEPTH = 2;

  // Early operation numbers; the distance terms need the summed normal, so they come after phase 0
  localparam int OP_GX = 0;
  localparam int OP_GY = 1;
  localparam int OP_XY = 2;
  localparam int OP_XX = 3;
  localparam int OP_DX = 4;
  localparam int OP_DY = 5;
  localparam int OP_YY = 6;

  // Late operation numbers; t5 goes first so that h5 can start early
  localparam int OP_T5 = 0;
  localparam int OP_H0 = 1;
  localparam int OP_H1 = 2;
  localparam int OP_H2 = 3;
  localparam int OP_H3 = 4;
  localparam int OP_H4 = 5;
  localparam int OP_G6 = 6;

  // Late operation in a unit and phase (slot = phase * LATE_UNITS + unit), or -1 for none
  function automatic int late_op(input int slot);
    if (!SPREAD) begin
      return (slot < LATE_OPS) ? slot : -1;
    end
    if (slot == 0) begin
      return OP_T5;
    end
    if (slot >= LATE_UNITS && slot - LATE_UNITS + 1 < LATE_OPS) begin
      return slot - LATE_UNITS + 1;
    end
    return -1;
  endfunction

  function automatic int late_slot(input int op);
    return (SPREAD && op != OP_T5) ? op + LATE_UNITS - 1 : op;
  endfunction

  // Schedule, in cycles after in_stb. The inputs hold until the next strobe, so the early pool reads them
  // directly, and the slot is carried from the last cycle of its hold.
  localparam int SUM_CYCLE = 0;
  localparam int HOLD_CYCLE = P - 1;
  localparam int EARLY_RESULT_CYCLE = EARLY_LATENCY;
  localparam int BANK_CYCLE = EARLY_RESULT_CYCLE + EARLY_PHASES;
  localparam int LATE_OPERAND_CYCLE = BANK_CYCLE + 1;
  localparam int CROSS_OPERAND_CYCLE = LATE_OPERAND_CYCLE + CROSS_START;
  localparam int PRODUCT_CYCLE = LATE_OPERAND_CYCLE + 1 + LATE_LATENCY;
  localparam int NARROW_CYCLE = PRODUCT_CYCLE + 2;
  localparam int H5_CYCLE = PRODUCT_CYCLE + 2 + OP_T5 / LATE_UNITS;
  localparam int H5_PRODUCT_CYCLE = H5_CYCLE + H5_LATENCY;
  localparam int H5_NARROW_CYCLE = H5_PRODUCT_CYCLE + 2;
  localparam int COLLECT_CYCLE = NARROW_CYCLE + COLLECT_PHASES;
  localparam int OUTPUT_CYCLE = ((COLLECT_CYCLE > H5_NARROW_CYCLE) ? COLLECT_CYCLE : H5_NARROW_CYCLE) + 1;
  localparam int SIMPLE_CYCLE = OUTPUT_CYCLE - 2;
  localparam int LAST = OUTPUT_CYCLE + 1;

  // Slot timeline
  logic [LAST:0] timeline;

  assign timeline[0] = in_stb;

  always_ff @(posedge clk) begin
    if (rst) begin
      timeline[LAST:1] <= '0;
    end else begin
      timeline[LAST:1] <= timeline[LAST-1:0];
    end
  end

  // Narrowing, first step: shift by the floor and the ring-set shift, and find the rounding bits. The quotient
  // asr(value, total) fits 16 bits exactly when every bit of value from total + 15 up equals the sign, so only its
  // low 16 bits are kept, with an overflow flag.
  function automatic logic [19:0] narrow_split(input logic [63:0] value, input logic [6:0] total,
                                               input logic [5:0] floor_bits, input logic rounds);
    logic [16:0] shifted;
    logic over;
    logic sticky;
    shifted = 17'(signed'({value, 1'b0}) >>> total);
    over = 1'b0;
    sticky = 1'b0;
    for (int index = 0; index < 64; index++) begin
      if (8'(index) >= {1'b0, total} + 8'd15 && value[index] != value[63]) begin
        over = 1'b1;
      end
      if (7'(index) >= {1'b0, floor_bits} && 7'(index) + 7'd2 <= total && value[index]) begin
        sticky = 1'b1;
      end
    end
    return {over, value[63], shifted[0] && rounds, sticky, shifted[16:1]};
  endfunction

  // Narrowing, second step: round half to even and saturate to 16 bits
  function automatic logic [15:0] narrow_finish(input logic [19:0] split);
    logic over;
    logic sign;
    logic guard;
    logic sticky;
    logic [15:0] quotient;
    logic round_up;
    {over, sign, guard, sticky, quotient} = split;
    round_up = guard && (sticky || quotient[0]);
    if (over) begin
      return sign ? 16'h8000 : 16'h7fff;
    end
    if (!sign && quotient == 16'h7fff && round_up) begin
      return 16'h7fff;
    end
    return quotient + 16'(round_up);
  endfunction

  // Summed normal n = n' + n_t
  logic sum_clk;
  logic [2:0][16:0] normal;

  icp_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (timeline[SUM_CYCLE]),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      normal[axis] <= 17'(signed'(in_np[axis])) + 17'(signed'(in_nt[axis]));
    end
  end

  // Early operations: Gx, Gy, xn yn, xn xn + 2^32, xn nx + nz 2^16, yn ny, yn yn + 2^32
  logic [EARLY_OPS-1:0][19:0] early_a;
  logic [EARLY_OPS-1:0][19:0] early_b;
  logic [EARLY_OPS-1:0][39:0] early_addend;

  always_comb begin
    early_a = '0;
    early_b = '0;
    early_addend = '0;
    early_a[OP_GX] = 20'(signed'(in_gx));
    early_b[OP_GX] = {4'd0, cfg.fx};
    early_a[OP_GY] = 20'(signed'(in_gy));
    early_b[OP_GY] = {4'd0, cfg.fy};
    early_a[OP_XY] = in_xn;
    early_b[OP_XY] = in_yn;
    early_a[OP_XX] = in_xn;
    early_b[OP_XX] = in_xn;
    early_addend[OP_XX] = 40'd1 << 32;
    early_a[OP_DX] = in_xn;
    early_b[OP_DX] = 20'(signed'(normal[0]));
    early_addend[OP_DX] = {{7{normal[2][16]}}, normal[2], 16'd0};
    early_a[OP_DY] = in_yn;
    early_b[OP_DY] = 20'(signed'(normal[1]));
    early_a[OP_YY] = in_yn;
    early_b[OP_YY] = in_yn;
    early_addend[OP_YY] = 40'd1 << 32;
  end

  for (genvar unit = 0; unit < EARLY_UNITS; unit++) begin : early_unit
    logic operand_en;
    logic [19:0] select_a;
    logic [19:0] select_b;
    logic [39:0] select_addend;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [39:0] unit_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    // Copy each later phase's select for every operand field, so that no select drives the whole pool
    logic [2:0] hot [EARLY_PHASES];

    assign hot[0] = {3{timeline[0]}};

    for (genvar phase = 1; phase < EARLY_PHASES; phase++) begin : select_copy
      always_ff @(posedge clk) begin
        if (rst) begin
          hot[phase] <= '0;
        end else begin
          hot[phase] <= {3{timeline[phase - 1]}};
        end
      end
    end

    // Pick this phase's operands
    always_comb begin
      operand_en = 1'b0;
      select_a = '0;
      select_b = '0;
      select_addend = '0;
      for (int phase = 0; phase < EARLY_PHASES; phase++) begin
        if (phase * EARLY_UNITS + unit < EARLY_OPS) begin
          operand_en = operand_en | timeline[phase];
          select_a = select_a | ({20{hot[phase][0]}} & early_a[phase * EARLY_UNITS + unit]);
          select_b = select_b | ({20{hot[phase][1]}} & early_b[phase * EARLY_UNITS + unit]);
          select_addend = select_addend | ({40{hot[phase][2]}} & early_addend[phase * EARLY_UNITS + unit]);
        end
      end
    end

    icp_mul_sum #(
      .TERMS    (1),
      .A_W      (20),
      .B_W      (20),
      .OUT_W    (40),
      .LATENCY  (EARLY_LATENCY),
      .IN_DEPTH (SELECT_DEPTH)
    ) u_product (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (operand_en),
      .in_a      (select_a),
      .in_b      (select_b),
      .in_negate (1'b0),
      .in_addend (select_addend),
      .out_sum   (unit_sum)
    );
  end

  // Keep the bits of each early result that the late operations read
  localparam int EARLY_KEEP_LOW [EARLY_OPS] = '{0, 0, 16, 16, 0, 0, 16};
  localparam int EARLY_KEEP_W [EARLY_OPS] = '{32, 32, 24, 24, 38, 38, 24};

  logic [EARLY_OPS-1:0][37:0] early_result;

  for (genvar op = 0; op < EARLY_OPS; op++) begin : early_results
    logic result_clk;
    logic [EARLY_KEEP_W[op]-1:0] stored;

    icp_clock_gate u_result_gate (
      .clk     (clk),
      .en      (timeline[EARLY_RESULT_CYCLE + op / EARLY_UNITS]),
      .scan_en (scan_en),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      stored <= early_unit[op % EARLY_UNITS].unit_sum[EARLY_KEEP_LOW[op] +: EARLY_KEEP_W[op]];
    end

    assign early_result[op] = 38'(stored);
  end

  // Carry the slot to the late operations
  logic [2:0][24:0] bank_point;
  logic [2:0][16:0] bank_normal;
  logic [19:0] bank_x;
  logic [19:0] bank_y;
  logic [23:0] bank_reciprocal;
  logic [4:0] bank_exponent;
  logic [25:0] bank_depth;

  logic [12:0] bank_intensity;

  icp_slot_delay #(
    .WIDTH (75 + 51 + 20 + 20 + 24 + 5 + 26 + 13),
    .P     (P),
    .FROM  (HOLD_CYCLE),
    .TO    (LATE_OPERAND_CYCLE),
    .HOLD  (1'b1),
    .LAST  (LAST)
  ) u_bank_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  ({in_pp, normal, in_xn, in_yn, in_yr, in_e, in_dz, in_di}),
    .out_data ({bank_point, bank_normal, bank_x, bank_y, bank_reciprocal, bank_exponent, bank_depth,
                bank_intensity})
  );

  // Bank the early results with the distance md = asr(xn nx + yn ny + nz 2^16, 16)
  logic bank_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [37:0] distance_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [21:0] bank_distance;
  logic [31:0] big_gx;
  logic [31:0] big_gy;
  logic [23:0] cross_term;
  logic [24:0] x_square;
  logic [24:0] y_square;

  assign distance_sum = early_result[OP_DX] + early_result[OP_DY];

  icp_clock_gate u_bank_gate (
    .clk     (clk),
    .en      (timeline[BANK_CYCLE]),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_distance <= distance_sum[37:16];
    big_gx <= early_result[OP_GX][31:0];
    big_gy <= early_result[OP_GY][31:0];
    cross_term <= early_result[OP_XY][23:0];
    x_square <= {1'b0, early_result[OP_XX][23:0]};
    y_square <= {1'b0, early_result[OP_YY][23:0]};
  end

  // Late operations. A negated product negates its Booth digits, and -asr(x, s) is formed as
  // asr(-x + 2^s - 1, s), so no separate negation or rounding adder is needed.
  logic [LATE_OPS-1:0][1:0][31:0] late_a;
  logic [LATE_OPS-1:0][1:0][24:0] late_b;
  logic [LATE_OPS-1:0][1:0] late_negate;
  logic [LATE_OPS-1:0][15:0] late_addend;

  always_comb begin
    late_a = '0;
    late_b = '0;
    late_negate = '0;
    late_addend = '0;
    late_a[OP_T5] = {big_gy, big_gx};
    late_b[OP_T5] = {25'(signed'(bank_y)), 25'(signed'(bank_x))};
    late_a[OP_H0] = {big_gy, big_gx};
    late_b[OP_H0] = {y_square, 25'(signed'(cross_term))};
    late_negate[OP_H0] = 2'b11;
    late_addend[OP_H0] = 16'd65535;
    late_a[OP_H1] = {big_gy, big_gx};
    late_b[OP_H1] = {25'(signed'(cross_term)), x_square};
    late_a[OP_H2] = {big_gx, big_gy};
    late_b[OP_H2] = {25'(signed'(bank_y)), 25'(signed'(bank_x))};
    late_negate[OP_H2] = 2'b10;
    late_a[OP_H3] = {32'd0, big_gx};
    late_b[OP_H3] = {25'd0, {1'b0, bank_reciprocal}};
    late_a[OP_H4] = {32'd0, big_gy};
    late_b[OP_H4] = {25'd0, {1'b0, bank_reciprocal}};
    late_a[OP_G6] = {32'd0, 32'(signed'(bank_depth))};
    late_b[OP_G6] = {25'd0, 25'(signed'(bank_distance))};
  end

  // Exponent at the product stage
  logic [4:0] product_exponent;

  icp_slot_delay #(
    .WIDTH (5),
    .P     (P),
    .FROM  (LATE_OPERAND_CYCLE),
    .TO    (PRODUCT_CYCLE),
    .HOLD  (1'b1),
    .LAST  (LAST)
  ) u_exponent_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  (bank_exponent),
    .out_data (product_exponent)
  );

  // Floor and narrowing shift of each late operation
  function automatic logic [5:0] late_floor(input int op, input logic [4:0] e);
    case (op)
      OP_H3, OP_H4: return 6'd11 + 6'(e);
      OP_G6: return 6'd0;
      default: return 6'd16;
    endcase
  endfunction

  function automatic logic [4:0] late_shift(input int op);
    return (op == OP_G6) ? cfg.shift_geo : cfg.shift_pho;
  endfunction

  logic [LATE_OPS-1:0][15:0] late_narrow;
  logic [36:0] t5_value;

  for (genvar unit = 0; unit < LATE_UNITS; unit++) begin : late_unit
    logic operand_en;
    logic operand_clk;
    logic operand_valid;
    logic [1:0][31:0] select_a;
    logic [1:0][24:0] select_b;
    logic [1:0] select_negate;
    logic [15:0] select_addend;
    logic [1:0][31:0] unit_a;
    logic [1:0][24:0] unit_b;
    logic [1:0] unit_negate;
    logic [15:0] unit_addend;
    logic [57:0] unit_sum;
    logic product_en;
    logic product_clk;
    logic [57:0] product;
    logic [6:0] product_total;
    logic [5:0] product_floor;
    logic product_rounds;
    logic [5:0] select_floor;
    logic [4:0] select_shift;
    logic round_en;
    logic round_clk;
    logic [19:0] split;

    // Pick this phase's operands
    always_comb begin
      operand_en = 1'b0;
      select_a = '0;
      select_b = '0;
      select_negate = '0;
      select_addend = '0;
      for (int phase = 0; phase < LATE_PHASES; phase++) begin
        int op;
        op = late_op(phase * LATE_UNITS + unit);
        if (op >= 0) begin
          operand_en = operand_en | timeline[LATE_OPERAND_CYCLE + phase];
          select_a = select_a | ({64{timeline[LATE_OPERAND_CYCLE + phase]}} & late_a[op]);
          select_b = select_b | ({50{timeline[LATE_OPERAND_CYCLE + phase]}} & late_b[op]);
          select_negate = select_negate | ({2{timeline[LATE_OPERAND_CYCLE + phase]}} & late_negate[op]);
          select_addend = select_addend | ({16{timeline[LATE_OPERAND_CYCLE + phase]}} & late_addend[op]);
        end
      end
    end

    // Register the operands, since the wide select would not fit in the first multiplier stage
    icp_clock_gate u_operand_gate (
      .clk     (clk),
      .en      (operand_en),
      .scan_en (scan_en),
      .gclk    (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      unit_a <= select_a;
      unit_b <= select_b;
      unit_negate <= select_negate;
      unit_addend <= select_addend;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        operand_valid <= 1'b0;
      end else begin
        operand_valid <= operand_en;
      end
    end

    icp_mul_sum #(
      .TERMS    (2),
      .A_W      (32),
      .B_W      (25),
      .OUT_W    (58),
      .LATENCY  (LATE_LATENCY),
      .IN_DEPTH (LATE_FANOUT_DEPTH)
    ) u_product (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (operand_valid),
      .in_a      (unit_a),
      .in_b      (unit_b),
      .in_negate (unit_negate),
      .in_addend (58'(unit_addend)),
      .out_sum   (unit_sum)
    );

    // Pick this phase's floor and shift
    always_comb begin
      product_en = 1'b0;
      select_floor = '0;
      select_shift = '0;
      for (int phase = 0; phase < LATE_PHASES; phase++) begin
        int op;
        op = late_op(phase * LATE_UNITS + unit);
        if (op >= 0) begin
          product_en = product_en | timeline[PRODUCT_CYCLE + phase];
          select_floor = select_floor | ({6{timeline[PRODUCT_CYCLE + phase]}} & late_floor(op, product_exponent));
          select_shift = select_shift | ({5{timeline[PRODUCT_CYCLE + phase]}} & late_shift(op));
        end
      end
    end

    icp_clock_gate u_product_gate (
      .clk     (clk),
      .en      (product_en),
      .scan_en (scan_en),
      .gclk    (product_clk)
    );

    always_ff @(posedge product_clk) begin
      product <= unit_sum;
      product_total <= {1'b0, select_floor} + {2'b00, select_shift};
      product_floor <= select_floor;
      product_rounds <= select_shift != '0;
    end

    // Shift and find the rounding bits
    always_ff @(posedge clk) begin
      if (rst) begin
        round_en <= 1'b0;
      end else begin
        round_en <= product_en;
      end
    end

    icp_clock_gate u_round_gate (
      .clk     (clk),
      .en      (round_en),
      .scan_en (scan_en),
      .gclk    (round_clk)
    );

    always_ff @(posedge round_clk) begin
      split <= narrow_split(64'(signed'(product)), product_total, product_floor, product_rounds);
    end
  end

  // The t5 sum for h5, taken from its product register
  logic t5_clk;

  icp_clock_gate u_t5_gate (
    .clk     (clk),
    .en      (timeline[PRODUCT_CYCLE + 1 + OP_T5 / LATE_UNITS]),
    .scan_en (scan_en),
    .gclk    (t5_clk)
  );

  always_ff @(posedge t5_clk) begin
    t5_value <= late_unit[OP_T5 % LATE_UNITS].product[52:16];
  end

  for (genvar op = 0; op < LATE_OPS; op++) begin : late_results
    logic result_clk;
    logic [15:0] stored;

    icp_clock_gate u_result_gate (
      .clk     (clk),
      .en      (timeline[NARROW_CYCLE + late_slot(op) / LATE_UNITS]),
      .scan_en (scan_en),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      stored <= narrow_finish(late_unit[late_slot(op) % LATE_UNITS].split);
    end

    assign late_narrow[op] = stored;
  end

  // Cross products g0, g1, g2, two products each with the second negated, timed like the late operations
  logic [CROSS_OPS-1:0][1:0][24:0] cross_a;
  logic [CROSS_OPS-1:0][1:0][16:0] cross_b;
  logic [CROSS_OPS-1:0][15:0] cross_narrow;

  assign cross_a[0] = {bank_point[2], bank_point[1]};
  assign cross_b[0] = {bank_normal[1], bank_normal[2]};
  assign cross_a[1] = {bank_point[0], bank_point[2]};
  assign cross_b[1] = {bank_normal[2], bank_normal[0]};
  assign cross_a[2] = {bank_point[1], bank_point[0]};
  assign cross_b[2] = {bank_normal[0], bank_normal[1]};

  for (genvar unit = 0; unit < CROSS_UNITS; unit++) begin : cross_unit
    logic operand_en;
    logic operand_clk;
    logic operand_valid;
    logic product_en;
    logic [1:0][24:0] select_a;
    logic [1:0][16:0] select_b;
    logic [1:0][24:0] unit_a;
    logic [1:0][16:0] unit_b;
    logic [43:0] unit_sum;
    logic product_clk;
    logic [43:0] product;
    logic round_en;
    logic round_clk;
    logic [19:0] split;

    // Pick this phase's operands
    always_comb begin
      operand_en = 1'b0;
      product_en = 1'b0;
      select_a = '0;
      select_b = '0;
      for (int phase = 0; phase < CROSS_PHASES; phase++) begin
        if (phase * CROSS_UNITS + unit < CROSS_OPS) begin
          operand_en = operand_en | timeline[CROSS_OPERAND_CYCLE + phase];
          product_en = product_en | timeline[CROSS_OPERAND_CYCLE + PRODUCT_CYCLE - LATE_OPERAND_CYCLE + phase];
          select_a = select_a | ({50{timeline[CROSS_OPERAND_CYCLE + phase]}} & cross_a[phase * CROSS_UNITS + unit]);
          select_b = select_b | ({34{timeline[CROSS_OPERAND_CYCLE + phase]}} & cross_b[phase * CROSS_UNITS + unit]);
        end
      end
    end

    icp_clock_gate u_operand_gate (
      .clk     (clk),
      .en      (operand_en),
      .scan_en (scan_en),
      .gclk    (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      unit_a <= select_a;
      unit_b <= select_b;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        operand_valid <= 1'b0;
      end else begin
        operand_valid <= operand_en;
      end
    end

    icp_mul_sum #(
      .TERMS    (2),
      .A_W      (25),
      .B_W      (17),
      .OUT_W    (44),
      .LATENCY  (LATE_LATENCY)
    ) u_product (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (operand_valid),
      .in_a      (unit_a),
      .in_b      (unit_b),
      .in_negate (2'b10),
      .in_addend ('0),
      .out_sum   (unit_sum)
    );

    icp_clock_gate u_product_gate (
      .clk     (clk),
      .en      (product_en),
      .scan_en (scan_en),
      .gclk    (product_clk)
    );

    always_ff @(posedge product_clk) begin
      product <= unit_sum;
    end

    // Shift and find the rounding bits
    always_ff @(posedge clk) begin
      if (rst) begin
        round_en <= 1'b0;
      end else begin
        round_en <= product_en;
      end
    end

    icp_clock_gate u_round_gate (
      .clk     (clk),
      .en      (round_en),
      .scan_en (scan_en),
      .gclk    (round_clk)
    );

    always_ff @(posedge round_clk) begin
      split <= narrow_split(64'(signed'(product)), {2'b00, cfg.shift_geo}, 6'd0, 1'b1);
    end
  end

  for (genvar op = 0; op < CROSS_OPS; op++) begin : cross_results
    logic result_clk;
    logic [15:0] stored;

    icp_clock_gate u_result_gate (
      .clk     (clk),
      .en      (timeline[NARROW_CYCLE + CROSS_START + op / CROSS_UNITS]),
      .scan_en (scan_en),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      stored <= narrow_finish(cross_unit[op % CROSS_UNITS].split);
    end

    assign cross_narrow[op] = stored;
  end

  // h5 = -asr(t5 Yr, 11 + e)
  logic [23:0] h5_reciprocal;
  logic [4:0] h5_exponent;
  logic [4:0] h5_late_exponent;
  logic [61:0] h5_sum;
  logic h5_product_clk;
  logic [61:0] h5_product;
  logic [6:0] h5_total;
  logic [5:0] h5_floor;
  logic h5_rounds;
  logic h5_round_clk;
  logic [19:0] h5_split;
  logic h5_result_clk;
  logic [15:0] h5_narrow;
  logic [61:0] h5_floor_mask;

  icp_slot_delay #(
    .WIDTH (29),
    .P     (P),
    .FROM  (LATE_OPERAND_CYCLE),
    .TO    (H5_CYCLE),
    .HOLD  (1'b0),
    .LAST  (LAST)
  ) u_h5_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  ({bank_reciprocal, bank_exponent}),
    .out_data ({h5_reciprocal, h5_exponent})
  );

  icp_slot_delay #(
    .WIDTH (5),
    .P     (P),
    .FROM  (LATE_OPERAND_CYCLE),
    .TO    (H5_PRODUCT_CYCLE),
    .HOLD  (1'b0),
    .LAST  (LAST)
  ) u_h5_exponent_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  (bank_exponent),
    .out_data (h5_late_exponent)
  );

  assign h5_floor_mask = (62'd1 << (6'd11 + 6'(h5_exponent))) - 62'd1;

  icp_mul_sum #(
    .TERMS  (1),
    .A_W    (37),
    .B_W    (25),
    .OUT_W  (62),
    .LATENCY (H5_LATENCY)
  ) u_h5 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (timeline[H5_CYCLE]),
    .in_a      (t5_value),
    .in_b      ({1'b0, h5_reciprocal}),
    .in_negate (1'b1),
    .in_addend (h5_floor_mask),
    .out_sum   (h5_sum)
  );

  icp_clock_gate u_h5_product_gate (
    .clk     (clk),
    .en      (timeline[H5_PRODUCT_CYCLE]),
    .scan_en (scan_en),
    .gclk    (h5_product_clk)
  );

  always_ff @(posedge h5_product_clk) begin
    h5_product <= h5_sum;
    h5_total <= 7'd11 + 7'(h5_late_exponent) + 7'(cfg.shift_pho);
    h5_floor <= 6'd11 + 6'(h5_late_exponent);
    h5_rounds <= cfg.shift_pho != '0;
  end

  icp_clock_gate u_h5_round_gate (
    .clk     (clk),
    .en      (timeline[H5_PRODUCT_CYCLE + 1]),
    .scan_en (scan_en),
    .gclk    (h5_round_clk)
  );

  always_ff @(posedge h5_round_clk) begin
    h5_split <= narrow_split(64'(signed'(h5_product)), h5_total, h5_floor, h5_rounds);
  end

  icp_clock_gate u_h5_result_gate (
    .clk     (clk),
    .en      (timeline[H5_NARROW_CYCLE]),
    .scan_en (scan_en),
    .gclk    (h5_result_clk)
  );

  always_ff @(posedge h5_result_clk) begin
    h5_narrow <= narrow_finish(h5_split);
  end

  // Translation entries g3 to g5 and the intensity residual h6, shifted by constants
  logic [2:0][16:0] simple_normal;
  logic [12:0] simple_intensity;
  logic simple_clk;
  logic [3:0][19:0] simple_split;
  logic simple_result_clk;
  logic [3:0][15:0] simple_narrow;

  icp_slot_delay #(
    .WIDTH (51 + 13),
    .P     (P),
    .FROM  (LATE_OPERAND_CYCLE + P - 1),
    .TO    (SIMPLE_CYCLE),
    .HOLD  (1'b0),
    .LAST  (LAST)
  ) u_simple_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  ({bank_normal, bank_intensity}),
    .out_data ({simple_normal, simple_intensity})
  );

  icp_clock_gate u_simple_gate (
    .clk     (clk),
    .en      (timeline[SIMPLE_CYCLE]),
    .scan_en (scan_en),
    .gclk    (simple_clk)
  );

  always_ff @(posedge simple_clk) begin
    for (int index = 0; index < 4; index++) begin
      logic [63:0] value;
      logic [4:0] shift;
      if (index < 3) begin
        value = {{34{simple_normal[index][16]}}, simple_normal[index], 13'd0};
        shift = cfg.shift_geo;
      end else begin
        value = {{43{simple_intensity[12]}}, simple_intensity, 8'd0};
        shift = cfg.shift_pho;
      end
      simple_split[index] <= narrow_split(value, {2'b00, shift}, 6'd0, 1'b1);
    end
  end

  icp_clock_gate u_simple_result_gate (
    .clk     (clk),
    .en      (timeline[SIMPLE_CYCLE + 1]),
    .scan_en (scan_en),
    .gclk    (simple_result_clk)
  );

  always_ff @(posedge simple_result_clk) begin
    for (int index = 0; index < 4; index++) begin
      simple_narrow[index] <= narrow_finish(simple_split[index]);
    end
  end

  // Collect the narrowed entries and carry the flags
  logic [CROSS_OPS+LATE_OPS-1:0][15:0] collected;
  logic [5:0] late_flags;

  if (SPREAD) begin : direct
    assign collected = {cross_narrow, late_narrow};
  end else begin : collect
    icp_slot_delay #(
      .WIDTH (160),
      .P     (P),
      .FROM  (COLLECT_CYCLE),
      .TO    (OUTPUT_CYCLE),
      .HOLD  (1'b0),
      .LAST  (LAST)
    ) u_narrow_delay (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .timeline (timeline),
      .in_data  ({cross_narrow, late_narrow}),
      .out_data (collected)
    );
  end

  icp_slot_delay #(
    .WIDTH (6),
    .P     (P),
    .FROM  (0),
    .TO    (OUTPUT_CYCLE),
    .HOLD  (1'b0),
    .LAST  (LAST),
    .RESET (1'b1)
  ) u_flag_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  ({in_geo_in, in_pho_in, in_pvalid, in_reject, in_eor, in_eof}),
    .out_data (late_flags)
  );

  // Output rows, zero where the weight is zero
  logic output_clk;
  logic geo_in;
  logic pho_in;
  logic [6:0][15:0] row_a;
  logic [6:0][15:0] row_b;

  assign geo_in = late_flags[5];
  assign pho_in = late_flags[4];
  assign row_a = {collected[OP_G6], simple_narrow[2:0], collected[LATE_OPS +: CROSS_OPS]};
  assign row_b = {simple_narrow[3], h5_narrow, collected[OP_H4], collected[OP_H3], collected[OP_H2],
                  collected[OP_H1], collected[OP_H0]};

  icp_clock_gate u_output_gate (
    .clk     (clk),
    .en      (timeline[OUTPUT_CYCLE]),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_a <= geo_in ? row_a : '0;
    out_b <= pho_in ? row_b : '0;
    out_w_geo <= geo_in ? cfg.weight_geo : 16'd0;
    out_w_pho <= pho_in ? cfg.weight_pho : 16'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      {out_geo_in, out_pho_in, out_pvalid, out_reject, out_eor, out_eof} <= '0;
    end else if (timeline[OUTPUT_CYCLE]) begin
      {out_geo_in, out_pho_in, out_pvalid, out_reject, out_eor, out_eof} <= late_flags;
    end
  end

  assign out_stb = timeline[OUTPUT_CYCLE + 1];

endmodule
