// Multiply-accumulate cell

module icp_mac_cell #(
  parameter int MAC_CELLS = 14,
  localparam int ENTRY_COUNT = 28 / MAC_CELLS,
  localparam int PHASES = 56 / MAC_CELLS,
  localparam int PHASE_W = $clog2(PHASES)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     clear,
  input  logic                     in_valid,
  input  logic [PHASE_W-1:0]       in_phase,
  input  logic                     in_mark,
  input  logic signed [15:0]       in_x,
  input  logic signed [15:0]       in_y,
  input  logic [15:0]              in_w,
  output logic [ENTRY_COUNT-1:0][63:0] out_acc,
  output logic [ENTRY_COUNT-1:0]   out_overflow,
  output logic                     out_mark
);

  // Operand stage
  logic                 valid_0;
  logic [PHASE_W-1:0]   phase_0;
  logic                 mark_0;
  logic                 clock_0;
  logic signed [15:0]   x_0;
  logic signed [15:0]   y_0;
  logic [15:0]          w_0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
      mark_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
      mark_0 <= in_mark;
    end
  end

  icp_clock_gate u_gate_0 (.clk(clk), .en(in_valid), .scan_en(scan_en), .gclk(clock_0));

  always_ff @(posedge clock_0) begin
    phase_0 <= in_phase;
    x_0 <= in_x;
    y_0 <= in_y;
    w_0 <= in_w;
  end

  // Booth partial products of x * y, each negation carried in the next row's empty low bits
  logic [8:0][31:0] xy_rows;
  logic [7:0]       xy_negate;
  logic [31:0]      xy_sum;
  logic [31:0]      xy_carry;

  for (genvar k = 0; k < 8; k++) begin : g_xy_booth
    logic        bit_high;
    logic        bit_mid;
    logic        bit_low;
    logic        one;
    logic        two;
    logic [16:0] magnitude;
    logic [31:0] extended;
    assign bit_high = y_0[2*k+1];
    assign bit_mid = y_0[2*k];
    if (k == 0) begin : g_first
      assign bit_low = 1'b0;
    end else begin : g_next
      assign bit_low = y_0[2*k-1];
    end
    assign one = bit_mid ^ bit_low;
    assign two = (bit_high & ~bit_mid & ~bit_low) | (~bit_high & bit_mid & bit_low);
    assign magnitude = one ? {x_0[15], x_0} : (two ? {x_0, 1'b0} : 17'd0);
    assign extended = {{15{magnitude[16] ^ bit_high}}, magnitude ^ {17{bit_high}}};
    assign xy_negate[k] = bit_high;
    if (k == 0) begin : g_first_row
      assign xy_rows[k] = extended;
    end else begin : g_next_row
      assign xy_rows[k] = (extended << (2 * k)) | (32'(xy_negate[k-1]) << (2 * k - 2));
    end
  end

  // Add the last digit's negation on a row of its own
  assign xy_rows[8] = 32'(xy_negate[7]) << 14;

  icp_csa_tree #(.ROWS(9), .WIDTH(32)) u_xy_tree (
    .rows(xy_rows),
    .sum(xy_sum),
    .carry(xy_carry)
  );

  // Carry-save stage of x * y
  logic                 valid_1;
  logic [PHASE_W-1:0]   phase_1;
  logic                 mark_1;
  logic                 clock_1;
  logic [31:0]          xy_sum_1;
  logic [31:0]          xy_carry_1;
  logic [15:0]          w_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      mark_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
      mark_1 <= mark_0;
    end
  end

  icp_clock_gate u_gate_1 (.clk(clk), .en(valid_0), .scan_en(scan_en), .gclk(clock_1));

  always_ff @(posedge clock_1) begin
    phase_1 <= phase_0;
    xy_sum_1 <= xy_sum;
    xy_carry_1 <= xy_carry;
    w_1 <= w_0;
  end

  // Resolve x * y
  logic [31:0] xy_resolved;

  icp_prefix_adder #(.WIDTH(32)) u_xy_adder (
    .a(xy_sum_1),
    .b(xy_carry_1),
    .sum(xy_resolved)
  );

  logic                 valid_2;
  logic [PHASE_W-1:0]   phase_2;
  logic                 mark_2;
  logic                 clock_2;
  logic signed [31:0]   xy_2;
  logic [15:0]          w_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      mark_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      mark_2 <= mark_1;
    end
  end

  icp_clock_gate u_gate_2 (.clk(clk), .en(valid_1), .scan_en(scan_en), .gclk(clock_2));

  always_ff @(posedge clock_2) begin
    phase_2 <= phase_1;
    xy_2 <= xy_resolved;
    w_2 <= w_1;
  end

  // Booth partial products of xy * w, with w as an unsigned multiplier whose top digit is never negative
  logic [17:0]       w_digits;
  logic [8:0][47:0]  product_rows;
  logic [7:0]        product_negate;
  logic [47:0]       product_sum;
  logic [47:0]       product_carry;

  assign w_digits = {2'b00, w_2};

  for (genvar k = 0; k < 9; k++) begin : g_w_booth
    logic        bit_high;
    logic        bit_mid;
    logic        bit_low;
    logic        one;
    logic        two;
    logic [32:0] magnitude;
    logic [47:0] extended;
    assign bit_high = w_digits[2*k+1];
    assign bit_mid = w_digits[2*k];
    if (k == 0) begin : g_first
      assign bit_low = 1'b0;
    end else begin : g_next
      assign bit_low = w_digits[2*k-1];
    end
    assign one = bit_mid ^ bit_low;
    assign two = (bit_high & ~bit_mid & ~bit_low) | (~bit_high & bit_mid & bit_low);
    assign magnitude = one ? {xy_2[31], xy_2} : (two ? {xy_2, 1'b0} : 33'd0);
    assign extended = {{15{magnitude[32] ^ bit_high}}, magnitude ^ {33{bit_high}}};
    if (k < 8) begin : g_negate
      assign product_negate[k] = bit_high;
    end
    if (k == 0) begin : g_first_row
      assign product_rows[k] = extended;
    end else begin : g_next_row
      assign product_rows[k] = (extended << (2 * k)) | (48'(product_negate[k-1]) << (2 * k - 2));
    end
  end

  icp_csa_tree #(.ROWS(9), .WIDTH(48)) u_product_tree (
    .rows(product_rows),
    .sum(product_sum),
    .carry(product_carry)
  );

  // Carry-save stage of the product
  logic                 valid_3;
  logic [PHASE_W-1:0]   phase_3;
  logic                 mark_3;
  logic                 clock_3;
  logic [47:0]          product_sum_3;
  logic [47:0]          product_carry_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
      mark_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      mark_3 <= mark_2;
    end
  end

  icp_clock_gate u_gate_3 (.clk(clk), .en(valid_2), .scan_en(scan_en), .gclk(clock_3));

  always_ff @(posedge clock_3) begin
    phase_3 <= phase_2;
    product_sum_3 <= product_sum;
    product_carry_3 <= product_carry;
  end

  // Resolve the product
  logic [47:0] product_resolved;

  icp_prefix_adder #(.WIDTH(48)) u_product_adder (
    .a(product_sum_3),
    .b(product_carry_3),
    .sum(product_resolved)
  );

  // Decode the entry select
  logic [ENTRY_COUNT-1:0] select_3;

  for (genvar j = 0; j < ENTRY_COUNT; j++) begin : g_select
    assign select_3[j] = valid_3 && (32'(phase_3) / 2 == j);
  end

  logic                   mark_4;
  logic                   clock_4;
  logic [ENTRY_COUNT-1:0] select_4;
  logic [47:0]            product_4;
  logic                   clear_3;
  logic                   clear_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_4 <= '0;
      mark_4 <= 1'b0;
      clear_3 <= 1'b0;
      clear_4 <= 1'b0;
    end else begin
      select_4 <= select_3;
      mark_4 <= mark_3;
      clear_3 <= clear;
      clear_4 <= clear_3;
    end
  end

  icp_clock_gate u_gate_4 (.clk(clk), .en(valid_3), .scan_en(scan_en), .gclk(clock_4));

  always_ff @(posedge clock_4) begin
    product_4 <= product_resolved;
  end

  // Accumulate into the selected entry
  logic [63:0] addend;

  assign addend = {{16{product_4[47]}}, product_4};

  for (genvar j = 0; j < ENTRY_COUNT; j++) begin : g_entry
    logic [63:0] total;
    logic [63:0] entry;
    logic        entry_clock;
    logic        entry_clear;

    // Give each entry its own clear register to keep the clear's fan-out off the adder's path
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_clear <= 1'b0;
      end else begin
        entry_clear <= clear_3;
      end
    end

    icp_prefix_adder #(.WIDTH(64)) u_adder (
      .a(entry),
      .b(addend),
      .sum(total)
    );

    icp_clock_gate u_gate (.clk(clk), .en(select_4[j] | entry_clear), .scan_en(scan_en), .gclk(entry_clock));

    always_ff @(posedge entry_clock) begin
      entry <= total & {64{~entry_clear}};
    end

    assign out_acc[j] = entry;
  end

  // Check the sign of each sum one cycle later
  logic                   mark_5;
  logic [ENTRY_COUNT-1:0] select_5;
  logic                   clear_5;
  logic                   old_sign_5;
  logic                   addend_sign_5;
  logic                   new_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_5 <= '0;
      mark_5 <= 1'b0;
      clear_5 <= 1'b0;
    end else begin
      select_5 <= select_4;
      mark_5 <= mark_4;
      clear_5 <= clear_4;
    end
  end

  always_ff @(posedge clk) begin
    old_sign_5 <= 1'b0;
    for (int j = 0; j < ENTRY_COUNT; j++) begin
      if (select_4[j]) begin
        old_sign_5 <= out_acc[j][63];
      end
    end
    addend_sign_5 <= product_4[47];
  end

  always_comb begin
    new_sign = 1'b0;
    for (int j = 0; j < ENTRY_COUNT; j++) begin
      if (select_5[j]) begin
        new_sign = out_acc[j][63];
      end
    end
  end

  // Keep the overflow bits sticky until the next clear
  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRY_COUNT; j++) begin
      if (clear_5) begin
        out_overflow[j] <= 1'b0;
      end else if (select_5[j] && old_sign_5 == addend_sign_5 && new_sign != old_sign_5) begin
        out_overflow[j] <= 1'b1;
      end
    end
  end

  // Report the marker once its overflow bits are final
  always_ff @(posedge clk) begin
    if (rst) begin
      out_mark <= 1'b0;
    end else begin
      out_mark <= mark_5;
    end
  end

endmodule
