// Register ring node

module icp_ring_node #(
  parameter logic [7:0] NODE_ID = 8'd1
) (
  input  logic               clk,
  input  logic               rst_ring_n,
  input  logic               scan_en,
  output logic               ring_reset,
  input  logic               core_reset,
  input  logic               ring_in_valid,
  input  logic               ring_in_sop,
  input  logic [31:0]        ring_in_data,
  output logic               ring_out_valid,
  output logic               ring_out_sop,
  output logic [31:0]        ring_out_data,
  output logic               start_toggle,
  input  logic               done_toggle,
  output icp_pkg::icp_cfg_t  cfg,
  output logic [6:0]         result_index,
  input  logic [31:0]        result_data,
  input  logic               result_overflow
);

  localparam logic [31:0] BLOCK_ID = 32'h4D49_4350;

  // Register indices
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ROT = 8'h03;
  localparam logic [7:0] ADDR_TRANS = 8'h0C;
  localparam logic [7:0] ADDR_FX = 8'h0F;
  localparam logic [7:0] ADDR_FY = 8'h10;
  localparam logic [7:0] ADDR_CX = 8'h11;
  localparam logic [7:0] ADDR_CY = 8'h12;
  localparam logic [7:0] ADDR_HEIGHT = 8'h13;
  localparam logic [7:0] ADDR_LEAD = 8'h14;
  localparam logic [7:0] ADDR_DEPTH_GATE = 8'h15;
  localparam logic [7:0] ADDR_NORMAL_GATE = 8'h16;
  localparam logic [7:0] ADDR_INTENSITY_GATE = 8'h17;
  localparam logic [7:0] ADDR_SHIFT_GEO = 8'h18;
  localparam logic [7:0] ADDR_SHIFT_PHO = 8'h19;
  localparam logic [7:0] ADDR_WEIGHT_GEO = 8'h1A;
  localparam logic [7:0] ADDR_WEIGHT_PHO = 8'h1B;
  localparam logic [7:0] ADDR_RESULT_FIRST = 8'h20;
  localparam logic [7:0] ADDR_RESULT_LAST = 8'h24;
  localparam logic [7:0] ADDR_ENTRY_FIRST = 8'h40;
  localparam logic [7:0] ADDR_ENTRY_LAST = 8'h77;

  // Synchronize the ring reset pin and the core reset
  logic core_in_reset;

  icp_sync #(.STAGES(2)) u_reset_sync (.clk(clk), .d(!rst_ring_n), .q(ring_reset));
  icp_sync #(.STAGES(2)) u_core_reset_sync (.clk(clk), .d(core_reset), .q(core_in_reset));

  logic rst;

  assign rst = ring_reset;

  // Register the ring input
  logic        in_valid;
  logic        in_sop;
  logic [31:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_sop <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_sop <= ring_in_valid & ring_in_sop;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // Remember the header of the word pair
  logic       header_seen;
  logic       header_write;
  logic       header_match;
  logic [7:0] header_address;
  logic       packet;
  logic       packet_read;
  logic       packet_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_seen <= 1'b0;
    end else begin
      header_seen <= in_valid & in_sop;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_sop) begin
      header_write <= in_data[31];
      header_match <= in_data[23:16] == NODE_ID;
      header_address <= in_data[7:0];
    end
  end

  assign packet = header_seen && header_match && in_valid && !in_sop;
  assign packet_read = packet && !header_write;
  assign packet_write = packet && header_write;
  assign result_index = header_address[6:0];

  // Status
  logic busy;
  logic results_valid;
  logic refused;
  logic status_read;
  logic overflow_seen;

  assign status_read = packet_read && header_address == ADDR_STATUS;
  assign overflow_seen = results_valid && result_overflow;

  // Receive the done toggle, following it while either side is in reset
  logic done_sync;
  logic done_seen;
  logic done_event;

  icp_sync #(.STAGES(2)) u_done_sync (.clk(clk), .d(done_toggle), .q(done_sync));

  always_ff @(posedge clk) begin
    done_seen <= done_sync;
  end

  assign done_event = !rst && !core_in_reset && done_sync != done_seen;

  // Judge a write
  logic is_config;
  logic write_accepted;
  logic write_refused;
  logic start_request;
  logic config_write;

  assign is_config = header_address >= ADDR_ROT && header_address <= ADDR_WEIGHT_PHO;

  always_comb begin
    write_accepted = 1'b0;
    start_request = 1'b0;
    if (header_address == ADDR_CONTROL) begin
      if (in_data[0]) begin
        write_accepted = !busy && !core_in_reset;
        start_request = write_accepted;
      end else begin
        write_accepted = 1'b1;
      end
    end else if (is_config && !busy) begin
      if (header_address == ADDR_HEIGHT) begin
        write_accepted = in_data[8:0] >= 9'd1 && in_data[8:0] <= 9'(icp_pkg::MAX_HEIGHT);
      end else if (header_address == ADDR_LEAD) begin
        write_accepted = in_data[4:0] >= 5'd1 && in_data[4:0] <= 5'd21;
      end else begin
        write_accepted = 1'b1;
      end
    end
  end

  assign write_refused = packet_write && !write_accepted;
  assign config_write = packet_write && write_accepted && is_config;

  // Update the status and the START toggle
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      results_valid <= 1'b0;
      refused <= 1'b0;
      start_toggle <= 1'b0;
    end else begin
      if (write_refused) begin
        refused <= 1'b1;
      end else if (status_read) begin
        refused <= 1'b0;
      end
      if (core_in_reset) begin
        busy <= 1'b0;
        results_valid <= 1'b0;
      end else if (packet_write && start_request) begin
        busy <= 1'b1;
        results_valid <= 1'b0;
        start_toggle <= !start_toggle;
      end else if (done_event && busy) begin
        busy <= 1'b0;
        results_valid <= 1'b1;
      end
    end
  end

  // Configuration registers
  logic config_clock;

  icp_clock_gate u_config_gate (.clk(clk), .en(config_write | rst), .scan_en(scan_en), .gclk(config_clock));

  always_ff @(posedge config_clock) begin
    if (rst) begin
      for (int k = 0; k < 9; k++) begin
        cfg.rot[k] <= (k % 4 == 0) ? 18'h10000 : 18'h00000;
      end
      cfg.trans <= '0;
      cfg.fx <= 16'h1000;
      cfg.fy <= 16'h1000;
      cfg.cx <= 18'h0A000;
      cfg.cy <= 18'h07800;
      cfg.height <= 9'd240;
      cfg.lead <= 5'd11;
      cfg.depth_gate <= 20'd1600;
      cfg.normal_gate <= 16'sd11585;
      cfg.intensity_gate <= 12'd4095;
      cfg.shift_geo <= 5'd14;
      cfg.shift_pho <= 5'd8;
      cfg.weight_geo <= 16'd256;
      cfg.weight_pho <= 16'd256;
    end else begin
      for (int k = 0; k < 9; k++) begin
        if (header_address == ADDR_ROT + 8'(k)) begin
          cfg.rot[k] <= in_data[17:0];
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (header_address == ADDR_TRANS + 8'(k)) begin
          cfg.trans[k] <= in_data[23:0];
        end
      end
      case (header_address)
        ADDR_FX: cfg.fx <= in_data[15:0];
        ADDR_FY: cfg.fy <= in_data[15:0];
        ADDR_CX: cfg.cx <= in_data[17:0];
        ADDR_CY: cfg.cy <= in_data[17:0];
        ADDR_HEIGHT: cfg.height <= in_data[8:0];
        ADDR_LEAD: cfg.lead <= in_data[4:0];
        ADDR_DEPTH_GATE: cfg.depth_gate <= in_data[19:0];
        ADDR_NORMAL_GATE: cfg.normal_gate <= in_data[15:0];
        ADDR_INTENSITY_GATE: cfg.intensity_gate <= in_data[11:0];
        ADDR_SHIFT_GEO: cfg.shift_geo <= in_data[4:0];
        ADDR_SHIFT_PHO: cfg.shift_pho <= in_data[4:0];
        ADDR_WEIGHT_GEO: cfg.weight_geo <= in_data[15:0];
        ADDR_WEIGHT_PHO: cfg.weight_pho <= in_data[15:0];
        default: begin
        end
      endcase
    end
  end

  // Read a register
  logic [31:0] read_value;
  logic        is_result;
  logic [17:0] rot_field;
  logic [23:0] trans_field;

  // Pick the rotation and translation fields, reading only listed elements
  always_comb begin
    rot_field = '0;
    for (int k = 0; k < 9; k++) begin
      if (header_address == ADDR_ROT + 8'(k)) begin
        rot_field = cfg.rot[k];
      end
    end
    trans_field = '0;
    for (int k = 0; k < 3; k++) begin
      if (header_address == ADDR_TRANS + 8'(k)) begin
        trans_field = cfg.trans[k];
      end
    end
  end

  assign is_result = (header_address >= ADDR_RESULT_FIRST && header_address <= ADDR_RESULT_LAST) ||
                     (header_address >= ADDR_ENTRY_FIRST && header_address <= ADDR_ENTRY_LAST);

  always_comb begin
    read_value = '0;
    if (is_result) begin
      if (results_valid) begin
        read_value = result_data;
      end
    end else if (header_address >= ADDR_ROT && header_address < ADDR_TRANS) begin
      read_value = {{14{rot_field[17]}}, rot_field};
    end else if (header_address >= ADDR_TRANS && header_address < ADDR_FX) begin
      read_value = {{8{trans_field[23]}}, trans_field};
    end else begin
      case (header_address)
        ADDR_ID: read_value = BLOCK_ID;
        ADDR_STATUS: read_value = {27'd0, overflow_seen, refused, core_in_reset, results_valid, busy};
        ADDR_FX: read_value = 32'(cfg.fx);
        ADDR_FY: read_value = 32'(cfg.fy);
        ADDR_CX: read_value = 32'(cfg.cx);
        ADDR_CY: read_value = 32'(cfg.cy);
        ADDR_HEIGHT: read_value = 32'(cfg.height);
        ADDR_LEAD: read_value = 32'(cfg.lead);
        ADDR_DEPTH_GATE: read_value = 32'(cfg.depth_gate);
        ADDR_NORMAL_GATE: read_value = {{16{cfg.normal_gate[15]}}, cfg.normal_gate};
        ADDR_INTENSITY_GATE: read_value = 32'(cfg.intensity_gate);
        ADDR_SHIFT_GEO: read_value = 32'(cfg.shift_geo);
        ADDR_SHIFT_PHO: read_value = 32'(cfg.shift_pho);
        ADDR_WEIGHT_GEO: read_value = 32'(cfg.weight_geo);
        ADDR_WEIGHT_PHO: read_value = 32'(cfg.weight_pho);
        default: read_value = '0;
      endcase
    end
  end

  // Drop the words ahead of the first header after a reset.
  // A data word whose header was lost would otherwise reach a downstream node still waiting for that header's data.
  logic aligned;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
    end else if (in_sop) begin
      aligned <= 1'b1;
    end
  end

  // Pass every word on two cycles later, with the value of a read
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
    end else begin
      ring_out_valid <= in_valid & (aligned | in_sop);
      ring_out_sop <= in_sop;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= packet_read ? read_value : in_data;
  end

endmodule
