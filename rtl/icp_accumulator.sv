// Normal equation accumulator

module icp_accumulator #(
  parameter int MAC_CELLS = 14
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   in_stb,
  input  logic [6:0][15:0]       in_a,
  input  logic [6:0][15:0]       in_b,
  input  logic [15:0]            in_w_geo,
  input  logic [15:0]            in_w_pho,
  input  logic                   in_geo_in,
  input  logic                   in_pho_in,
  input  logic                   in_reject,
  input  logic                   in_eof,
  input  logic [1:0]             frame_status,
  input  logic [6:0]             result_index,
  output logic [31:0]            result_data,
  output logic                   eof_done
);

  localparam int ENTRY_COUNT = icp_pkg::ENTRIES / MAC_CELLS;
  localparam int PHASES = 56 / MAC_CELLS;
  localparam int PHASE_W = $clog2(PHASES);
  localparam int GROUPS = (MAC_CELLS + 3) / 4;

  // Give the row index i of upper-triangle entry e
  function automatic int entry_row(input int e);
    int i;
    i = 0;
    while (e >= 7 - i) begin
      e = e - (7 - i);
      i++;
    end
    return i;
  endfunction

  // Give the column index j of upper-triangle entry e
  function automatic int entry_column(input int e);
    int i;
    i = 0;
    while (e >= 7 - i) begin
      e = e - (7 - i);
      i++;
    end
    return i + e;
  endfunction

  // Register the narrowed rows
  logic                 row_valid;
  logic                 row_eof;
  logic                 row_clock;
  logic [6:0][15:0]     row_a;
  logic [6:0][15:0]     row_b;
  logic [15:0]          row_w_geo;
  logic [15:0]          row_w_pho;
  logic                 row_geo_in;
  logic                 row_pho_in;
  logic                 row_reject;
  logic                 clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      row_eof <= 1'b0;
      clear_row <= 1'b0;
    end else begin
      row_valid <= in_stb;
      row_eof <= in_stb & in_eof;
      clear_row <= clear;
    end
  end

  icp_clock_gate u_row_gate (.clk(clk), .en(in_stb), .scan_en(scan_en), .gclk(row_clock));

  always_ff @(posedge row_clock) begin
    row_a <= in_a;
    row_b <= in_b;
    row_w_geo <= in_w_geo;
    row_w_pho <= in_w_pho;
    row_geo_in <= in_geo_in;
    row_pho_in <= in_pho_in;
    row_reject <= in_reject;
  end

  // Count inliers and rejects
  logic        counter_clock;
  logic [31:0] inliers_geo;
  logic [31:0] inliers_pho;
  logic [31:0] rejects;

  icp_clock_gate u_counter_gate (.clk(clk), .en(row_valid | clear_row), .scan_en(scan_en), .gclk(counter_clock));

  always_ff @(posedge counter_clock) begin
    if (clear_row) begin
      inliers_geo <= '0;
      inliers_pho <= '0;
      rejects <= '0;
    end else begin
      inliers_geo <= inliers_geo + 32'(row_geo_in);
      inliers_pho <= inliers_pho + 32'(row_pho_in);
      rejects <= rejects + 32'(row_reject);
    end
  end

  // Fan the row out, one copy for each group of cells
  logic [GROUPS-1:0]             group_active;
  logic [GROUPS-1:0][PHASE_W-1:0] group_phase;
  logic [GROUPS-1:0]             group_eof;
  logic [GROUPS-1:0]             group_clear;
  logic [GROUPS-1:0][6:0][15:0]  group_a;
  logic [GROUPS-1:0][6:0][15:0]  group_b;
  logic [GROUPS-1:0][15:0]       group_w_geo;
  logic [GROUPS-1:0][15:0]       group_w_pho;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic             group_clock;
    logic [6:0][15:0] copy_a;
    logic [6:0][15:0] copy_b;
    logic [15:0]      copy_w_geo;
    logic [15:0]      copy_w_pho;

    always_ff @(posedge clk) begin
      if (rst) begin
        group_active[g] <= 1'b0;
        group_phase[g] <= '0;
        group_eof[g] <= 1'b0;
        group_clear[g] <= 1'b0;
      end else begin
        group_clear[g] <= clear_row;
        if (row_valid) begin
          group_active[g] <= 1'b1;
          group_phase[g] <= '0;
          group_eof[g] <= row_eof;
        end else if (group_active[g]) begin
          group_phase[g] <= group_phase[g] + 1'b1;
          if (32'(group_phase[g]) == PHASES - 1) begin
            group_active[g] <= 1'b0;
            group_eof[g] <= 1'b0;
          end
        end
      end
    end

    icp_clock_gate u_gate (.clk(clk), .en(row_valid), .scan_en(scan_en), .gclk(group_clock));

    always_ff @(posedge group_clock) begin
      copy_a <= row_a;
      copy_b <= row_b;
      copy_w_geo <= row_w_geo;
      copy_w_pho <= row_w_pho;
    end

    assign group_a[g] = copy_a;
    assign group_b[g] = copy_b;
    assign group_w_geo[g] = copy_w_geo;
    assign group_w_pho[g] = copy_w_pho;
  end

  // Pick each cell's operands by phase and accumulate
  logic [MAC_CELLS-1:0][ENTRY_COUNT-1:0][63:0] cell_acc;
  logic [MAC_CELLS-1:0][ENTRY_COUNT-1:0]       cell_overflow;
  logic [MAC_CELLS-1:0]                        cell_mark;

  for (genvar k = 0; k < MAC_CELLS; k++) begin : g_cell
    localparam int G = k * GROUPS / MAC_CELLS;
    logic [PHASES-1:0][15:0] choice_x;
    logic [PHASES-1:0][15:0] choice_y;
    logic [PHASES-1:0][15:0] choice_w;
    logic                    last_phase;

    for (genvar p = 0; p < PHASES; p++) begin : g_phase
      localparam int E = k * ENTRY_COUNT + p / 2;
      localparam int I = entry_row(E);
      localparam int J = entry_column(E);
      if (p % 2 == 0) begin : g_geometric
        assign choice_x[p] = group_a[G][I];
        assign choice_y[p] = group_a[G][J];
        assign choice_w[p] = group_w_geo[G];
      end else begin : g_photometric
        assign choice_x[p] = group_b[G][I];
        assign choice_y[p] = group_b[G][J];
        assign choice_w[p] = group_w_pho[G];
      end
    end

    assign last_phase = 32'(group_phase[G]) == PHASES - 1;

    icp_mac_cell #(.MAC_CELLS(MAC_CELLS)) u_cell (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .clear(group_clear[G]),
      .in_valid(group_active[G]),
      .in_phase(group_phase[G]),
      .in_mark(group_active[G] & group_eof[G] & last_phase),
      .in_x(choice_x[group_phase[G]]),
      .in_y(choice_y[group_phase[G]]),
      .in_w(choice_w[group_phase[G]]),
      .out_acc(cell_acc[k]),
      .out_overflow(cell_overflow[k]),
      .out_mark(cell_mark[k])
    );
  end

  // Report the end-of-frame marker leaving the cells
  always_ff @(posedge clk) begin
    if (rst) begin
      eof_done <= 1'b0;
    end else begin
      eof_done <= |cell_mark;
    end
  end

  // Select a result word for the ring
  logic [icp_pkg::ENTRIES-1:0][63:0] entries;
  logic [icp_pkg::ENTRIES-1:0]       overflow;

  assign entries = cell_acc;
  assign overflow = cell_overflow;

  always_comb begin
    result_data = '0;
    if (result_index[6]) begin
      if (32'(result_index[5:1]) < icp_pkg::ENTRIES) begin
        result_data = result_index[0] ? entries[result_index[5:1]][63:32] : entries[result_index[5:1]][31:0];
      end
    end else begin
      case (result_index)
        7'h20: result_data = inliers_geo;
        7'h21: result_data = inliers_pho;
        7'h22: result_data = rejects;
        7'h23: result_data = {4'd0, overflow};
        7'h24: result_data = {30'd0, frame_status};
        default: result_data = '0;
      endcase
    end
  end

endmodule
