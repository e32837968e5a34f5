// Multiply-accumulate cell

module icp_mac_cell #(
  parameter int MAC_CELLS = 7,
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
  input  logic [32:0]              in_x,
  input  logic [15:0]              in_y,
  output logic [ENTRY_COUNT-1:0][63:0] out_acc,
  output logic [ENTRY_COUNT-1:0]   out_overflow,
  output logic                     out_mark
);

  // Recode y into radix-4 Booth digits before the operand register
  logic [7:0] digit_one;
  logic [7:0] digit_two;
  logic [7:0] digit_negate;

  for (genvar k = 0; k < 8; k++) begin : g_recode
    logic bit_high;
    logic bit_mid;
    logic bit_low;
    assign bit_high = in_y[2*k+1];
    assign bit_mid = in_y[2*k];
    if (k == 0) begin : g_first
      assign bit_low = 1'b0;
    end else begin : g_next
      assign bit_low = in_y[2*k-1];
    end
    assign digit_one[k] = bit_mid ^ bit_low;
    assign digit_two[k] = (bit_high & ~bit_mid & ~bit_low) | (~bit_high & bit_mid & bit_low);
    assign digit_negate[k] = bit_high;
  end

  // Operand stage
  logic                 valid_0;
  logic [PHASE_W-1:0]   phase_0;
  logic                 mark_0;
  logic                 clock_0;
  logic [32:0]          x_0;
  logic [7:0]           one_0;
  logic [7:0]           two_0;
  logic [7:0]           negate_0;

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
    one_0 <= digit_one;
    two_0 <= digit_two;
    negate_0 <= digit_negate;
  end

  // Sum the rows' sign weights once, so that each row carries its inverted sign bit instead of an extension
  function automatic logic [47:0] sign_constant();
    logic [47:0] total;
    total = '0;
    for (int k = 0; k < 8; k++) begin
      total = total - (48'd1 << (33 + 2 * k));
    end
    return total;
  endfunction

  // Select the partial products, each negation carried in the next row's empty low bits
  logic [8:0][47:0] rows;
  logic [47:0]      row_sum;
  logic [47:0]      row_carry;

  for (genvar k = 0; k < 8; k++) begin : g_partial
    logic [33:0] magnitude;
    logic [33:0] partial;
    assign magnitude = one_0[k] ? {x_0[32], x_0} : (two_0[k] ? {x_0, 1'b0} : 34'd0);
    assign partial = magnitude ^ {34{negate_0[k]}};
    if (k == 0) begin : g_first_row
      assign rows[k] = 48'({~partial[33], partial[32:0]});
    end else begin : g_next_row
      assign rows[k] = (48'({~partial[33], partial[32:0]}) << (2 * k)) | (48'(negate_0[k-1]) << (2 * k - 2));
    end
  end

  assign rows[8] = sign_constant() | (48'(negate_0[7]) << 14);

  icp_csa_tree #(.ROWS(9), .WIDTH(48)) u_tree (
    .rows(rows),
    .sum(row_sum),
    .carry(row_carry)
  );

  // Carry-save stage
  logic                 valid_1;
  logic [PHASE_W-1:0]   phase_1;
  logic                 mark_1;
  logic                 clock_1;
  logic [47:0]          sum_1;
  logic [47:0]          carry_1;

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
    sum_1 <= row_sum;
    carry_1 <= row_carry;
  end

  // Resolve the product and decode the entry select
  logic [ENTRY_COUNT-1:0] select_1;

  for (genvar j = 0; j < ENTRY_COUNT; j++) begin : g_select
    assign select_1[j] = valid_1 && (32'(phase_1) / 2 == j);
  end

  logic                   mark_2;
  logic                   clock_2;
  logic [ENTRY_COUNT-1:0] select_2;
  logic [47:0]            product_2;
  logic                   clear_1;
  logic                   clear_2;

  // Copies of the entry selects, one for each 16-bit quarter of the addend, that hold the adders of the entries not
  // written this cycle at a zero addend. Only the selected entry's adder then follows the product, where all of them
  // did, and each copy drives sixteen gates, so the select reaches the adders as early as the product does.
  logic [ENTRY_COUNT-1:0][3:0] isolate_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_2 <= '0;
      isolate_2 <= '0;
      mark_2 <= 1'b0;
      clear_1 <= 1'b0;
      clear_2 <= 1'b0;
    end else begin
      select_2 <= select_1;
      for (int j = 0; j < ENTRY_COUNT; j++) begin
        isolate_2[j] <= {4{select_1[j]}};
      end
      mark_2 <= mark_1;
      clear_1 <= clear;
      clear_2 <= clear_1;
    end
  end

  icp_clock_gate u_gate_2 (.clk(clk), .en(valid_1), .scan_en(scan_en), .gclk(clock_2));

  always_ff @(posedge clock_2) begin
    product_2 <= sum_1 + carry_1;
  end

  // Accumulate into the selected entry. The product enters sign-extended to one 64-bit prefix add, which is as
  // deep as a 48-bit add with an increment or decrement chosen above it and has no select after the carry.
  logic [63:0] addend;

  assign addend = {{16{product_2[47]}}, product_2};

  for (genvar j = 0; j < ENTRY_COUNT; j++) begin : g_entry
    logic [63:0] entry;
    logic [63:0] entry_addend;
    logic [63:0] entry_sum;
    logic        entry_clock;
    logic        entry_clear;

    // An entry that is not selected adds zero, and its register does not load the sum
    for (genvar q = 0; q < 4; q++) begin : g_isolate
      assign entry_addend[16*q +: 16] = addend[16*q +: 16] & {16{isolate_2[j][q]}};
    end

    // Give each entry its own clear register to keep the clear's fan-out off the adder's path
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_clear <= 1'b0;
      end else begin
        entry_clear <= clear_1;
      end
    end

    // The carry out of bit 63 is not used
    /* verilator lint_off PINCONNECTEMPTY */
    icp_prefix_adder #(.WIDTH(64)) u_adder (
      .a(entry),
      .b(entry_addend),
      .sum(entry_sum),
      .carry_out()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    icp_clock_gate u_gate (.clk(clk), .en(select_2[j] | entry_clear), .scan_en(scan_en), .gclk(entry_clock));

    always_ff @(posedge entry_clock) begin
      entry <= entry_sum & {64{~entry_clear}};
    end

    assign out_acc[j] = entry;
  end

  // Check the sign of each sum one cycle later
  logic                   mark_3;
  logic [ENTRY_COUNT-1:0] select_3;
  logic                   clear_3;
  logic                   old_sign_3;
  logic                   addend_sign_3;
  logic                   new_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_3 <= '0;
      mark_3 <= 1'b0;
      clear_3 <= 1'b0;
    end else begin
      select_3 <= select_2;
      mark_3 <= mark_2;
      clear_3 <= clear_2;
    end
  end

  always_ff @(posedge clk) begin
    old_sign_3 <= 1'b0;
    for (int j = 0; j < ENTRY_COUNT; j++) begin
      if (select_2[j]) begin
        old_sign_3 <= out_acc[j][63];
      end
    end
    addend_sign_3 <= product_2[47];
  end

  always_comb begin
    new_sign = 1'b0;
    for (int j = 0; j < ENTRY_COUNT; j++) begin
      if (select_3[j]) begin
        new_sign = out_acc[j][63];
      end
    end
  end

  // Keep the overflow bits sticky until the next clear
  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRY_COUNT; j++) begin
      if (clear_3) begin
        out_overflow[j] <= 1'b0;
      end else if (select_3[j] && old_sign_3 == addend_sign_3 && new_sign != old_sign_3) begin
        out_overflow[j] <= 1'b1;
      end
    end
  end

  // Report the marker once its overflow bits are final
  always_ff @(posedge clk) begin
    if (rst) begin
      out_mark <= 1'b0;
    end else begin
      out_mark <= mark_3;
    end
  end

endmodule
