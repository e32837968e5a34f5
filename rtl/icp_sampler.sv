// Bilinear sampling and gating

module icp_sampler #(
  parameter int MAC_CELLS = 7
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  icp_pkg::icp_cfg_t         cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      in_stb,
  input  logic                      in_accept,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [116:0]              in_pix00,
  input  logic [116:0]              in_pix10,
  input  logic [116:0]              in_pix01,
  input  logic [116:0]              in_pix11,
  input  logic [icp_pkg::CTX_W-1:0] in_ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      out_stb,
  output logic [2:0][24:0]          out_pp,
  output logic [2:0][15:0]          out_np,
  output logic [2:0][15:0]          out_nt,
  output logic [19:0]               out_xn,
  output logic [19:0]               out_yn,
  output logic [23:0]               out_yr,
  output logic [4:0]                out_e,
  output logic [25:0]               out_dz,
  output logic [12:0]               out_di,
  output logic [15:0]               out_gx,
  output logic [15:0]               out_gy,
  output logic                      out_geo_in,
  output logic                      out_pho_in,
  output logic                      out_pvalid,
  output logic                      out_reject,
  output logic                      out_eor,
  output logic                      out_eof
);

  // Time sharing: each interpolator takes one channel per phase
  localparam int P = 56 / MAC_CELLS;
  localparam int CHANNELS = 7;
  localparam int UNITS = (CHANNELS + P - 1) / P;
  localparam int PHASES = (CHANNELS + UNITS - 1) / UNITS;
  localparam int ROW_LATENCY = 1;
  localparam int COLUMN_LATENCY = 3;
  localparam int DOT_LATENCY = 3;

  // Channel numbers, normals first so that the normal test can start early
  localparam int NX = 0;
  localparam int NY = 1;
  localparam int NZ = 2;
  localparam int DEPTH = 3;
  localparam int INTENSITY = 4;
  localparam int GX = 5;
  localparam int GY = 6;

  // Schedule, in cycles after in_stb. The band buffer holds the window and the context until the next strobe,
  // so their chains take them in the last cycle of that hold. The accept comes only with the strobe.
  localparam int OPERAND_CYCLE = 0;
  localparam int HOLD_CYCLE = P - 1;
  localparam int ROW_CYCLE = OPERAND_CYCLE + 1 + ROW_LATENCY;
  localparam int VALUE_CYCLE = ROW_CYCLE + 1 + COLUMN_LATENCY;
  localparam int COLLECT_CYCLE = VALUE_CYCLE + PHASES;
  localparam int NORMAL_CYCLE = COLLECT_CYCLE + 1 + DOT_LATENCY;
  localparam int OUTPUT_CYCLE = NORMAL_CYCLE + 1;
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

  // Context fields
  logic ctx_pvalid;
  logic ctx_reject;
  logic ctx_eor;
  logic ctx_eof;
  logic [4:0] ctx_e;
  logic [7:0] ctx_fu;
  logic [7:0] ctx_fv;
  logic [11:0] ctx_intensity;
  logic [2:0][24:0] ctx_pp;
  logic [2:0][15:0] ctx_np;
  logic [19:0] ctx_xn;
  logic [19:0] ctx_yn;
  logic [23:0] ctx_yr;

  assign {ctx_yr, ctx_yn, ctx_xn, ctx_np, ctx_pp, ctx_intensity, ctx_fv, ctx_fu, ctx_e, ctx_eof, ctx_eor,
          ctx_reject} = in_ctx[icp_pkg::CTX_W-1:2];
  assign ctx_pvalid = in_ctx[0];

  // Read the window where the band buffer holds it. Its outputs keep their value until the next strobe, at least
  // P cycles, and every phase of the row step falls in that time, so the window is not registered again.
  logic [3:0][111:0] window;
  logic [7:0] fraction_u;
  logic [7:0] fraction_v;

  assign window = {in_pix11[111:0], in_pix01[111:0], in_pix10[111:0], in_pix00[111:0]};
  assign fraction_u = ctx_fu;
  assign fraction_v = ctx_fv;

  // One channel of one pixel as a signed 21-bit value
  function automatic logic [20:0] channel_value(input logic [111:0] pixel, input int channel);
    case (channel)
      NX: return 21'(signed'(pixel[35:20]));
      NY: return 21'(signed'(pixel[51:36]));
      NZ: return 21'(signed'(pixel[67:52]));
      DEPTH: return {1'b0, pixel[19:0]};
      INTENSITY: return {9'd0, pixel[79:68]};
      GX: return 21'(signed'(pixel[95:80]));
      default: return 21'(signed'(pixel[111:96]));
    endcase
  endfunction

  // Check that the four depths hold data
  logic depth_data;

  always_comb begin
    depth_data = 1'b1;
    for (int corner = 0; corner < 4; corner++) begin
      if (window[corner][19:0] == '0) begin
        depth_data = 1'b0;
      end
    end
  end

  // Hold fv through the column phases
  logic [7:0] column_fraction;

  icp_slot_delay #(
    .WIDTH (8),
    .P     (P),
    .FROM  (OPERAND_CYCLE),
    .TO    (ROW_CYCLE + 1),
    .HOLD  (1'b1),
    .LAST  (LAST)
  ) u_fraction_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  (fraction_v),
    .out_data (column_fraction)
  );

  // Interpolators: along the row by fu, then down the column by fv
  logic [CHANNELS-1:0][20:0] value;

  for (genvar unit = 0; unit < UNITS; unit++) begin : interpolator
    logic operand_en;
    logic operand_clk;
    logic operand_valid;
    logic [3:0][20:0] corner;
    logic [20:0] top_left;
    logic [20:0] bottom_left;
    logic [21:0] top_step;
    logic [21:0] bottom_step;
    logic [7:0] unit_fu;
    logic [30:0] top_sum;
    logic [30:0] bottom_sum;
    logic row_en;
    logic row_clk;
    logic row_valid;
    logic [30:0] top_row;
    logic [30:0] bottom_row;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [38:0] column_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    // Select this phase's channel
    always_comb begin
      operand_en = 1'b0;
      corner = '0;
      for (int phase = 0; phase < PHASES; phase++) begin
        if (phase * UNITS + unit < CHANNELS) begin
          operand_en = operand_en | timeline[OPERAND_CYCLE + phase];
          for (int index = 0; index < 4; index++) begin
            corner[index] = corner[index]
                          | ({21{timeline[OPERAND_CYCLE + phase]}}
                             & channel_value(window[index], phase * UNITS + unit));
          end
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
      top_left <= corner[0];
      bottom_left <= corner[2];
      top_step <= 22'(signed'(corner[1])) - 22'(signed'(corner[0]));
      bottom_step <= 22'(signed'(corner[3])) - 22'(signed'(corner[2]));
      unit_fu <= fraction_u;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        operand_valid <= 1'b0;
        row_valid <= 1'b0;
      end else begin
        operand_valid <= operand_en;
        row_valid <= row_en;
      end
    end

    icp_mul_sum #(
      .TERMS  (1),
      .A_W    (22),
      .B_W    (9),
      .OUT_W  (31),
      .LATENCY (ROW_LATENCY)
    ) u_top (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (operand_valid),
      .in_a      (top_step),
      .in_b      ({1'b0, unit_fu}),
      .in_negate (1'b0),
      .in_addend ({{2{top_left[20]}}, top_left, 8'd0}),
      .out_sum   (top_sum)
    );

    icp_mul_sum #(
      .TERMS  (1),
      .A_W    (22),
      .B_W    (9),
      .OUT_W  (31),
      .LATENCY (ROW_LATENCY)
    ) u_bottom (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (operand_valid),
      .in_a      (bottom_step),
      .in_b      ({1'b0, unit_fu}),
      .in_negate (1'b0),
      .in_addend ({{2{bottom_left[20]}}, bottom_left, 8'd0}),
      .out_sum   (bottom_sum)
    );

    always_comb begin
      row_en = 1'b0;
      for (int phase = 0; phase < PHASES; phase++) begin
        if (phase * UNITS + unit < CHANNELS) begin
          row_en = row_en | timeline[ROW_CYCLE + phase];
        end
      end
    end

    icp_clock_gate u_row_gate (
      .clk     (clk),
      .en      (row_en),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      top_row <= top_sum;
      bottom_row <= bottom_sum;
    end

    icp_mul_sum #(
      .TERMS  (2),
      .A_W    (31),
      .B_W    (10),
      .OUT_W  (39),
      .LATENCY (COLUMN_LATENCY),
      .BIAS   (39'd1 << 15)
    ) u_column (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (row_valid),
      .in_a      ({bottom_row, top_row}),
      .in_b      ({{2'b00, column_fraction}, 10'(9'd256 - {1'b0, column_fraction})}),
      .in_negate (2'b00),
      .in_addend ('0),
      .out_sum   (column_sum)
    );
  end

  // Register each channel in its phase
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channel_value_register
    logic value_clk;
    logic [20:0] stored;

    icp_clock_gate u_value_gate (
      .clk     (clk),
      .en      (timeline[VALUE_CYCLE + channel / UNITS]),
      .scan_en (scan_en),
      .gclk    (value_clk)
    );

    always_ff @(posedge value_clk) begin
      stored <= interpolator[channel % UNITS].column_sum[36:16];
    end

    assign value[channel] = stored;
  end

  // Carry the slot to the collection and to the output
  logic [2:0][15:0] collect_np;
  logic [11:0] collect_intensity;
  logic [24:0] collect_depth;
  logic collect_data;

  logic [2:0][24:0] collect_pp;
  logic [19:0] collect_xn;
  logic [19:0] collect_yn;
  logic [23:0] collect_yr;
  logic [4:0] collect_e;

  // The context goes in one chain, tapped at the collection, and the intensity leaves it there
  localparam int COLLECT_HOP = (COLLECT_CYCLE - 1 - HOLD_CYCLE) / P;

  icp_slot_delay #(
    .WIDTH (75 + 48 + 20 + 20 + 24 + 5 + 12),
    .P     (P),
    .FROM  (HOLD_CYCLE),
    .TO    (COLLECT_CYCLE),
    .HOLD  (1'b0),
    .LAST  (LAST)
  ) u_collect_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  ({ctx_pp, ctx_np, ctx_xn, ctx_yn, ctx_yr, ctx_e, ctx_intensity}),
    .out_data ({collect_pp, collect_np, collect_xn, collect_yn, collect_yr, collect_e, collect_intensity})
  );

  assign collect_depth = collect_pp[2];

  icp_slot_delay #(
    .WIDTH (1),
    .P     (P),
    .FROM  (HOLD_CYCLE),
    .TO    (COLLECT_CYCLE + 1),
    .HOLD  (1'b0),
    .LAST  (LAST)
  ) u_depth_data_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  (depth_data),
    .out_data (collect_data)
  );

  // Collect the channels, the depth and intensity differences and the normal operands
  logic collect_clk;
  logic [2:0][15:0] target_normal;
  logic [15:0] gradient_x;
  logic [15:0] gradient_y;
  logic [25:0] depth_step;
  logic signed [25:0] depth_floor;
  logic signed [25:0] depth_limit;
  logic [12:0] intensity_step;
  logic [2:0][15:0] source_normal;

  // Keep the negated depth gate in a register of the collect stage, off the compare's path
  assign depth_limit = signed'({6'd0, cfg.depth_gate});

  icp_clock_gate u_collect_gate (
    .clk     (clk),
    .en      (timeline[COLLECT_CYCLE]),
    .scan_en (scan_en),
    .gclk    (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    target_normal <= {value[NZ][15:0], value[NY][15:0], value[NX][15:0]};
    gradient_x <= value[GX][15:0];
    gradient_y <= value[GY][15:0];
    depth_step <= 26'(signed'(collect_depth)) - 26'(signed'(value[DEPTH]));
    depth_floor <= -depth_limit;
    intensity_step <= 13'(value[INTENSITY]) - 13'({1'b0, collect_intensity});
    source_normal <= collect_np;
  end

  // Depth and intensity gates
  logic gate_clk;
  logic depth_ok;
  logic intensity_ok;
  logic signed [12:0] intensity_limit;

  assign intensity_limit = signed'({1'b0, cfg.intensity_gate});

  icp_clock_gate u_gate_gate (
    .clk     (clk),
    .en      (timeline[COLLECT_CYCLE + 1]),
    .scan_en (scan_en),
    .gclk    (gate_clk)
  );

  always_ff @(posedge gate_clk) begin
    depth_ok <= collect_data
             && signed'(depth_step) <= depth_limit
             && signed'(depth_step) >= depth_floor;
    intensity_ok <= signed'(intensity_step) <= intensity_limit && signed'(intensity_step) >= -intensity_limit;
  end

  // Normal gate: n' . n_t - NORMAL_GATE 2^14 >= 0
  logic normal_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] normal_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic normal_clk;
  logic normal_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= timeline[COLLECT_CYCLE];
    end
  end

  icp_mul_sum #(
    .TERMS  (3),
    .A_W    (16),
    .B_W    (16),
    .OUT_W  (35),
    .LATENCY (DOT_LATENCY),
    .BIAS   (35'd1 << 14)
  ) u_normal (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (normal_valid),
    .in_a      (source_normal),
    .in_b      (target_normal),
    .in_negate (3'b000),
    .in_addend ({{5{~cfg.normal_gate[15]}}, ~cfg.normal_gate, 14'd0}),
    .out_sum   (normal_sum)
  );

  icp_clock_gate u_normal_gate (
    .clk     (clk),
    .en      (timeline[NORMAL_CYCLE]),
    .scan_en (scan_en),
    .gclk    (normal_clk)
  );

  always_ff @(posedge normal_clk) begin
    normal_ok <= !normal_sum[34];
  end

  // Carry the collected values and the context to the output
  logic [2:0][15:0] late_normal;
  logic [15:0] late_gradient_x;
  logic [15:0] late_gradient_y;
  logic [25:0] late_depth_step;
  logic [12:0] late_intensity_step;
  logic [1:0] late_gates;
  logic [2:0][24:0] late_pp;
  logic [2:0][15:0] late_np;
  logic [19:0] late_xn;
  logic [19:0] late_yn;
  logic [23:0] late_yr;
  logic [4:0] late_e;
  logic [4:0] late_flags;

  icp_slot_delay #(
    .WIDTH (48 + 32 + 26 + 13),
    .P     (P),
    .FROM  (COLLECT_CYCLE + 1),
    .TO    (OUTPUT_CYCLE),
    .HOLD  (1'b0),
    .LAST  (LAST)
  ) u_value_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  ({target_normal, gradient_x, gradient_y, depth_step, intensity_step}),
    .out_data ({late_normal, late_gradient_x, late_gradient_y, late_depth_step, late_intensity_step})
  );

  icp_slot_delay #(
    .WIDTH (2),
    .P     (P),
    .FROM  (COLLECT_CYCLE + 2),
    .TO    (OUTPUT_CYCLE),
    .HOLD  (1'b0),
    .LAST  (LAST)
  ) u_gates_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  ({depth_ok, intensity_ok}),
    .out_data (late_gates)
  );

  icp_slot_delay #(
    .WIDTH (75 + 48 + 20 + 20 + 24 + 5),
    .P     (P),
    .FROM  (HOLD_CYCLE + (COLLECT_HOP + 1) * P),
    .TO    (OUTPUT_CYCLE),
    .HOLD  (1'b0),
    .LAST  (LAST)
  ) u_context_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  ({collect_pp, collect_np, collect_xn, collect_yn, collect_yr, collect_e}),
    .out_data ({late_pp, late_np, late_xn, late_yn, late_yr, late_e})
  );

  icp_slot_delay #(
    .WIDTH (5),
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
    .in_data  ({in_accept, ctx_pvalid, ctx_reject, ctx_eor, ctx_eof}),
    .out_data (late_flags)
  );

  // Output registers
  logic output_clk;
  logic geo_in;

  assign geo_in = late_flags[4] && late_gates[1] && normal_ok;

  icp_clock_gate u_output_gate (
    .clk     (clk),
    .en      (timeline[OUTPUT_CYCLE]),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_pp <= late_pp;
    out_np <= late_np;
    out_nt <= late_normal;
    out_xn <= late_xn;
    out_yn <= late_yn;
    out_yr <= late_yr;
    out_e <= late_e;
    out_dz <= late_depth_step;
    out_di <= late_intensity_step;
    out_gx <= late_gradient_x;
    out_gy <= late_gradient_y;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_geo_in <= 1'b0;
      out_pho_in <= 1'b0;
      {out_pvalid, out_reject, out_eor, out_eof} <= '0;
    end else if (timeline[OUTPUT_CYCLE]) begin
      out_geo_in <= geo_in;
      out_pho_in <= geo_in && late_gates[0];
      {out_pvalid, out_reject, out_eor, out_eof} <= late_flags[3:0];
    end
  end

  assign out_stb = timeline[OUTPUT_CYCLE + 1];

endmodule
