// Single-port 2048 x 39 SRAM, simulation model

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] mem [2048];

  // An X on the address or write enable of an enabled cycle poisons the whole array, as on silicon.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(addr_in) || $isunknown(we_in)) begin
        for (int k = 0; k < 2048; k++) begin
          mem[k] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      for (int k = 0; k < 2048; k++) begin
        mem[k] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
