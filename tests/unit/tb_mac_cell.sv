// Multiply-accumulate cell unit test

module tb_mac_cell #(
  parameter int MAC_CELLS = 14
);

  localparam int ENTRY_COUNT = 28 / MAC_CELLS;
  localparam int PHASES = 56 / MAC_CELLS;
  localparam int PHASE_W = $clog2(PHASES);
  localparam int WRAP_ADDS = 140000;

  logic                       clk = 1'b0;
  logic                       rst = 1'b1;
  logic                       clear = 1'b0;
  logic                       in_valid = 1'b0;
  logic [PHASE_W-1:0]         in_phase = '0;
  logic                       in_mark = 1'b0;
  logic [32:0]                in_x = '0;
  logic [15:0]                in_y = '0;
  logic [ENTRY_COUNT-1:0][63:0] out_acc;
  logic [ENTRY_COUNT-1:0]     out_overflow;
  logic                       out_mark;

  icp_mac_cell #(.MAC_CELLS(MAC_CELLS)) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .clear(clear),
    .in_valid(in_valid),
    .in_phase(in_phase),
    .in_mark(in_mark),
    .in_x(in_x),
    .in_y(in_y),
    .out_acc(out_acc),
    .out_overflow(out_overflow),
    .out_mark(out_mark)
  );

  always #1 clk = ~clk;

  logic [63:0]            reference [ENTRY_COUNT];
  logic [ENTRY_COUNT-1:0] reference_overflow;
  int                     errors = 0;
  int                     products = 0;
  int                     marks_seen = 0;
  bit                     corrupt = 0;

  // Add one product to the reference entry
  task automatic reference_add(input int entry, input logic signed [15:0] x, input logic signed [15:0] y,
                               input logic [15:0] w);
    logic signed [63:0] product;
    logic [63:0]        sum;
    product = 64'(signed'({1'b0, w})) * 64'(x) * 64'(y);
    if (corrupt && products == 1000) begin
      product = product + 1;
    end
    sum = reference[entry] + product;
    if (reference[entry][63] == product[63] && sum[63] != product[63]) begin
      reference_overflow[entry] = 1'b1;
    end
    reference[entry] = sum;
    products++;
  endtask

  // Present the weighted operand w x and y to the cell for one cycle, driving on the falling edge
  task automatic issue(input int phase, input logic signed [15:0] x, input logic signed [15:0] y,
                       input logic [15:0] w, input bit mark);
    in_valid = 1'b1;
    in_phase = PHASE_W'(phase);
    in_x = 33'(signed'({1'b0, w}) * x);
    in_y = y;
    in_mark = mark;
    reference_add(phase / 2, x, y, w);
    @(negedge clk);
    in_valid = 1'b0;
    in_mark = 1'b0;
  endtask

  // Compare every entry and overflow bit with the reference
  task automatic compare(input string what);
    for (int j = 0; j < ENTRY_COUNT; j++) begin
      if (out_acc[j] !== reference[j]) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR %s: entry %0d is %h, expected %h", what, j, out_acc[j], reference[j]);
        end
      end
    end
    if (out_overflow !== reference_overflow) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR %s: overflow %b, expected %b", what, out_overflow, reference_overflow);
      end
    end
  endtask

  // Pick an operand, often at the ends of its range
  function automatic logic [15:0] operand();
    case ($urandom_range(0, 7))
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h0000;
      3: return 16'hFFFF;
      default: return 16'($urandom());
    endcase
  endfunction

  // Clear the cell and the reference
  task automatic clear_all();
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    for (int j = 0; j < ENTRY_COUNT; j++) begin
      reference[j] = '0;
    end
    reference_overflow = '0;
    repeat (10) @(negedge clk);
  endtask

  // Wait for the marker and check the entries at once
  task automatic expect_mark(input string what);
    int waited;
    waited = 0;
    while (!out_mark && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (!out_mark) begin
      errors++;
      $display("ERROR %s: no marker", what);
    end else begin
      marks_seen++;
      compare(what);
    end
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    $display("mac cell test at MAC_CELLS %0d: %0d entries, %0d phases%s", MAC_CELLS, ENTRY_COUNT, PHASES,
             corrupt ? ", reference corrupted" : "");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    clear_all();
    compare("after clear");

    // Run random slots in phase order, marking the last product of each burst
    for (int burst = 0; burst < 200; burst++) begin
      int slots;
      slots = $urandom_range(1, 8);
      for (int s = 0; s < slots; s++) begin
        for (int p = 0; p < PHASES; p++) begin
          issue(p, operand(), operand(), operand(), s == slots - 1 && p == PHASES - 1);
        end
        repeat ($urandom_range(0, 2)) @(negedge clk);
      end
      expect_mark($sformatf("burst %0d", burst));
    end
    $display("random bursts: %0d products, %0d markers, %0d errors", products, marks_seen, errors);

    // Run products in random phase order with gaps
    for (int k = 0; k < 5000; k++) begin
      issue($urandom_range(0, PHASES - 1), operand(), operand(), operand(), k == 4999);
      if ($urandom_range(0, 3) == 0) begin
        @(negedge clk);
      end
    end
    expect_mark("random phases");
    $display("random phases: %0d products, %0d errors", products, errors);

    // Wrap the last entry upwards and the first downwards
    clear_all();
    for (int k = 0; k < WRAP_ADDS; k++) begin
      issue(PHASES - 1, 16'sh8000, 16'sh8000, 16'hFFFF, 1'b0);
    end
    for (int k = 0; k < WRAP_ADDS; k++) begin
      issue(0, 16'sh8000, 16'sh7FFF, 16'hFFFF, k == WRAP_ADDS - 1);
    end
    expect_mark("wrap");
    if (reference_overflow[0] !== 1'b1 || reference_overflow[ENTRY_COUNT-1] !== 1'b1) begin
      errors++;
      $display("ERROR wrap: the reference did not wrap");
    end
    $display("wrap: %0d products, overflow %b, %0d errors", products, out_overflow, errors);

    // Clear again and check that everything returns to zero
    clear_all();
    compare("final clear");

    if (errors == 0) begin
      $display("PASS mac cell at MAC_CELLS %0d", MAC_CELLS);
    end else begin
      $display("FAIL mac cell at MAC_CELLS %0d: %0d errors", MAC_CELLS, errors);
    end
    $finish;
  end

endmodule
