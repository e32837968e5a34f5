// Sum-of-products unit test

module tb_mul_sum #(
  parameter int TERMS = 2,
  parameter int A_W = 25,
  parameter int B_W = 17,
  parameter int OUT_W = 46,
  parameter int LATENCY = 2
);

  localparam logic [OUT_W-1:0] BIAS = OUT_W'(123457);
  localparam int CASES = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic [TERMS-1:0][A_W-1:0] in_a;
  logic [TERMS-1:0][B_W-1:0] in_b;
  logic [TERMS-1:0] in_negate;
  logic [OUT_W-1:0] in_addend;
  logic [OUT_W-1:0] out_sum;
  logic [OUT_W-1:0] expected [$];
  int errors = 0;
  int checked = 0;

  icp_mul_sum #(
    .TERMS  (TERMS),
    .A_W    (A_W),
    .B_W    (B_W),
    .OUT_W  (OUT_W),
    .LATENCY (LATENCY),
    .BIAS   (BIAS)
  ) u_dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_a      (in_a),
    .in_b      (in_b),
    .in_negate (in_negate),
    .in_addend (in_addend),
    .out_sum   (out_sum)
  );

  always #1 clk = ~clk;

  function automatic logic [A_W-1:0] corner_a(input int pick);
    case (pick)
      0: return {1'b1, {(A_W - 1){1'b0}}};
      1: return {1'b0, {(A_W - 1){1'b1}}};
      2: return '1;
      3: return '0;
      default: return A_W'({$urandom, $urandom});
    endcase
  endfunction

  function automatic logic [B_W-1:0] corner_b(input int pick);
    case (pick)
      0: return {1'b1, {(B_W - 1){1'b0}}};
      1: return {1'b0, {(B_W - 1){1'b1}}};
      2: return '1;
      3: return '0;
      default: return B_W'($urandom);
    endcase
  endfunction

  // Compare each result with the exact sum, LATENCY cycles after its input
  logic [LATENCY:0] pipe_valid;

  always_ff @(posedge clk) begin
    pipe_valid <= {pipe_valid[LATENCY-1:0], in_valid};
    if (pipe_valid[LATENCY - 1]) begin
      if (out_sum !== expected[0]) begin
        errors++;
        if (errors < 10) begin
          $display("mul_sum mismatch: got %h expected %h", out_sum, expected[0]);
        end
      end
      void'(expected.pop_front());
      checked++;
    end
  end

  initial begin
    logic signed [127:0] sum;
    pipe_valid = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int index = 0; index < CASES; index++) begin
      @(negedge clk);
      in_valid = ($urandom % 4) != 0;
      sum = 128'(signed'(BIAS));
      for (int term = 0; term < TERMS; term++) begin
        in_a[term] = corner_a($urandom % 12);
        in_b[term] = corner_b($urandom % 12);
        in_negate[term] = 1'($urandom);
        if (in_negate[term]) begin
          sum = sum - 128'(signed'(in_a[term])) * 128'(signed'(in_b[term]));
        end else begin
          sum = sum + 128'(signed'(in_a[term])) * 128'(signed'(in_b[term]));
        end
      end
      in_addend = OUT_W'({$urandom, $urandom});
      sum = sum + 128'(signed'(in_addend));
      if (in_valid) begin
        expected.push_back(sum[OUT_W-1:0]);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 4) @(negedge clk);
    if (errors == 0 && checked > CASES / 2 && expected.size() == 0) begin
      $display("PASS mul_sum: %0d sums checked", checked);
    end else begin
      $display("FAIL mul_sum: %0d errors in %0d sums", errors, checked);
    end
    $finish;
  end

endmodule
