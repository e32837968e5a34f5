// Reciprocal of depth, projection and band test

module icp_project #(
  parameter int MAC_CELLS = 7
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  icp_pkg::icp_cfg_t         cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      in_stb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  icp_pkg::icp_slot_t        in_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0][24:0]          in_pp,
  input  logic [2:0][15:0]          in_np,
  input  logic                      rows_ended,
  input  logic [9:0]                rows_complete,
  output logic                      rd_stb,
  output logic                      rd_accept,
  output logic [8:0]                rd_u0,
  output logic [8:0]                rd_v0,
  output logic                      rd_eor,
  output logic                      rd_eof,
  output logic [icp_pkg::CTX_W-1:0] rd_ctx
);

  localparam int P = 56 / MAC_CELLS;

  // Schedule, in cycles after in_stb; each multiplier takes LATENCY cycles from operand to sum. The transform
  // holds its outputs until the next strobe, so the slot is read where it is and carried from cycle P - 1.
  localparam int LATENCY = 3;
  localparam int RANGE_CYCLE = 0;
  localparam int SHIFT_CYCLE = 1;
  localparam int SEED_CYCLE = 2;
  localparam int NEWTON_CYCLE = 3;
  localparam int HOLD_CYCLE = P - 1;
  localparam int STEP = LATENCY + 1;
  localparam int RECIPROCAL_CYCLE = NEWTON_CYCLE + 4 * STEP - 1;
  localparam int SCALE_CYCLE = RECIPROCAL_CYCLE + 1;
  localparam int SCALE_SUM_CYCLE = SCALE_CYCLE + LATENCY;
  localparam int SCALE_DONE_CYCLE = SCALE_SUM_CYCLE + 1;
  localparam int PIXEL_CYCLE = SCALE_DONE_CYCLE + 1;
  localparam int PIXEL_SUM_CYCLE = PIXEL_CYCLE + LATENCY;
  localparam int OUTPUT_CYCLE = PIXEL_SUM_CYCLE + 2;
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

  // Seed table
  function automatic logic [64*24-1:0] seed_table();
    logic [64*24-1:0] table_bits;
    for (int index = 0; index < 64; index++) begin
      table_bits[24 * index +: 24] = 24'(((64'd1 << 32) / 64'(129 + 2 * index) + 64'd1) / 64'd2);
    end
    return table_bits;
  endfunction

  localparam logic [64*24-1:0] SEED = seed_table();

  // Check the depth range and find the leading one
  logic range_clk;
  logic [22:0] depth;
  logic [4:0] exponent;
  logic in_range;
  logic [4:0] leading;

  always_comb begin
    leading = 5'd8;
    for (int position = 9; position <= 22; position++) begin
      if (in_pp[2][position]) begin
        leading = 5'(position);
      end
    end
  end

  icp_clock_gate u_range_gate (
    .clk     (clk),
    .en      (timeline[RANGE_CYCLE]),
    .scan_en (scan_en),
    .gclk    (range_clk)
  );

  always_ff @(posedge range_clk) begin
    depth <= in_pp[2][22:0];
    exponent <= leading;
    in_range <= !in_pp[2][24] && !in_pp[2][23] && in_pp[2][22:8] != '0;
  end

  // Band limits of the slot's source row
  logic signed [17:0] band_low;
  logic signed [17:0] band_high;

  assign band_low = signed'({2'b00, in_slot.row}) + signed'({13'd0, cfg.lead}) - 18'sd22;
  assign band_high = signed'({2'b00, in_slot.row}) + signed'({13'd0, cfg.lead}) - 18'sd1;

  // Normalize the depth
  logic shift_clk;
  logic [23:0] mantissa;

  icp_clock_gate u_shift_gate (
    .clk     (clk),
    .en      (timeline[SHIFT_CYCLE]),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    mantissa <= {1'b0, depth} << (5'd23 - exponent);
  end

  // Look up the seed
  logic seed_clk;
  logic [23:0] seed;

  icp_clock_gate u_seed_gate (
    .clk     (clk),
    .en      (timeline[SEED_CYCLE]),
    .scan_en (scan_en),
    .gclk    (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed <= SEED[24 * mantissa[22:17] +: 24];
  end

  // Newton steps: c = 2^25 - asr(m Y, 23), computed as ceil((2^48 - m Y) / 2^23), then Y = asr(Y c, 24)
  localparam logic [49:0] ERROR_BIAS = (50'd1 << 48) + (50'd1 << 23) - 50'd1;

  logic [23:0] mantissa_late;
  logic [24:0] correction [2];
  logic [23:0] estimate [2];

  icp_slot_delay #(
    .WIDTH (24),
    .P     (P),
    .FROM  (SEED_CYCLE),
    .TO    (NEWTON_CYCLE + 2 * STEP),
    .HOLD  (1'b0),
    .LAST  (LAST)
  ) u_mantissa_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  (mantissa),
    .out_data (mantissa_late)
  );

  for (genvar step = 0; step < 2; step++) begin : newton
    localparam int START = NEWTON_CYCLE + 2 * step * STEP;
    logic [23:0] start_mantissa;
    logic [23:0] start_estimate;
    logic error_clk;
    logic product_clk;
    logic [24:0] stored_correction;
    logic [23:0] stored_estimate;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [49:0] error_sum;
    logic [49:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    if (step == 0) begin : first
      assign start_mantissa = mantissa;
      assign start_estimate = seed;
    end else begin : second
      assign start_mantissa = mantissa_late;
      assign start_estimate = estimate[0];
    end

    if (P > STEP) begin : shared
      logic [1:0] update;
      logic [25:0] operand;
      logic [49:0] addend;
      logic [49:0] sum;

      // One multiplier takes the error and then the update. Y stays in its register for P cycles, so both
      // products read it there; the update cancels the error's bias through its addend. The select is
      // registered twice to halve its load.
      always_ff @(posedge clk) begin
        if (rst) begin
          update <= '0;
        end else begin
          update <= {2{timeline[START + STEP - 1]}};
        end
      end

      assign operand = update[0] ? {1'b0, correction[step]} : ~{2'b00, start_mantissa};
      assign addend = update[1] ? -ERROR_BIAS : {26'd0, start_estimate};

      icp_mul_sum #(
        .TERMS    (1),
        .A_W      (26),
        .B_W      (25),
        .OUT_W    (50),
        .LATENCY  (LATENCY),
        .IN_DEPTH (1),
        .BIAS     (ERROR_BIAS)
      ) u_newton (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (timeline[START] | update[1]),
        .in_a      (operand),
        .in_b      ({1'b0, start_estimate}),
        .in_negate (1'b0),
        .in_addend (addend),
        .out_sum   (sum)
      );

      assign error_sum = sum;
      assign product = sum;
    end else begin : separate
      logic [23:0] late_estimate;

      // Slots may come closer than a step, so the update gets its own multiplier and a copy of Y
      icp_slot_delay #(
        .WIDTH (24),
        .P     (P),
        .FROM  (START),
        .TO    (START + STEP),
        .HOLD  (1'b0),
        .LAST  (LAST)
      ) u_estimate_delay (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .timeline (timeline),
        .in_data  (start_estimate),
        .out_data (late_estimate)
      );

      icp_mul_sum #(
        .TERMS  (1),
        .A_W    (25),
        .B_W    (25),
        .OUT_W  (50),
        .LATENCY (LATENCY),
        .BIAS   (ERROR_BIAS)
      ) u_error (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (timeline[START]),
        .in_a      (~{1'b0, start_mantissa}),
        .in_b      ({1'b0, start_estimate}),
        .in_negate (1'b0),
        .in_addend ({26'd0, start_estimate}),
        .out_sum   (error_sum)
      );

      icp_mul_sum #(
        .TERMS  (1),
        .A_W    (26),
        .B_W    (25),
        .OUT_W  (50),
        .LATENCY (LATENCY)
      ) u_update (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (timeline[START + STEP]),
        .in_a      ({1'b0, correction[step]}),
        .in_b      ({1'b0, late_estimate}),
        .in_negate (1'b0),
        .in_addend ('0),
        .out_sum   (product)
      );
    end

    icp_clock_gate u_error_gate (
      .clk     (clk),
      .en      (timeline[START + LATENCY]),
      .scan_en (scan_en),
      .gclk    (error_clk)
    );

    always_ff @(posedge error_clk) begin
      stored_correction <= error_sum[47:23];
    end

    assign correction[step] = stored_correction;

    icp_clock_gate u_product_gate (
      .clk     (clk),
      .en      (timeline[START + STEP + LATENCY]),
      .scan_en (scan_en),
      .gclk    (product_clk)
    );

    always_ff @(posedge product_clk) begin
      stored_estimate <= product[47:24];
    end

    assign estimate[step] = stored_estimate;
  end

  // Carry the exponent and the point to the scaling
  logic [4:0] exponent_late;
  logic [1:0][24:0] point_late;
  logic [4:0] scale_exponent;
  logic [23:0] scale_reciprocal;

  icp_slot_delay #(
    .WIDTH (5),
    .P     (P),
    .FROM  (SHIFT_CYCLE),
    .TO    (SCALE_CYCLE),
    .HOLD  (1'b1),
    .LAST  (LAST)
  ) u_exponent_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  (exponent),
    .out_data (exponent_late)
  );

  icp_slot_delay #(
    .WIDTH (50),
    .P     (P),
    .FROM  (HOLD_CYCLE),
    .TO    (SCALE_CYCLE),
    .HOLD  (1'b1),
    .LAST  (LAST)
  ) u_point_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  (in_pp[1:0]),
    .out_data (point_late)
  );

  icp_slot_delay #(
    .WIDTH (29),
    .P     (P),
    .FROM  (SCALE_CYCLE),
    .TO    (SCALE_SUM_CYCLE + 1),
    .HOLD  (1'b1),
    .LAST  (LAST)
  ) u_scale_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  ({exponent_late, estimate[1]}),
    .out_data ({scale_exponent, scale_reciprocal})
  );

  // Scale by the reciprocal, x in phase 0 and y in phase 1. The reciprocal and the point stay in their
  // registers through both phases, so the multiplier reads them there.
  logic scale_second;
  logic [49:0] scale_sum;
  logic scale_product_clk;
  logic [49:0] scale_product;
  logic [19:0] normalized [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_second <= 1'b0;
    end else begin
      scale_second <= timeline[SCALE_CYCLE];
    end
  end

  icp_mul_sum #(
    .TERMS    (1),
    .A_W      (25),
    .B_W      (25),
    .OUT_W    (50),
    .LATENCY  (LATENCY),
    .IN_DEPTH (1)
  ) u_scale (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (timeline[SCALE_CYCLE] | scale_second),
    .in_a      ({1'b0, estimate[1]}),
    .in_b      (scale_second ? point_late[1] : point_late[0]),
    .in_negate (1'b0),
    .in_addend ('0),
    .out_sum   (scale_sum)
  );

  icp_clock_gate u_scale_product_gate (
    .clk     (clk),
    .en      (timeline[SCALE_SUM_CYCLE] | timeline[SCALE_SUM_CYCLE + 1]),
    .scan_en (scan_en),
    .gclk    (scale_product_clk)
  );

  always_ff @(posedge scale_product_clk) begin
    scale_product <= scale_sum;
  end

  function automatic logic [19:0] saturate20(input logic [33:0] value);
    if (!value[33] && value[32:19] != '0) begin
      return 20'h7ffff;
    end
    if (value[33] && value[32:19] != '1) begin
      return 20'h80000;
    end
    return value[19:0];
  endfunction

  for (genvar axis = 0; axis < 2; axis++) begin : normalize
    logic normalized_clk;
    logic [19:0] stored;

    icp_clock_gate u_normalized_gate (
      .clk     (clk),
      .en      (timeline[SCALE_DONE_CYCLE + axis]),
      .scan_en (scan_en),
      .gclk    (normalized_clk)
    );

    always_ff @(posedge normalized_clk) begin
      stored <= saturate20(34'(signed'(scale_product) >>> (6'd8 + 6'(scale_exponent))));
    end

    assign normalized[axis] = stored;
  end

  // Pixel coordinates, u in phase 0 and v in phase 1
  logic pixel_second;
  logic [19:0] pixel_operand;
  logic [16:0] pixel_focal;
  logic [36:0] pixel_addend;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36:0] pixel_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [24:0] pixel [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_second <= 1'b0;
    end else begin
      pixel_second <= timeline[PIXEL_CYCLE];
    end
  end

  assign pixel_operand = pixel_second ? normalized[1] : normalized[0];
  assign pixel_focal = pixel_second ? {1'b0, cfg.fy} : {1'b0, cfg.fx};
  assign pixel_addend = pixel_second ? {7'd0, cfg.cy, 12'd0} : {7'd0, cfg.cx, 12'd0};

  icp_mul_sum #(
    .TERMS    (1),
    .A_W      (20),
    .B_W      (17),
    .OUT_W    (37),
    .LATENCY  (LATENCY),
    .IN_DEPTH (1)
  ) u_pixel (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (timeline[PIXEL_CYCLE] | pixel_second),
    .in_a      (pixel_operand),
    .in_b      (pixel_focal),
    .in_negate (1'b0),
    .in_addend (pixel_addend),
    .out_sum   (pixel_sum)
  );

  for (genvar axis = 0; axis < 2; axis++) begin : coordinate
    logic pixel_clk;
    logic [24:0] stored;

    icp_clock_gate u_pixel_gate (
      .clk     (clk),
      .en      (timeline[PIXEL_SUM_CYCLE + axis]),
      .scan_en (scan_en),
      .gclk    (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      stored <= pixel_sum[36:12];
    end

    assign pixel[axis] = stored;
  end

  // Carry the band limits to the band test
  logic signed [17:0] test_low;
  logic signed [17:0] test_high;
  logic test_range;

  icp_slot_delay #(
    .WIDTH (37),
    .P     (P),
    .FROM  (HOLD_CYCLE),
    .TO    (PIXEL_SUM_CYCLE + 2),
    .HOLD  (1'b0),
    .LAST  (LAST)
  ) u_band_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  ({band_low, band_high, in_range}),
    .out_data ({test_low, test_high, test_range})
  );

  // Test the columns
  logic column_clk;
  logic column_ok;
  logic [8:0] column;
  logic [7:0] column_fraction;
  logic signed [16:0] column_whole;

  assign column_whole = signed'(pixel[0][24:8]);

  icp_clock_gate u_column_gate (
    .clk     (clk),
    .en      (timeline[PIXEL_SUM_CYCLE + 1]),
    .scan_en (scan_en),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_ok <= column_whole >= 17'sd0 && column_whole <= 17'sd318;
    column <= pixel[0][16:8];
    column_fraction <= pixel[0][7:0];
  end

  // Test the rows against the band, the frame and the rows received, in the output cycle
  logic line_ok;
  logic [8:0] line;
  logic [7:0] line_fraction;
  logic signed [17:0] line_whole;
  logic signed [17:0] frame_last;
  logic signed [17:0] received_last;

  assign line_whole = 18'(signed'(pixel[1][24:8]));
  assign frame_last = signed'({9'd0, cfg.height}) - 18'sd2;
  assign received_last = signed'({8'd0, rows_complete}) - 18'sd2;
  assign line = pixel[1][16:8];
  assign line_fraction = pixel[1][7:0];

  assign line_ok = test_range
                && line_whole >= 18'sd0
                && line_whole >= test_low
                && line_whole <= test_high
                && line_whole <= frame_last
                && (!rows_ended || line_whole <= received_last);

  // Context for the sampler and the Jacobian, markers apart
  logic [134:0] early_late;
  logic [2:0] late_flags;
  logic [28:0] reciprocal_late;
  logic [39:0] normalized_late;

  icp_slot_delay #(
    .WIDTH (3),
    .P     (P),
    .FROM  (HOLD_CYCLE),
    .TO    (OUTPUT_CYCLE),
    .HOLD  (1'b0),
    .LAST  (LAST),
    .RESET (1'b1)
  ) u_flag_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  ({in_slot.pvalid, in_slot.eof, in_slot.eor}),
    .out_data (late_flags)
  );

  icp_slot_delay #(
    .WIDTH (135),
    .P     (P),
    .FROM  (HOLD_CYCLE),
    .TO    (OUTPUT_CYCLE),
    .HOLD  (1'b0),
    .LAST  (LAST)
  ) u_context_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  ({in_np, in_pp, in_slot.intensity}),
    .out_data (early_late)
  );

  icp_slot_delay #(
    .WIDTH (29),
    .P     (P),
    .FROM  (SCALE_SUM_CYCLE + 1),
    .TO    (OUTPUT_CYCLE),
    .HOLD  (1'b0),
    .LAST  (LAST)
  ) u_reciprocal_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  ({scale_exponent, scale_reciprocal}),
    .out_data (reciprocal_late)
  );

  icp_slot_delay #(
    .WIDTH (40),
    .P     (P),
    .FROM  (SCALE_DONE_CYCLE + 2),
    .TO    (OUTPUT_CYCLE),
    .HOLD  (1'b0),
    .LAST  (LAST)
  ) u_normalized_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  ({normalized[1], normalized[0]}),
    .out_data (normalized_late)
  );

  // Band read request
  logic output_clk;
  logic accept;
  logic [4:0] ctx_flags;
  logic [icp_pkg::CTX_W-1:5] ctx_data;

  assign accept = late_flags[2] && line_ok && column_ok;

  icp_clock_gate u_output_gate (
    .clk     (clk),
    .en      (timeline[OUTPUT_CYCLE]),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_u0 <= column;
    rd_v0 <= line;
    ctx_data <= {reciprocal_late[23:0], normalized_late, early_late[134:12], early_late[11:0], line_fraction,
                 column_fraction, reciprocal_late[28:24]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_accept <= 1'b0;
      rd_eor <= 1'b0;
      rd_eof <= 1'b0;
      ctx_flags <= '0;
    end else if (timeline[OUTPUT_CYCLE]) begin
      rd_accept <= accept;
      rd_eor <= late_flags[0];
      rd_eof <= late_flags[1];
      ctx_flags <= {late_flags[1:0], late_flags[2] && !accept, accept, late_flags[2]};
    end
  end

  assign rd_ctx = {ctx_data, ctx_flags};

  assign rd_stb = timeline[OUTPUT_CYCLE + 1];

endmodule
