// Rigid transform of point and normal

module icp_transform #(
  parameter int MAC_CELLS = 7
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  icp_pkg::icp_cfg_t   cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                in_stb,
  input  icp_pkg::icp_slot_t  in_slot,
  output logic                out_stb,
  output icp_pkg::icp_slot_t  out_slot,
  output logic [2:0][24:0]    out_pp,
  output logic [2:0][15:0]    out_np
);

  // Time sharing
  localparam int P = 56 / MAC_CELLS;
  localparam int OPS = 6;
  localparam int UNITS = (OPS + P - 1) / P;
  localparam int PHASES = (OPS + UNITS - 1) / UNITS;
  localparam int LATENCY = 4;
  localparam int SELECT_DEPTH = 3;
  localparam int SUM_W = 41;

  // Schedule, in cycles after in_stb. The slot holds until the next strobe, so the units read it directly,
  // a cycle late where the phases leave room, so that every operand select comes from a register of its own.
  localparam int OPERAND_CYCLE = (PHASES < P) ? 1 : 0;
  localparam int RESULT_CYCLE = OPERAND_CYCLE + LATENCY;
  localparam int OUTPUT_CYCLE = RESULT_CYCLE + PHASES;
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

  // Operands of the six dot products
  logic [OPS-1:0][2:0][19:0] op_a;
  logic [OPS-1:0][2:0][17:0] op_b;
  logic [OPS-1:0][SUM_W-1:0] op_addend;

  for (genvar row = 0; row < 3; row++) begin : operands
    for (genvar column = 0; column < 3; column++) begin : terms
      assign op_a[row][column] = in_slot.p[column];
      assign op_a[3 + row][column] = {{4{in_slot.n[column][15]}}, in_slot.n[column]};
      assign op_b[row][column] = cfg.rot[3 * row + column];
      assign op_b[3 + row][column] = cfg.rot[3 * row + column];
    end
    assign op_addend[row] = {{(SUM_W - 40){cfg.trans[row][23]}}, cfg.trans[row], 16'd0};
    assign op_addend[3 + row] = '0;
  end

  // Time-shared dot-product units
  for (genvar unit = 0; unit < UNITS; unit++) begin : dot
    logic operand_en;
    logic [2:0][19:0] select_a;
    logic [2:0][17:0] select_b;
    logic [SUM_W-1:0] select_addend;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SUM_W-1:0] unit_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    // Copy each phase's select for every operand field
    logic [2:0] hot [PHASES];

    for (genvar phase = 0; phase < PHASES; phase++) begin : select_copy
      if (OPERAND_CYCLE + phase == 0) begin : strobe
        assign hot[phase] = {3{timeline[0]}};
      end else begin : copy
        always_ff @(posedge clk) begin
          if (rst) begin
            hot[phase] <= '0;
          end else begin
            hot[phase] <= {3{timeline[OPERAND_CYCLE + phase - 1]}};
          end
        end
      end
    end

    // Select this phase's operands
    always_comb begin
      operand_en = 1'b0;
      select_a = '0;
      select_b = '0;
      select_addend = '0;
      for (int phase = 0; phase < PHASES; phase++) begin
        if (phase * UNITS + unit < OPS) begin
          operand_en = operand_en | timeline[OPERAND_CYCLE + phase];
          select_a = select_a | ({60{hot[phase][0]}} & op_a[phase * UNITS + unit]);
          select_b = select_b | ({54{hot[phase][1]}} & op_b[phase * UNITS + unit]);
          select_addend = select_addend | ({SUM_W{hot[phase][2]}} & op_addend[phase * UNITS + unit]);
        end
      end
    end

    icp_mul_sum #(
      .TERMS  (3),
      .A_W    (20),
      .B_W    (18),
      .OUT_W  (SUM_W),
      .LATENCY (LATENCY),
      .IN_DEPTH (SELECT_DEPTH),
      .BIAS   (SUM_W'(1) << 15)
    ) u_dot (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (operand_en),
      .in_a      (select_a),
      .in_b      (select_b),
      .in_negate (3'b000),
      .in_addend (select_addend),
      .out_sum   (unit_sum)
    );
  end

  // Register each sum in its phase
  logic [OPS-1:0][24:0] result;

  for (genvar op = 0; op < OPS; op++) begin : results
    localparam int PHASE = op / UNITS;
    logic result_clk;
    logic [24:0] stored;

    icp_clock_gate u_result_gate (
      .clk     (clk),
      .en      (timeline[RESULT_CYCLE + PHASE]),
      .scan_en (scan_en),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      stored <= dot[op % UNITS].unit_sum[SUM_W-1:16];
    end

    assign result[op] = stored;
  end

  // Carry the rest of the slot from the last cycle of its hold, markers apart
  logic [11:0] late_intensity;
  logic [15:0] late_row;
  logic [2:0] late_flags;

  icp_slot_delay #(
    .WIDTH (28),
    .P     (P),
    .FROM  (P - 1),
    .TO    (OUTPUT_CYCLE),
    .HOLD  (1'b0),
    .LAST  (LAST)
  ) u_slot_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  ({in_slot.intensity, in_slot.row}),
    .out_data ({late_intensity, late_row})
  );

  icp_slot_delay #(
    .WIDTH (3),
    .P     (P),
    .FROM  (P - 1),
    .TO    (OUTPUT_CYCLE),
    .HOLD  (1'b0),
    .LAST  (LAST),
    .RESET (1'b1)
  ) u_flag_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .timeline (timeline),
    .in_data  ({in_slot.pvalid, in_slot.eor, in_slot.eof}),
    .out_data (late_flags)
  );

  // Output registers
  logic output_clk;

  icp_clock_gate u_output_gate (
    .clk     (clk),
    .en      (timeline[OUTPUT_CYCLE]),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  function automatic logic [15:0] saturate16(input logic [24:0] value);
    if (!value[24] && value[23:15] != '0) begin
      return 16'h7fff;
    end
    if (value[24] && value[23:15] != '1) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic [11:0] out_intensity;
  logic [15:0] out_row;
  logic [2:0] out_flags;

  always_ff @(posedge output_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      out_pp[axis] <= result[axis];
      out_np[axis] <= saturate16(result[3 + axis]);
    end
    out_intensity <= late_intensity;
    out_row <= late_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_flags <= '0;
    end else if (timeline[OUTPUT_CYCLE]) begin
      out_flags <= late_flags;
    end
  end

  always_comb begin
    out_slot = '0;
    out_slot.intensity = out_intensity;
    out_slot.row = out_row;
    {out_slot.pvalid, out_slot.eor, out_slot.eof} = out_flags;
  end

  assign out_stb = timeline[OUTPUT_CYCLE + 1];

endmodule
