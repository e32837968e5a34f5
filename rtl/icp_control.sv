// Iteration control and core resets

module icp_control #(
  parameter int MAC_CELLS = 7
) (
  input  logic                clk,
  input  logic                rst_core_n,
  input  logic                scan_en,
  output logic                rst,
  output logic                rst_port,
  output logic                core_reset,
  input  logic                ring_reset,
  input  logic                start_toggle,
  output logic                done_toggle,
  input  icp_pkg::icp_cfg_t   ring_cfg,
  output icp_pkg::icp_cfg_t   cfg,
  output logic                begin_frame,
  input  logic                src_head_valid,
  input  icp_pkg::icp_slot_t  src_head,
  input  logic                src_head_ends_row,
  output logic                src_pop,
  input  logic [9:0]          rows_complete,
  input  logic                rows_ended,
  input  logic                tgt_done,
  input  logic                eof_done,
  output logic                out_stb,
  output icp_pkg::icp_slot_t  out_slot,
  output logic                iter_done
);

  localparam int PHASES = 56 / MAC_CELLS;
  localparam int COUNT_W = $clog2(PHASES);

  // Synchronize the core reset pin and the ring reset
  logic reset_pin;
  logic ring_in_reset;
  logic reset_request;
  logic reset_late;

  icp_sync #(.STAGES(2)) u_reset_sync (.clk(clk), .d(!rst_core_n), .q(reset_pin));
  icp_sync #(.STAGES(2)) u_ring_reset_sync (.clk(clk), .d(ring_reset), .q(ring_in_reset));

  assign reset_request = reset_pin | ring_in_reset;
  assign core_reset = reset_pin;

  // Enter reset one cycle after the ports close and leave it one cycle before they open
  always_ff @(posedge clk) begin
    rst <= reset_request;
    reset_late <= rst;
  end

  assign rst_port = reset_request | rst | reset_late;

  // Receive the START toggle, following it while either side is in reset
  logic start_sync;
  logic start_seen;
  logic start_event;

  icp_sync #(.STAGES(2)) u_start_sync (.clk(clk), .d(start_toggle), .q(start_sync));

  always_ff @(posedge clk) begin
    start_seen <= start_sync;
  end

  assign start_event = !rst && !reset_request && start_sync != start_seen;

  // Copy the configuration on the START edge
  logic cfg_clock;

  icp_clock_gate u_cfg_gate (.clk(clk), .en(start_event), .scan_en(scan_en), .gclk(cfg_clock));

  always_ff @(posedge cfg_clock) begin
    cfg <= ring_cfg;
  end

  // Sequence the iteration
  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    OPEN,
    RUN,
    DRAIN
  } state_t;

  state_t state;

  logic                 issue;
  logic                 slot_ends_row;
  logic [COUNT_W-1:0]   cooldown;
  logic [8:0]           need_row;
  logic [8:0]           need_row_next;
  logic [8:0]           last_row;
  logic                 admitted;
  logic                 eof_done_seen;

  // Derive the frame's last row once the configuration is in
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      last_row <= cfg.height - 1'b1;
    end
  end

  // Judge admission one cycle late, which is safe because the next row's need changes at least two cycles
  // before its first slot and complete rows only grow
  always_ff @(posedge clk) begin
    if (rst || begin_frame) begin
      admitted <= 1'b0;
    end else begin
      admitted <= rows_ended || rows_complete > 10'(need_row);
    end
  end
  assign issue = state == RUN && cooldown == '0 && src_head_valid && admitted;
  assign slot_ends_row = src_head_ends_row;
  assign src_pop = issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      begin_frame <= 1'b0;
      iter_done <= 1'b0;
      done_toggle <= 1'b0;
      cooldown <= '0;
    end else begin
      begin_frame <= 1'b0;
      case (state)
        IDLE: begin
          if (start_event) begin
            state <= LOAD;
            iter_done <= 1'b0;
          end
        end
        LOAD: begin
          state <= OPEN;
        end
        OPEN: begin
          begin_frame <= 1'b1;
          state <= RUN;
        end
        RUN: begin
          if (issue && src_head.eof) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (eof_done_seen && tgt_done) begin
            state <= IDLE;
            iter_done <= 1'b1;
            done_toggle <= !done_toggle;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (issue) begin
        cooldown <= COUNT_W'(PHASES - 1);
      end else if (cooldown != '0) begin
        cooldown <= cooldown - 1'b1;
      end
    end
  end

  // Remember that the frame marker has left the accumulator
  always_ff @(posedge clk) begin
    if (rst || begin_frame) begin
      eof_done_seen <= 1'b0;
    end else if (eof_done) begin
      eof_done_seen <= 1'b1;
    end
  end

  // Track the last target row that the next source row needs
  always_ff @(posedge clk) begin
    if (state == OPEN) begin
      need_row <= (9'(cfg.lead) < last_row) ? 9'(cfg.lead) : last_row;
      need_row_next <= (9'(cfg.lead) + 9'd1 < last_row) ? 9'(cfg.lead) + 9'd1 : last_row;
    end else if (issue && slot_ends_row) begin
      need_row <= need_row_next;
      need_row_next <= (need_row_next < last_row) ? need_row_next + 9'd1 : last_row;
    end
  end

  // Hand the slot to the transform
  logic slot_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_stb <= 1'b0;
    end else begin
      out_stb <= issue;
    end
  end

  icp_clock_gate u_slot_gate (.clk(clk), .en(issue), .scan_en(scan_en), .gclk(slot_clock));

  always_ff @(posedge slot_clock) begin
    out_slot <= src_head;
  end

endmodule
