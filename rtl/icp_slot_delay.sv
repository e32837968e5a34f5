// Slot-rate hold chain

module icp_slot_delay #(
  parameter int WIDTH = 8,
  parameter int P = 4,
  parameter int FROM = 0,
  parameter int TO = 1,
  parameter bit HOLD = 1'b1,
  parameter int LAST = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst,
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LAST:0]    timeline,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // Hops every P cycles from FROM, and with HOLD a last one in cycle TO - 1. Slots come at least P cycles
  // apart, so each hop keeps its slot's value for P cycles.
  localparam int SPAN = TO - 1 - FROM;
  localparam int STEPS = HOLD ? (SPAN + P - 1) / P : SPAN / P;
  localparam int HOPS = STEPS + 1;

  function automatic int hop_cycle(input int hop);
    if (HOLD && hop == HOPS - 1) begin
      return TO - 1;
    end
    return FROM + hop * P;
  endfunction

  // Markers are reset and stay on the free-running clock; data hops are gated
  for (genvar hop = 0; hop < HOPS; hop++) begin : chain
    logic [WIDTH-1:0] value;
    logic [WIDTH-1:0] source;

    if (hop == 0) begin : first
      assign source = in_data;
    end else begin : later
      assign source = chain[hop-1].value;
    end

    if (RESET) begin : marker
      always_ff @(posedge clk) begin
        if (rst) begin
          value <= '0;
        end else if (timeline[hop_cycle(hop)]) begin
          value <= source;
        end
      end
    end else begin : data
      logic gclk;

      icp_clock_gate u_gate (
        .clk     (clk),
        .en      (timeline[hop_cycle(hop)]),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        value <= source;
      end
    end
  end

  assign out_data = chain[HOPS-1].value;

endmodule
