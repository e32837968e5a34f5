// Montargis-ICP top-level testbench
`timescale 1ns/1ps

module montargis_icp_tb;

  localparam logic [7:0]  NODE = 8'd1;
  localparam logic [7:0]  NEXT_NODE = 8'd2;
  localparam int          COLS = 320;
  localparam real         RING_PERIOD = 4.0;
  localparam real         RESET_MIN = 40.0;
  localparam int          MAX_ERRORS = 60;

  localparam logic [7:0]  ID = 8'h00;
  localparam logic [7:0]  CONTROL = 8'h01;
  localparam logic [7:0]  STATUS = 8'h02;
  localparam logic [7:0]  HEIGHT = 8'h13;
  localparam logic [7:0]  LEAD = 8'h14;
  localparam logic [7:0]  OVERFLOW_REG = 8'h23;
  localparam logic [31:0] ID_VALUE = 32'h4D49_4350;

  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] RESULTS_VALID = 32'h2;
  localparam logic [31:0] CORE_RESET = 32'h4;
  localparam logic [31:0] REFUSED = 32'h8;
  localparam logic [31:0] OVERFLOW = 32'h10;

  localparam int ACCEPT = 0;
  localparam int REFUSE = 1;
  localparam int EITHER = 2;

  localparam int CORE_ONLY = 0;
  localparam int RING_ONLY = 1;
  localparam int BOTH = 2;

  // Ports
  logic         clk_core;
  logic         clk_ring;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         src_valid;
  logic [127:0] src_data;
  logic         src_ready;
  logic         tgt_valid;
  logic [127:0] tgt_data;
  logic         tgt_ready;
  logic         ring_in_valid;
  logic         ring_in_sop;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic [31:0]  ring_out_data;
  logic         iter_done;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Ring behind the block, through the next node
  logic         rst_next_n;
  logic         next_out_valid;
  logic         next_out_sop;
  logic [31:0]  next_out_data;

  montargis_icp dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .src_valid      (src_valid),
    .src_data       (src_data),
    .src_ready      (src_ready),
    .tgt_valid      (tgt_valid),
    .tgt_data       (tgt_data),
    .tgt_ready      (tgt_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .iter_done      (iter_done),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  icp_tb_ring_node #(.NODE_ID(NEXT_NODE)) next_node (
    .clk       (clk_ring),
    .rst_n     (rst_next_n),
    .in_valid  (ring_out_valid),
    .in_sop    (ring_out_sop),
    .in_data   (ring_out_data),
    .out_valid (next_out_valid),
    .out_sop   (next_out_sop),
    .out_data  (next_out_data)
  );

  icp_tb_ring_agent #(.NODE_ID(NODE), .NEXT_ID(NEXT_NODE), .LATENCY(4)) ring (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .in_valid  (ring_in_valid),
    .in_sop    (ring_in_sop),
    .in_data   (ring_in_data),
    .out_valid (next_out_valid),
    .out_sop   (next_out_sop),
    .out_data  (next_out_data)
  );

  icp_tb_stream_agent #(.NAME("source"), .EOF_BIT(122)) src (
    .clk   (clk_core),
    .valid (src_valid),
    .data  (src_data),
    .ready (src_ready)
  );

  icp_tb_stream_agent #(.NAME("target"), .EOF_BIT(117)) tgt (
    .clk   (clk_core),
    .valid (tgt_valid),
    .data  (tgt_data),
    .ready (tgt_ready)
  );

  // Run settings
  string           test_name = "small";
  string           cases_dir = "tests/cases";
  string           case_list = "";
  int unsigned     seed = 1;
  int              sweep_points = 24;
  int              mac_cells = 7;
  int              slot = 8;
  real             core_period = 0.714;
  longint unsigned rng = 64'h853C_49E6_748F_EA9B;
  longint unsigned clock_rng = 64'hDA94_2042_E4DD_58B5;

  int      errors = 0;
  string   phase = "power-up";
  realtime watchdog_time = 200000.0;
  int      core_cycle = 0;

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    rst_next_n = 1'b0;
  end

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random32() % 10000) / 10000.0;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("ERROR [%0.3f ns] core cycle %0d, %s: %s", $realtime, core_cycle, phase, text);
  endfunction

  function automatic void note(input string text);
    phase = text;
    watchdog_time = $realtime + 50000.0;
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic int total_errors();
    return errors + ring.errors + src.errors + tgt.errors;
  endfunction

  // Allow the current phase this much time
  function automatic void arm(input realtime span);
    watchdog_time = $realtime + span;
  endfunction

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.714;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Offset the ring clock and jitter each half period by up to 15 ps
  initial begin
    real half;
    clk_ring = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    clock_rng = clock_rng ^ (longint'(seed) * 64'h9E37_79B9);
    clock_rng ^= clock_rng << 13;
    clock_rng ^= clock_rng >> 7;
    clock_rng ^= clock_rng << 17;
    #(0.1 + real'(clock_rng % 3800) / 1000.0);
    forever begin
      clock_rng ^= clock_rng << 13;
      clock_rng ^= clock_rng >> 7;
      clock_rng ^= clock_rng << 17;
      half = RING_PERIOD / 2.0 + (real'(clock_rng % 31) - 15.0) / 1000.0;
      #(half);
      clk_ring = ~clk_ring;
    end
  end

  always @(posedge clk_core)
    core_cycle = core_cycle + 1;

  //--------------------------------------------------------------------------
  // Watchdog and error limit
  //--------------------------------------------------------------------------

  initial begin
    forever begin
      #500;
      if ($realtime > watchdog_time) begin
        $display("ERROR [%0.3f ns] watchdog: %s made no progress", $realtime, phase);
        $display("BENCH FAIL: watchdog expired in %s (%0d errors before)", phase, total_errors());
        $finish;
      end
      if (total_errors() > MAX_ERRORS) begin
        $display("BENCH FAIL: more than %0d errors, stopped in %s", MAX_ERRORS, phase);
        $finish;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Iteration and done checks
  //--------------------------------------------------------------------------

  // register model state
  logic [31:0] config_model[256];
  bit          status_busy = 0;
  bit          status_valid = 0;
  bit          status_refused = 0;
  // From release 1.3, REFUSED holds from a refused write until a read of STATUS at this node or a ring reset,
  // and OVERFLOW reads RESULTS_VALID and the last iteration's OVERFLOW register being non-zero. The model of
  // REFUSED is unknown where a test cannot tell whether a write was refused, until the next read of STATUS.
  bit          refused_known = 1;
  bit          status_overflow = 0;

  bit      iter_open = 0;
  realtime iter_kill_time = 1.0e12;
  bit      done_prev = 0;
  bit      done_may_fall = 0;
  realtime done_low_time = 1.0e12;
  realtime done_rise_time = 0.0;
  int      done_rise_cycle = 0;
  int      done_rises = 0;
  bit      core_check_en = 0;
  bit      core_x_check_en = 0;
  int      done_timeout = 4000;

  always @(negedge clk_core) begin
    if (core_x_check_en && $isunknown({src_ready, tgt_ready, iter_done}))
      fail($sformatf("unknown output: src_ready %b tgt_ready %b iter_done %b", src_ready, tgt_ready, iter_done));

    if ($realtime >= iter_kill_time) begin
      iter_open = 0;
      iter_kill_time = 1.0e12;
    end

    if (core_check_en) begin
      if (iter_done && (src_ready || tgt_ready))
        fail($sformatf("iter_done high with src_ready %b tgt_ready %b", src_ready, tgt_ready));

      if (iter_done && !done_prev) begin
        if (!iter_open)
          fail("iter_done rose with no iteration running");
        else if (!src.eof_taken || !tgt.eof_taken)
          fail($sformatf("iter_done rose before the end of frame (source %b, target %b)",
                         src.eof_taken, tgt.eof_taken));
        iter_open = 0;
        done_rise_time = $realtime;
        done_rise_cycle = core_cycle;
        done_rises++;
      end

      if (!iter_done && done_prev) begin
        if (!done_may_fall)
          fail("iter_done fell with no START and no reset");
        done_may_fall = 0;
        done_low_time = 1.0e12;
      end

      if (iter_done && $realtime > done_low_time) begin
        fail("iter_done still high after START or reset");
        done_low_time = 1.0e12;
      end

      if (iter_open && !iter_done && src.eof_taken && tgt.eof_taken &&
          core_cycle > src.eof_cycle + done_timeout && core_cycle > tgt.eof_cycle + done_timeout) begin
        fail($sformatf("iter_done not raised %0d cycles after both ends of frame", done_timeout));
        iter_open = 0;
      end
    end
    done_prev = iter_done;
  end

  // Let iter_done fall by the given time
  function automatic void release_done(input realtime by);
    done_may_fall = 1;
    if (by < done_low_time)
      done_low_time = by;
  endfunction

  // Core reset: ready and iter_done low within 4 cycles, iteration ended
  always @(negedge rst_core_n) begin
    src.close_cycles(4);
    tgt.close_cycles(4);
    if (iter_open && $realtime + 4.0 * core_period < iter_kill_time)
      iter_kill_time = $realtime + 4.0 * core_period;
    if (iter_done || iter_open)
      release_done($realtime + 4.5 * core_period);
    status_busy = 0;
    status_valid = 0;
  end

  // Ring reset: the core sees it within the minimum reset length
  always @(negedge rst_ring_n) begin
    src.close(RESET_MIN);
    tgt.close(RESET_MIN);
    if (iter_open && $realtime + RESET_MIN < iter_kill_time)
      iter_kill_time = $realtime + RESET_MIN;
    if (iter_done || iter_open)
      release_done($realtime + RESET_MIN);
    config_reset();
    status_busy = 0;
    status_valid = 0;
    status_refused = 0;
    refused_known = 1;
  end

  //--------------------------------------------------------------------------
  // Register model
  //--------------------------------------------------------------------------

  function automatic bit is_config(input logic [7:0] addr);
    return addr >= 8'h03 && addr <= 8'h1B;
  endfunction

  function automatic int field_width(input logic [7:0] addr);
    if (addr <= 8'h0B)
      return 18;
    if (addr <= 8'h0E)
      return 24;
    case (addr)
      8'h11, 8'h12: return 18;
      8'h13: return 9;
      8'h14, 8'h18, 8'h19: return 5;
      8'h15: return 20;
      8'h17: return 12;
      default: return 16;
    endcase
  endfunction

  function automatic bit field_signed(input logic [7:0] addr);
    return addr <= 8'h0E || addr == 8'h16;
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] addr);
    case (addr)
      8'h03, 8'h07, 8'h0B: return 32'h0001_0000;
      8'h0F, 8'h10: return 32'h1000;
      8'h11: return 32'h0A000;
      8'h12: return 32'h07800;
      8'h13: return 32'd240;
      8'h14: return 32'd11;
      8'h15: return 32'd1600;
      8'h16: return 32'd11585;
      8'h17: return 32'd4095;
      8'h18: return 32'd14;
      8'h19: return 32'd8;
      8'h1A, 8'h1B: return 32'd256;
      default: return 32'd0;
    endcase
  endfunction

  // Value read back after a write of value
  function automatic logic [31:0] field_view(input logic [7:0] addr, input logic [31:0] value);
    int width;
    logic [31:0] kept;
    width = field_width(addr);
    kept = value & ((32'd1 << width) - 1);
    if (field_signed(addr) && kept[width - 1])
      kept = kept | ~((32'd1 << width) - 1);
    return kept;
  endfunction

  function automatic bit write_taken(input logic [7:0] addr, input logic [31:0] value);
    if (addr == CONTROL)
      return value == 0 || !status_busy;
    if (!is_config(addr) || status_busy)
      return 0;
    if (addr == HEIGHT)
      return value[8:0] >= 1 && value[8:0] <= 480;
    if (addr == LEAD)
      return value[4:0] >= 1 && value[4:0] <= 21;
    return 1;
  endfunction

  function automatic void config_reset();
    for (int a = 8'h03; a <= 8'h1B; a++)
      config_model[a] = field_view(a, reset_value(a));
  endfunction

  initial config_reset();

  //--------------------------------------------------------------------------
  // Ring access with checks
  //--------------------------------------------------------------------------

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] value);
    bit dropped;
    ring.read(addr, value, dropped);
    if (dropped)
      fail($sformatf("read of register %h dropped", addr));
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // One of two strings, each at its own length
  function automatic string pick(input bit select, input string when_set, input string when_clear);
    return select ? when_set : when_clear;
  endfunction

  // Read STATUS at this node: bits 31:5 read 0, OVERFLOW is RESULTS_VALID and the last iteration's OVERFLOW
  // register being non-zero, and REFUSED is the model's where it is known. The read clears REFUSED.
  task automatic read_status_checked(output logic [31:0] value, input bit check_refused);
    read_reg(STATUS, value);
    if (value[31:5] != 0)
      fail($sformatf("STATUS reads %h, bits 31:5 set", value));
    if (value[4] !== (value[1] && status_overflow))
      fail($sformatf("STATUS reads %h: OVERFLOW %b with RESULTS_VALID %b, the last iteration's OVERFLOW register %s",
                     value, value[4], value[1], pick(status_overflow, "non-zero", "zero")));
    if (check_refused && refused_known && value[3] !== status_refused)
      fail($sformatf("STATUS reads %h: REFUSED %b, expected %b", value, value[3], status_refused));
    status_refused = 0;
    refused_known = 1;
  endtask

  task automatic read_status(output logic [31:0] value);
    read_status_checked(value, 1);
  endtask

  function automatic logic [31:0] status_model();
    return (status_busy ? BUSY : 0) | (status_valid ? RESULTS_VALID : 0) | (status_refused ? REFUSED : 0) |
           (status_valid && status_overflow ? OVERFLOW : 0);
  endfunction

  // Check STATUS against the model; CORE_RESET is expected 0
  task automatic expect_status(input string what);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    string       refused;
    expected = status_model();
    mask = refused_known ? 32'hFFFF_FFFF : ~REFUSED;
    refused = pick(!refused_known, "either", pick(expected[3], "1", "0"));
    read_status_checked(value, 0);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS %h, expected %h (BUSY %b RESULTS_VALID %b REFUSED %s OVERFLOW %b)", what, value,
                     expected, expected[0], expected[1], refused, expected[4]));
  endtask

  // Write one register of this node and update the model
  task automatic write_reg(input logic [7:0] addr, input logic [31:0] value);
    bit taken;
    taken = write_taken(addr, value);
    ring.write(addr, value);
    if (!taken)
      status_refused = 1;
    if (taken && is_config(addr))
      config_model[addr] = field_view(addr, value);
  endtask

  task automatic check_config(input string what);
    logic [7:0]  addrs[$];
    logic [31:0] values[$];
    int dropped;
    for (int a = 8'h03; a <= 8'h1B; a++)
      addrs.push_back(a);
    ring.read_burst(addrs, values, dropped);
    if (dropped != 0)
      fail($sformatf("%s: %0d configuration reads dropped", what, dropped));
    foreach (addrs[i])
      if (values[i] !== config_model[addrs[i]])
        fail($sformatf("%s: configuration register %h reads %h, expected %h", what, addrs[i], values[i],
                       config_model[addrs[i]]));
  endtask

  // Results read 0 while RESULTS_VALID is 0
  task automatic check_results_zero(input string what, input bit all);
    logic [7:0]  addrs[$];
    logic [31:0] values[$];
    int dropped;
    for (int a = 8'h20; a <= 8'h24; a++)
      addrs.push_back(a);
    for (int a = 8'h40; a <= 8'h77; a++)
      if (all || a % 9 == 0 || a == 8'h77)
        addrs.push_back(a);
    ring.read_burst(addrs, values, dropped);
    if (dropped != 0)
      fail($sformatf("%s: %0d result reads dropped", what, dropped));
    foreach (addrs[i])
      if (values[i] !== 0)
        fail($sformatf("%s: result %h reads %h while RESULTS_VALID is 0", what, addrs[i], values[i]));
  endtask

  // Wait until the ring no longer sees the core in reset
  task automatic wait_core_seen(input string what);
    logic [31:0] value;
    int tries;
    tries = 0;
    read_status(value);
    while (value[2] && tries < 20) begin
      ring.idle(2);
      read_status(value);
      tries++;
    end
    if (value[2])
      fail($sformatf("%s: STATUS.CORE_RESET still set %0d reads after the core reset", what, tries));
  endtask

  //--------------------------------------------------------------------------
  // Cases
  //--------------------------------------------------------------------------

  string       loaded_case = "";
  int          config_count = 0;
  int          source_count = 0;
  int          target_count = 0;
  int          expect_count = 0;
  logic [39:0] case_config[256];
  logic [39:0] case_expect[64];
  bit          stalls = 0;
  bit          noisy = 0;

  task automatic check_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR: case file %s cannot be opened", path);
      $display("BENCH FAIL: missing case file %s", path);
      $finish;
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string dir;
    logic [31:0] counts[4];
    if (name == loaded_case)
      return;
    dir = {cases_dir, "/", name};
    check_file({dir, "/counts.hex"});
    check_file({dir, "/config.hex"});
    check_file({dir, "/src.hex"});
    check_file({dir, "/tgt.hex"});
    check_file({dir, "/expect.hex"});
    counts[3] = 0;
    $readmemh({dir, "/counts.hex"}, counts);
    config_count = counts[0];
    source_count = counts[1];
    target_count = counts[2];
    expect_count = counts[3];
    if (config_count > 256 || source_count < 1 || source_count > src.DEPTH || target_count < 1 ||
        target_count > tgt.DEPTH || expect_count != 61) begin
      $display("BENCH FAIL: case %s has unusable counts %0d %0d %0d %0d", name, config_count, source_count,
               target_count, expect_count);
      $finish;
    end
    if (config_count > 0)
      $readmemh({dir, "/config.hex"}, case_config, 0, config_count - 1);
    $readmemh({dir, "/expect.hex"}, case_expect, 0, expect_count - 1);
    src.load({dir, "/src.hex"}, source_count);
    tgt.load({dir, "/tgt.hex"}, target_count);
    loaded_case = name;
    $display("[%0.1f ns] %s: case %s loaded: %0d configuration writes, %0d source words, %0d target words",
             $realtime, test_name, name, config_count, source_count, target_count);
  endtask

  // Whether the loaded case's OVERFLOW register ends non-zero
  function automatic bit case_overflow();
    for (int i = 0; i < expect_count; i++)
      if (case_expect[i][39:32] == OVERFLOW_REG)
        return case_expect[i][31:0] != 0;
    return 0;
  endfunction

  // Write the case configuration, restoring what it leaves at reset values
  task automatic configure(input bit read_back);
    bit in_case[256];
    logic [7:0] addr;
    for (int i = 0; i < config_count; i++)
      in_case[case_config[i][39:32]] = 1;
    for (int a = 8'h03; a <= 8'h1B; a++)
      if (!in_case[a] && config_model[a] !== field_view(a, reset_value(a)))
        write_reg(a, reset_value(a));
    for (int i = 0; i < config_count; i++) begin
      addr = case_config[i][39:32];
      write_reg(addr, case_config[i][31:0]);
    end
    if (read_back) begin
      check_config("configuration");
      expect_status("after configuration");
    end
  endtask

  // Offer both frames from their first words
  function automatic void prepare(input int source_limit, input int target_limit);
    src.stalls = stalls;
    tgt.stalls = stalls;
    src.noisy_data = noisy;
    tgt.noisy_data = noisy;
    src.start_frame(source_count, source_limit);
    tgt.start_frame(target_count, target_limit);
  endfunction

  // START taken: ready may rise, and iter_done must fall within 10 ring cycles
  function automatic void open_iteration();
    src.open_frame();
    tgt.open_frame();
    done_may_fall = iter_done;
    done_low_time = iter_done ? $realtime + 10.0 * RING_PERIOD : 1.0e12;
    iter_open = 1;
    iter_kill_time = 1.0e12;
  endfunction

  // Reset pin history, to tell whether a reset was asserted at a given time
  realtime core_fall_time = 0.0;
  realtime core_rise_time = -1.0;
  realtime ring_fall_time = 0.0;
  realtime ring_rise_time = -1.0;

  always @(negedge rst_core_n) core_fall_time = $realtime;
  always @(posedge rst_core_n) core_rise_time = $realtime;
  always @(negedge rst_ring_n) ring_fall_time = $realtime;
  always @(posedge rst_ring_n) ring_rise_time = $realtime;

  function automatic bit resets_high_at(input realtime when);
    bit core_low;
    bit ring_low;
    core_low = core_fall_time <= when && (core_rise_time < core_fall_time || core_rise_time > when);
    ring_low = ring_fall_time <= when && (ring_rise_time < ring_fall_time || ring_rise_time > when);
    return !core_low && !ring_low;
  endfunction

  // Write START and open the streams once the edge that takes its data word
  // has passed, unless a reset was asserted there, since START cannot act through one
  realtime start_edge_time = 0.0;

  task automatic write_start(output bit opened);
    ring.write(CONTROL, 32'd1);
    ring.wait_captured(ring.last_write_tag, start_edge_time);
    opened = resets_high_at(start_edge_time);
    // a reset that fell after that edge has closed the streams already
    if (opened && core_fall_time < start_edge_time && ring_fall_time < start_edge_time)
      open_iteration();
  endtask

  // After a START that was not taken, nothing may have been ready
  function automatic void not_started();
    if (src.open && src.ready_seen != 0)
      fail($sformatf("src_ready high in %0d cycles after a refused START", src.ready_seen));
    if (tgt.open && tgt.ready_seen != 0)
      fail($sformatf("tgt_ready high in %0d cycles after a refused START", tgt.ready_seen));
    src.open = 0;
    tgt.open = 0;
    iter_open = 0;
  endfunction

  // Write START and find out whether it was taken. A taken START leaves REFUSED as it was, and clears
  // RESULTS_VALID and with it OVERFLOW.
  task automatic start(input int mode, output bit taken);
    logic [31:0] value;
    logic [31:0] expected;
    bit opened;
    bit refused_before;
    bit known_before;
    string with_busy;
    refused_before = status_refused;
    known_before = refused_known;
    expected = BUSY | (refused_before ? REFUSED : 0);
    with_busy = pick(!known_before, " and REFUSED either",
                     pick(refused_before, " and REFUSED from before", " alone"));
    if (mode != REFUSE)
      write_start(opened);
    else
      ring.write(CONTROL, 32'd1);
    read_status_checked(value, 0);
    taken = value[0] && !status_busy;
    if (mode == ACCEPT && (known_before ? value !== expected : (value & ~REFUSED) !== BUSY))
      fail($sformatf("START: STATUS %h, expected BUSY%s", value, with_busy));
    if (mode == REFUSE && !value[3])
      fail($sformatf("START: STATUS %h, expected REFUSED", value));
    if (mode == REFUSE && value[0] != status_busy)
      fail($sformatf("refused START: STATUS %h, BUSY expected %b", value, status_busy));
    if (mode == EITHER && !value[0] && !value[3])
      fail($sformatf("START: STATUS %h, neither BUSY nor REFUSED", value));
    if (mode == EITHER && taken && known_before && value[3] != refused_before)
      fail($sformatf("START: STATUS %h, REFUSED changed by a taken START", value));
    if (mode != REFUSE && !taken)
      not_started();
    if (taken) begin
      status_busy = 1;
      status_valid = 0;
      status_overflow = case_overflow();
    end
  endtask

  task automatic wait_done(input int cycles);
    int begin_cycle;
    int rises;
    begin_cycle = core_cycle;
    rises = done_rises;
    arm(2.0 * cycles * core_period + 10000.0);
    while (done_rises == rises) begin
      @(negedge clk_core);
      if (core_cycle - begin_cycle > cycles) begin
        fail($sformatf("no iter_done after %0d cycles (source %0d/%0d words, target %0d/%0d words)", cycles,
                       src.index, source_count, tgt.index, target_count));
        return;
      end
    end
    if (src.index != source_count || tgt.index != target_count)
      fail($sformatf("iter_done with source %0d/%0d and target %0d/%0d words taken", src.index, source_count,
                     tgt.index, target_count));
  endtask

  // RESULTS_VALID within 5 ring cycles of iter_done, with OVERFLOW if an entry wrapped
  task automatic wait_results_valid();
    while ($realtime < done_rise_time + 6.0 * RING_PERIOD)
      @(negedge clk_ring);
    status_busy = 0;
    status_valid = 1;
    status_overflow = case_overflow();
    expect_status("after iter_done");
  endtask

  task automatic check_results();
    logic [7:0]  addrs[$];
    logic [31:0] values[$];
    int dropped;
    int wrong;
    for (int i = 0; i < expect_count; i++)
      addrs.push_back(case_expect[i][39:32]);
    ring.read_burst(addrs, values, dropped);
    if (dropped != 0)
      fail($sformatf("case %s: %0d result reads dropped", loaded_case, dropped));
    wrong = 0;
    for (int i = 0; i < expect_count; i++)
      if (values[i] !== case_expect[i][31:0]) begin
        wrong++;
        fail($sformatf("case %s: result %h reads %h, expected %h", loaded_case, addrs[i], values[i],
                       case_expect[i][31:0]));
      end
    $display("[%0.1f ns] %s: case %s: %0d of %0d results match", $realtime, test_name, loaded_case,
             expect_count - wrong, expect_count);
  endtask

  function automatic int frame_cycles();
    return (stalls ? 12 : 3) * (slot * source_count + target_count) + 4000;
  endfunction

  // One whole iteration of the loaded case
  task automatic iteration(input bit read_back);
    bit taken;
    arm(20000.0);
    note($sformatf("case %s: configure", loaded_case));
    configure(read_back);
    note($sformatf("case %s: start", loaded_case));
    prepare(source_count, target_count);
    start(ACCEPT, taken);
    note($sformatf("case %s: streams", loaded_case));
    wait_done(frame_cycles());
    note($sformatf("case %s: results", loaded_case));
    arm(20000.0);
    wait_results_valid();
    check_results();
  endtask

  // A case whose OVERFLOW register ends non-zero also checks STATUS.OVERFLOW while BUSY and through a core reset
  task automatic run_case(input string name);
    load_case(name);
    if (case_overflow()) begin
      overflow_iteration();
      overflow_core_reset();
    end else begin
      iteration(1);
    end
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  realtime reset_fall_time = 0.0;

  task automatic reset_pulse(input int kind, input real width);
    reset_fall_time = $realtime;
    if (kind != RING_ONLY)
      rst_core_n = 1'b0;
    if (kind != CORE_ONLY)
      rst_ring_n = 1'b0;
    #(width);
    if (kind != RING_ONLY)
      rst_core_n = 1'b1;
    if (kind != CORE_ONLY)
      rst_ring_n = 1'b1;
  endtask

  // Reset pulse started by a request, so that a test can run on while it waits
  realtime scheduled_time = 0.0;
  int      scheduled_kind = 0;
  real     scheduled_width = RESET_MIN;
  bit      scheduled_done = 0;
  event    schedule_reset;

  initial begin
    forever begin
      @(schedule_reset);
      if (scheduled_time > $realtime)
        #(scheduled_time - $realtime);
      reset_pulse(scheduled_kind, scheduled_width);
      scheduled_done = 1;
    end
  end

  function automatic string kind_name(input int kind);
    case (kind)
      CORE_ONLY: return "rst_core_n";
      RING_ONLY: return "rst_ring_n";
      default: return "both resets";
    endcase
  endfunction

  // After any reset: nothing running, nothing valid, results hidden
  task automatic after_reset(input int kind, input string what);
    logic [31:0] value;
    ring.idle(6);
    wait_core_seen(what);
    read_status(value);
    if (value[2:0] != 0)
      fail($sformatf("%s: STATUS %h after %s, expected BUSY and RESULTS_VALID clear", what, value,
                     kind_name(kind)));
    check_results_zero(what, 0);
    expect_reg(ID, ID_VALUE, what);
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  function automatic void split_list(input string text, output string names[$]);
    string item;
    item = "";
    names.delete();
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        if (item.len() != 0)
          names.push_back(item);
        item = "";
      end else begin
        item = {item, string'(text[i])};
      end
    end
    if (item.len() != 0)
      names.push_back(item);
  endfunction

  task automatic test_cases(input string default_list);
    string names[$];
    split_list(case_list.len() != 0 ? case_list : default_list, names);
    foreach (names[i])
      if (names[i] == "rows")
        test_rows();
      else if (names[i] == "trickle")
        test_trickle("small");
      else
        run_case(names[i]);
  endtask

  // Extend the small case to 1031 source rows of one word each. Valid copies of its first point sit on rows
  // where the band rule rejects any window inside its 4 target rows, so only REJECTS may change; a row
  // number that wrapped or lost a bit would let one through.
  task automatic test_rows();
    int rows[7];
    logic [127:0] first;
    logic [127:0] invalid;
    int count;
    int reject_index;
    int k;

    note("case small over 1031 source rows");
    load_case("small");
    first = src.words[0];
    invalid = first;
    invalid[120] = 1'b0;
    count = source_count;
    src.words[count - 1][121] = 1'b1;
    src.words[count - 1][122] = 1'b0;
    rows = '{23, 64, 128, 256, 512, 1024, 1030};
    k = 0;
    for (int row = 3; row <= 1030; row++) begin
      src.words[count] = invalid;
      if (k < 7 && row == rows[k]) begin
        src.words[count] = first;
        k++;
      end
      src.words[count][121] = 1'b1;
      src.words[count][122] = row == 1030;
      count++;
    end
    source_count = count;
    reject_index = -1;
    for (int i = 0; i < expect_count; i++)
      if (case_expect[i][39:32] == 8'h22)
        reject_index = i;
    if (reject_index < 0)
      fail("case small has no REJECTS result");
    else
      case_expect[reject_index][31:0] += 7;
    loaded_case = "small over 1031 rows";
    iteration(1);
    loaded_case = "";
  endtask

  // Sustained frame for the throughput figure and the power windows
  task automatic test_workload();
    bit taken;
    int lead;
    int first_rows;
    int transfers;
    int cycles;
    longint figure;
    realtime idle_start;

    load_case("workload");
    arm(20000.0);
    note("configure");
    configure(1);
    lead = config_model[LEAD];
    first_rows = (lead + 1) * COLS;
    if (first_rows > target_count)
      first_rows = target_count;

    note($sformatf("start, %0d target rows ahead", lead + 1));
    prepare(0, first_rows);
    start(ACCEPT, taken);
    arm(10.0 * first_rows * core_period + 10000.0);
    while (tgt.index < first_rows)
      @(negedge clk_core);

    note("full load");
    src.gap_check = 1;
    src.gap_limit = slot;
    src.limit = source_count;
    tgt.limit = target_count;
    wait_done(frame_cycles());
    src.gap_check = 0;

    transfers = src.transfers;
    cycles = src.last_cycle - src.first_cycle;
    if (cycles > 0) begin
      figure = (64'd1000 * (transfers - 1)) / cycles;
      $display("FIGURE points_per_kcycle %0d", figure);
      if (figure < 1000 / slot)
        fail($sformatf("%0d source words per 1000 cycles, at least %0d expected", figure, 1000 / slot));
    end else begin
      fail("fewer than two source transfers");
    end
    $display("[%0.1f ns] %s: %0d source words in %0d cycles, largest gap %0d", $realtime, test_name, transfers,
             cycles, src.max_gap);
    $display("FIGURE full_load_start_ns %0d", longint'($ceil(src.first_time)));
    $display("FIGURE full_load_end_ns %0d", longint'($floor(src.last_time)));

    note("results");
    arm(20000.0);
    wait_results_valid();
    check_results();

    note("idle");
    ring.drain();
    idle_start = $realtime;
    arm(10000.0);
    #3000;
    $display("FIGURE idle_start_ns %0d", longint'($ceil(idle_start)));
    $display("FIGURE idle_end_ns %0d", longint'($floor($realtime)));
    if (iter_done !== 1'b1)
      fail("iter_done fell while idle");
  endtask

  // Register file before any iteration
  task automatic ring_registers();
    logic [31:0] value;
    logic [7:0]  addrs[$];
    logic [31:0] values[$];
    int dropped;
    logic [31:0] heights[4];
    logic [31:0] leads[4];
    logic [7:0]  read_only[10];

    note("register reset values");
    expect_reg(ID, ID_VALUE, "ID");
    ring.read(ID, value, dropped, 32'h7F00_FF00);
    if (value !== ID_VALUE)
      fail($sformatf("ID with reserved header bits set reads %h", value));
    expect_reg(CONTROL, 0, "CONTROL");
    expect_status("after reset");
    check_config("reset values");
    check_results_zero("before any iteration", 1);

    note("unlisted registers");
    for (int a = 8'h1C; a <= 8'hFF; a++)
      if (a <= 8'h1F || (a >= 8'h25 && a <= 8'h3F) || a >= 8'h78)
        addrs.push_back(a);
    ring.read_burst(addrs, values, dropped);
    foreach (addrs[i])
      if (values[i] !== 0)
        fail($sformatf("unlisted register %h reads %h", addrs[i], values[i]));

    note("configuration writes and read-back");
    for (int pass = 0; pass < 3; pass++)
      for (int a = 8'h03; a <= 8'h1B; a++) begin
        logic [31:0] data;
        data = random32();
        if (a == HEIGHT)
          data = random_range(1, 480);
        if (a == LEAD)
          data = random_range(1, 21);
        if (pass == 2)
          data = a == HEIGHT ? 480 : a == LEAD ? 21 : 32'hFFFF_FFFF;
        write_reg(a, data);
        expect_reg(a, config_model[a], "read directly after its write");
      end
    expect_status("after accepted writes");

    note("range checks");
    heights = '{32'd0, 32'd481, 32'd512, 32'd1000};
    leads = '{32'd0, 32'd22, 32'd31, 32'd64};
    write_reg(HEIGHT, 1);
    write_reg(LEAD, 1);
    foreach (heights[i]) begin
      write_reg(HEIGHT, heights[i]);
      expect_status($sformatf("HEIGHT = %0d", heights[i]));
      write_reg(LEAD, leads[i]);
      expect_status($sformatf("LEAD = %0d", leads[i]));
    end
    check_config("after refused writes");
    write_reg(HEIGHT, 480);
    expect_status("HEIGHT = 480");

    note("read-only and unlisted writes");
    read_only = '{ID, STATUS, 8'h20, 8'h24, 8'h40, 8'h77, 8'h1C, 8'h30, 8'h80, 8'hFF};
    foreach (read_only[i]) begin
      write_reg(read_only[i], random32());
      expect_status($sformatf("write to %h", read_only[i]));
      if (i % 3 == 0) begin
        write_reg(CONTROL, 0);
        expect_status("START = 0");
      end
    end
    expect_reg(ID, ID_VALUE, "ID after a write");
    check_results_zero("after writes to results", 1);

    note("other nodes and stray words");
    for (int i = 0; i < 24; i++)
      ring.foreign(random32() % 2 == 0);
    ring.write(LEAD, 32'd5, 8'h81);
    ring.write(LEAD, 32'd5, 8'h00);
    ring.write(LEAD, 32'd6, NODE, 32'h7F00_FF00);
    config_model[LEAD] = 6;
    ring.drain();
    check_config("after packets for other nodes");

    // write header with no data word, then a data word a cycle late
    ring.push(1'b1, 1'b1, ring.header(1'b1, NODE, LEAD, 0), 0);
    ring.push(1'b0, 1'b0, 32'd0, 0);
    ring.raw(1'b1, 1'b0, 32'd9);
    // write header followed by a read packet
    ring.push(1'b1, 1'b1, ring.header(1'b1, NODE, LEAD, 0), 0);
    expect_reg(LEAD, 6, "after a header with no data word");
    // read header with no data word, then a bare data word
    ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, ID, 0), 0);
    ring.push(1'b0, 1'b0, 32'd0, 0);
    ring.raw(1'b1, 1'b0, 32'h1234_5678);
    // write header followed by a write header, then its data word
    ring.push(1'b1, 1'b1, ring.header(1'b1, NODE, HEIGHT, 0), 0);
    write_reg(LEAD, 7);
    ring.drain();
    check_config("after stray words");
    expect_status("after stray words");

    // a refused write, then a stray header, leaves REFUSED set
    write_reg(ID, 0);
    ring.push(1'b1, 1'b1, ring.header(1'b1, NODE, CONTROL, 0), 0);
    ring.push(1'b0, 1'b0, 32'd0, 0);
    ring.raw(1'b1, 1'b0, 32'd0);
    expect_status("REFUSED after a stray header");

    note("START = 0");
    write_reg(CONTROL, 0);
    expect_status("after START = 0");
    ring.idle(20);
  endtask

  // Traffic while an iteration runs
  task automatic ring_busy();
    bit taken;
    logic [31:0] data;

    note("iteration with ring traffic");
    load_case("small");
    configure(1);
    prepare(source_count - 1, target_count);
    start(ACCEPT, taken);
    ring.noise_on = 1;
    ring.noise_strays = 1;
    ring.noise_percent = 30;

    note("status while busy");
    expect_status("while busy");

    note("configuration writes while busy");
    for (int a = 8'h03; a <= 8'h1B; a++) begin
      data = a == HEIGHT ? random_range(1, 480) : a == LEAD ? random_range(1, 21) : random32();
      write_reg(a, data);
      if (a % 4 == 0)
        expect_status($sformatf("write to %h while busy", a));
    end
    expect_status("configuration writes while busy");
    check_config("configuration writes while busy");

    note("START while busy");
    write_reg(CONTROL, 1);
    expect_status("START while busy");
    write_reg(CONTROL, 0);
    expect_status("START = 0 while busy");

    note("results while busy");
    check_results_zero("while busy", 1);
    write_reg(8'h40, 32'hFFFF_FFFF);
    expect_status("result write while busy");

    note("stray words while busy");
    ring.push(1'b1, 1'b1, ring.header(1'b1, NODE, LEAD, 0), 0);
    ring.push(1'b0, 1'b0, 32'd0, 0);
    ring.raw(1'b1, 1'b0, 32'd3);
    ring.push(1'b0, 1'b0, 32'd0, 0);
    ring.raw(1'b1, 1'b0, 32'd1);
    for (int i = 0; i < 8; i++)
      ring.foreign(i % 2 == 0);
    check_config("stray words while busy");
    expect_status("stray words while busy");
    if (src.eof_taken || iter_done)
      fail("the iteration ended before the source end of frame was sent");

    note("end of iteration");
    src.limit = source_count;
    wait_done(frame_cycles());
    ring.noise_on = 0;
    ring.drain();
    wait_results_valid();
    check_results();
  endtask

  // A ring reset that cuts packets
  task automatic ring_reset_packets();
    logic [31:0] value;
    bit dropped;

    note("ring reset inside a write packet");
    @(posedge clk_ring);
    ring.push(1'b1, 1'b1, ring.header(1'b1, NODE, LEAD, 0), 0);
    @(negedge clk_ring);
    @(posedge clk_ring);
    #(0.3);
    rst_ring_n = 1'b0;
    ring.push(1'b1, 1'b0, 32'd5, 0);
    #(RESET_MIN + random_real(0.0, 4.0));
    @(negedge clk_ring);
    ring.push(1'b1, 1'b0, 32'd9, 0);
    #(0.5);
    rst_ring_n = 1'b1;
    ring.idle(6);
    ring.raw(1'b1, 1'b0, 32'd12);
    ring.drain();
    expect_status("after a ring reset inside a packet");
    check_config("after a ring reset inside a packet");
    check_results_zero("after a ring reset", 1);

    note("ring reset inside a read packet");
    @(posedge clk_ring);
    ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, ID, 0), 0);
    @(negedge clk_ring);
    @(posedge clk_ring);
    #(0.3);
    rst_ring_n = 1'b0;
    #(RESET_MIN + random_real(0.0, 4.0));
    @(negedge clk_ring);
    ring.push(1'b1, 1'b0, 32'hCAFE_0001, 0);
    #(0.5);
    rst_ring_n = 1'b1;
    ring.idle(6);
    ring.raw(1'b1, 1'b0, 32'hCAFE_0002);
    ring.drain();
    expect_reg(ID, ID_VALUE, "after a ring reset inside a read packet");
    expect_status("after a ring reset inside a read packet");

    note("ring reset with words flowing");
    ring.noise_on = 1;
    ring.noise_strays = 0;
    ring.noise_percent = 100;
    ring.idle(random_range(1, 8));
    #(random_real(0.0, 4.0));
    reset_pulse(RING_ONLY, RESET_MIN + random_real(0.0, 20.0));
    ring.idle(12);
    ring.noise_on = 0;
    ring.drain();
    ring.read(ID, value, dropped);
    if (dropped || value !== ID_VALUE)
      fail($sformatf("ID after the ring reset reads %h (dropped %b)", value, dropped));
  endtask

  task automatic test_ring();
    ring.noisy_idle = 1;
    ring_registers();
    ring_busy();
    ring_reset_packets();
    ring_stream_sweep();
    note("clean iteration after ring resets");
    load_case("small");
    iteration(1);
  endtask

  // Words at the block's ring output around a ring reset
  bit          cut_watch = 0;
  bit          cut_gap = 0;
  bit          cut_first_seen = 0;
  logic [32:0] cut_last = '0;
  logic [32:0] cut_first = '0;

  always @(negedge clk_ring) begin
    if (cut_watch) begin
      if (!cut_gap && ring_out_valid)
        cut_last = {ring_out_sop, ring_out_data};
      else if (!cut_gap && !rst_ring_n)
        cut_gap = 1;
      else if (cut_gap && ring_out_valid && !cut_first_seen) begin
        cut_first = {ring_out_sop, ring_out_data};
        cut_first_seen = 1;
      end
    end
  end

  // Stream packets, two writes to the next node for each write to a configuration register of this block
  function automatic bit stream_to_next(input int k);
    return k % 3 != 2;
  endfunction

  function automatic logic [7:0] stream_addr(input int k);
    return stream_to_next(k) ? 8'(k - k / 3) : 8'h03 + 8'(k / 3);
  endfunction

  function automatic logic [31:0] stream_value(input int point, input int k);
    return {8'(point), 8'hA5, 8'(k), stream_addr(k)};
  endfunction

  // Sweep a ring reset of this block alone over back-to-back write packets to it and to the next node. A data
  // word whose header was lost must not leave this block, so that the next node never pairs it with an older header.
  task automatic ring_stream_sweep();
    localparam int PACKETS = 24;
    realtime first_edge;
    real offset;
    real width;
    int tag;
    int written;
    int next_index;
    int config_index;
    logic [7:0] addr;
    logic [31:0] value;
    logic [31:0] expected;
    bit dropped;
    bit cut_header;
    int unaligned_before;
    int dropped_before;

    for (int point = 0; point < sweep_points; point++) begin
      offset = 20.0 + 2.7 * point + random_real(0.0, 0.4);
      width = RESET_MIN + 1.7 * (point % 5);
      arm(30000.0);
      note($sformatf("point %0d: rst_ring_n %0.2f ns after the first header, %0.1f ns long", point, offset,
                     width));
      ring.drain();
      next_node.clear_log();
      cut_gap = 0;
      cut_first_seen = 0;
      cut_last = '0;
      cut_watch = 1;
      unaligned_before = ring.words_unaligned;
      dropped_before = ring.words_dropped;

      // queue the whole stream, so that it leaves in consecutive cycles
      @(negedge clk_ring);
      tag = ring.next_tag++;
      for (int k = 0; k < PACKETS; k++) begin
        ring.push(1'b1, 1'b1, ring.header(1'b1, stream_to_next(k) ? NEXT_NODE : NODE, stream_addr(k), 0),
                  k == 0 ? tag : 0);
        ring.push(1'b1, 1'b0, stream_value(point, k), 0);
      end
      ring.wait_captured(tag, first_edge);
      scheduled_time = first_edge + offset;
      scheduled_kind = RING_ONLY;
      scheduled_width = width;
      scheduled_done = 0;
      -> schedule_reset;
      while (!scheduled_done)
        @(negedge clk_ring);
      ring.drain();
      cut_watch = 0;
      scheduled_width = RESET_MIN;

      cut_header = cut_last[32];
      $display("[%0.1f ns] %s: last word out before the reset %s %h, first after it %s %h, %0d words dropped",
               $realtime, test_name, cut_header ? "header" : "data word", cut_last[31:0],
               cut_first[32] ? "header" : "data word", cut_first[31:0],
               ring.words_dropped - dropped_before + ring.words_unaligned - unaligned_before);
      if (!cut_first_seen)
        fail("no word out after the reset");
      else if (!cut_first[32])
        fail($sformatf("first word out after the reset is the data word %h", cut_first[31:0]));

      note($sformatf("point %0d: writes taken by node %0d", point, NEXT_NODE));
      written = 0;
      foreach (next_node.write_addrs[i]) begin
        addr = next_node.write_addrs[i];
        value = next_node.write_values[i];
        next_index = int'(value[15:8]);
        if (value[31:16] != {8'(point), 8'hA5} || next_index >= PACKETS || !stream_to_next(next_index) ||
            stream_addr(next_index) != addr)
          fail($sformatf("node %0d register %h written with %h, which is not the data word of its packet",
                         NEXT_NODE, addr, value));
        else
          written++;
      end
      if (cut_header && cut_last[23:16] == NEXT_NODE)
        foreach (next_node.write_addrs[i])
          if (next_node.write_addrs[i] == cut_last[7:0])
            fail($sformatf("node %0d register %h, whose header left before the reset, written with %h",
                           NEXT_NODE, cut_last[7:0], next_node.write_values[i]));
      for (int k = PACKETS - 6; k < PACKETS; k++)
        if (stream_to_next(k) && next_node.registers[stream_addr(k)] !== stream_value(point, k))
          fail($sformatf("packet %0d after the reset not written: node %0d register %h holds %h", k, NEXT_NODE,
                         stream_addr(k), next_node.registers[stream_addr(k)]));
      $display("[%0.1f ns] %s: node %0d took %0d of %0d writes", $realtime, test_name, NEXT_NODE, written,
               PACKETS - PACKETS / 3);

      note($sformatf("point %0d: this block after the reset", point));
      after_reset(RING_ONLY, "ring reset in a packet stream");
      for (int k = 2; k < PACKETS; k += 3) begin
        addr = stream_addr(k);
        read_reg(addr, value);
        expected = field_view(addr, stream_value(point, k));
        if (k >= PACKETS - 6 && value !== expected)
          fail($sformatf("packet %0d after the reset not written: register %h reads %h, expected %h", k, addr,
                         value, expected));
        else if (value !== expected && value !== config_model[addr])
          fail($sformatf("register %h reads %h, neither its reset value %h nor the data word of its packet %h",
                         addr, value, config_model[addr], expected));
        config_model[addr] = value;
      end
      check_config("after the packet stream");

      note($sformatf("point %0d: later packets to both nodes", point));
      config_index = random_range(0, 11);
      write_reg(8'h03 + 8'(config_index), random32());
      ring.write(8'(config_index), {8'hC0, 8'(point), 16'(random32())}, NEXT_NODE);
      ring.drain();
      expect_status("after later packets");
      check_config("after later packets");
      for (int i = 0; i < 16; i++) begin
        ring.read(8'(i), value, dropped, 0, NEXT_NODE);
        if (dropped || value !== next_node.registers[i])
          fail($sformatf("node %0d register %h reads %h (dropped %b), holds %h", NEXT_NODE, i, value, dropped,
                         next_node.registers[i]));
      end
    end
  endtask

  task automatic test_ring_stream();
    ring.noisy_idle = 1;
    ring_stream_sweep();
    note("clean iteration after the sweep");
    load_case("small");
    iteration(1);
  endtask

  // Run an iteration up to a random word of one of the streams
  task automatic run_until_mid_frame();
    bit taken;
    int stop_at;
    configure(0);
    prepare(source_count, target_count);
    start(ACCEPT, taken);
    arm(10.0 * frame_cycles() * core_period);
    if (random32() % 2 == 0) begin
      stop_at = random_range(1, target_count - 1);
      while (tgt.index < stop_at && !tgt.eof_taken)
        @(negedge clk_core);
    end else begin
      stop_at = random_range(1, source_count > 2 ? source_count - 1 : 1);
      while (src.index < stop_at && !src.eof_taken)
        @(negedge clk_core);
    end
    repeat (random_range(0, 40))
      @(negedge clk_core);
    #(random_real(0.0, core_period));
    $display("[%0.1f ns] %s: stopped at source word %0d of %0d, target word %0d of %0d", $realtime, test_name,
             src.index, source_count, tgt.index, target_count);
  endtask

  // A core reset pulse far below the minimum, placed so that the ring domain samples none of it. The core may
  // act on it, but the results that the ring still shows as valid must be the iteration's, untouched by whatever
  // the core's pipeline does as it leaves reset.
  task automatic short_core_reset();
    logic [31:0] value;

    note("rst_core_n for 1 ns between two ring edges, results valid");
    ring.drain();
    @(posedge clk_ring);
    #(0.1);
    rst_core_n = 1'b0;
    #(1.0);
    rst_core_n = 1'b1;
    repeat (60)
      @(negedge clk_core);
    read_status(value);
    status_busy = 0;
    status_valid = value[1];
    if (value[0])
      fail($sformatf("STATUS %h after a short core reset, BUSY set", value));
    if (value[1]) begin
      note("short rst_core_n not seen by the ring: results still valid");
      check_results();
    end else begin
      note("short rst_core_n seen by the ring: results hidden");
      wait_core_seen("after a short rst_core_n");
      check_results_zero("after a short rst_core_n", 1);
    end
  endtask

  // Each reset alone in mid-traffic, with an access right after it
  task automatic test_resets();
    bit taken;
    logic [31:0] value;

    load_case("small");
    noisy = 1;
    iteration(1);
    short_core_reset();

    note("rst_core_n while idle with results valid");
    #(random_real(0.0, 4.0));
    reset_pulse(CORE_ONLY, RESET_MIN + random_real(0.0, 10.0));
    after_reset(CORE_ONLY, "rst_core_n while idle");
    check_config("after rst_core_n");

    note("rst_core_n in mid-traffic");
    run_until_mid_frame();
    ring.noise_on = 1;
    ring.noise_percent = 20;
    rst_core_n = 1'b0;
    #(50.0);
    read_status(value);
    if (value !== CORE_RESET)
      fail($sformatf("STATUS %h during the core reset, expected CORE_RESET alone", value));
    check_results_zero("during the core reset", 0);
    start(REFUSE, taken);
    ring.noise_on = 0;
    ring.drain();
    // release the reset so that START lands on the first ring edge after it
    @(posedge clk_ring);
    prepare(source_count, target_count);
    ring.push(1'b1, 1'b1, ring.header(1'b1, NODE, CONTROL, 0), 0);
    ring.push(1'b1, 1'b0, 32'd1, 0);
    @(negedge clk_ring);
    @(negedge clk_ring);
    #(random_real(0.2, 1.5));
    rst_core_n = 1'b1;
    @(posedge clk_ring);
    open_iteration();
    ring.drain();
    // REFUSED was read clear, so it now tells whether that START was refused
    refused_known = 0;
    read_status(value);
    if (value[0] && !value[3]) begin
      note("START on the first ring edge after rst_core_n was taken");
      status_busy = 1;
      status_valid = 0;
      status_overflow = case_overflow();
    end else begin
      note("START on the first ring edge after rst_core_n was refused");
      if (value[1:0] != 0 || !value[3])
        fail($sformatf("STATUS %h after a refused START", value));
      not_started();
      wait_core_seen("after rst_core_n");
      check_config("after rst_core_n");
      start(ACCEPT, taken);
    end
    wait_done(frame_cycles());
    wait_results_valid();
    check_results();

    note("rst_ring_n in mid-traffic");
    run_until_mid_frame();
    ring.noise_on = 1;
    ring.noise_strays = 1;
    ring.noise_percent = 60;
    rst_ring_n = 1'b0;
    #(RESET_MIN + random_real(0.0, 30.0));
    ring.noise_on = 0;
    // release so that a LEAD write lands on the first ring edge after it
    @(posedge clk_ring);
    while (ring.tx_words.size() != 0)
      @(posedge clk_ring);
    ring.push(1'b1, 1'b1, ring.header(1'b1, NODE, LEAD, 0), 0);
    ring.push(1'b1, 1'b0, 32'd7, 0);
    @(negedge clk_ring);
    #(random_real(0.2, 1.5));
    rst_ring_n = 1'b1;
    ring.drain();
    read_reg(LEAD, value);
    if (value != 7 && value != 11)
      fail($sformatf("LEAD written right after rst_ring_n reads %0d, expected 7 or 11", value));
    config_model[LEAD] = value;
    check_config("after rst_ring_n");
    expect_status("after rst_ring_n");
    check_results_zero("after rst_ring_n", 1);
    note("no iteration after rst_ring_n");
    arm(20000.0);
    repeat (3000)
      @(negedge clk_core);
    iteration(0);

    note("minimum-length resets");
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s for %0.1f ns in mid-traffic", kind_name(kind), RESET_MIN));
      run_until_mid_frame();
      reset_pulse(kind, RESET_MIN);
      after_reset(kind, kind_name(kind));
      iteration(kind == RING_ONLY);
    end
    noisy = 0;
    test_abort("tall", 100);
  endtask

  // Index of the first word of a source row
  function automatic int row_start(input int row);
    int rows;
    rows = 0;
    for (int i = 0; i < source_count; i++) begin
      if (rows == row)
        return i;
      if (src.words[i][121] || src.words[i][122])
        rows++;
    end
    return source_count;
  endfunction

  // Abort an iteration deep in the frame with a minimum-length reset while both streams still offer their next
  // words, then restart both frames from their first words. A word left in an input or pair buffer would enter
  // the next iteration and change its results.
  task automatic test_abort(input string name, input int row);
    bit taken;
    int first_word;
    int wait_cycles;
    int source_taken;
    int target_taken;

    load_case(name);
    first_word = row_start(row);
    if (first_word >= source_count - 1) begin
      $display("BENCH FAIL: case %s has no source row %0d", loaded_case, row);
      $finish;
    end
    for (int pass = 0; pass < 2; pass++) begin
      int kind;
      kind = pass == 0 ? RING_ONLY : CORE_ONLY;
      note($sformatf("case %s: start, %s at source row %0d", loaded_case, kind_name(kind), row));
      configure(1);
      prepare(source_count, target_count);
      start(ACCEPT, taken);
      arm(10.0 * frame_cycles() * core_period);
      while (src.index <= first_word + 1 && !src.eof_taken)
        @(negedge clk_core);

      // assert the reset with a target pixel waiting for its pair, if one comes soon
      wait_cycles = 0;
      while (tgt.index % 2 == 0 && wait_cycles < 4 * COLS) begin
        @(negedge clk_core);
        wait_cycles++;
      end
      #(random_real(0.0, core_period));
      $display("[%0.1f ns] %s: %s asserted with source word %0d of %0d and target word %0d of %0d taken", $realtime,
               test_name, kind_name(kind), src.index, source_count, tgt.index, target_count);
      reset_pulse(kind, RESET_MIN);

      // the streams go on offering their next words, which must not be taken
      source_taken = src.transfers;
      target_taken = tgt.transfers;
      note($sformatf("%s released, words still offered", kind_name(kind)));
      after_reset(kind, $sformatf("%s in mid-frame", kind_name(kind)));
      arm(20000.0);
      repeat (2000)
        @(negedge clk_core);
      if (src.transfers != source_taken || tgt.transfers != target_taken)
        fail($sformatf("%0d source and %0d target words taken after %s, before any START",
                       src.transfers - source_taken, tgt.transfers - target_taken, kind_name(kind)));
      if (!src_valid || !tgt_valid)
        fail("the streams stopped offering words after the reset");

      note("words withdrawn, both frames restarted from their first words");
      src.active = 0;
      tgt.active = 0;
      repeat (20)
        @(negedge clk_core);
      iteration(1);
    end
  endtask

  // Send the whole target frame, then the source words one at a time into an empty input buffer, with the gap
  // before the end-of-frame word swept from none to a whole slot. The end-of-frame word then waits alone in the
  // buffer, with the stream closed, until the slot of the word before it has run out.
  task automatic test_trickle(input string name);
    bit taken;

    load_case(name);
    for (int gap = 0; gap <= slot; gap++) begin
      arm(20000.0);
      note($sformatf("case %s: target frame first, then source words one at a time, the last after %0d idle cycles",
                     loaded_case, gap));
      configure(0);
      prepare(0, target_count);
      start(ACCEPT, taken);
      arm(10.0 * frame_cycles() * core_period);
      while (!tgt.eof_taken)
        @(negedge clk_core);

      for (int k = 0; k < source_count; k++) begin
        if (k == source_count - 1 && gap == 0)
          continue;
        repeat (k == source_count - 1 ? gap : slot + 4)
          @(negedge clk_core);
        src.limit = (k == source_count - 2 && gap == 0) ? source_count : k + 1;
        while (src.index < k + 1)
          @(negedge clk_core);
      end
      while (!src.eof_taken)
        @(negedge clk_core);
      $display("[%0.1f ns] %s: end-of-frame word taken %0d cycles after the word before it", $realtime,
               test_name, src.last_cycle - src.previous_cycle);
      wait_done(frame_cycles());
      arm(20000.0);
      wait_results_valid();
      check_results();
    end
  endtask

  // A ring reset that the ring's synchronizer catches at one clk_ring edge alone. It clears the START toggle at
  // the same edge at which it ends, so the core sees the toggle's edge in the last cycle of its own reset. No
  // iteration may start, and the next START must run with the configuration written after the reset.
  task automatic test_start_edge();
    real lead_ns;
    real lag_ns;
    logic [31:0] kept[256];
    logic [31:0] value;
    bit expect_caught;
    bit caught;

    load_case("small");
    for (int point = 0; point < sweep_points; point++) begin
      iteration(point == 0);
      lead_ns = 0.2 + 0.7 * (point % 3) + random_real(0.0, 0.3);
      lag_ns = 0.2 + 0.8 * ((point / 3) % 2) + random_real(0.0, 0.3);
      if (point % 8 == 7) begin
        lead_ns = 2.0;
        lag_ns = -0.4;
      end
      expect_caught = lag_ns > 0.0;
      note($sformatf("point %0d: rst_ring_n from %0.2f ns before a ring edge to %0.2f ns after it", point, lead_ns,
                     lag_ns));
      kept = config_model;
      ring.drain();
      @(posedge clk_ring);
      #(RING_PERIOD - lead_ns);
      rst_ring_n = 1'b0;
      #(lead_ns + lag_ns);
      rst_ring_n = 1'b1;

      // a pulse between two ring edges changes nothing, so iter_done stays up
      if (!expect_caught) begin
        done_may_fall = 0;
        done_low_time = 1.0e12;
      end

      // offer the next frames, which must wait for a START
      prepare(source_count, target_count);
      arm(20000.0);
      repeat (200)
        @(negedge clk_core);
      read_reg(LEAD, value);
      caught = value == reset_value(LEAD);
      if (caught != expect_caught)
        fail($sformatf("short rst_ring_n %s, LEAD reads %0d", expect_caught ? "missed" : "taken", value));
      if (caught) begin
        note($sformatf("point %0d: short rst_ring_n taken as a ring reset", point));
        after_reset(RING_ONLY, "short rst_ring_n");
        check_config("after a short rst_ring_n");
        if (iter_done)
          fail("iter_done still high after the short ring reset");
      end else begin
        note($sformatf("point %0d: short rst_ring_n missed", point));
        config_model = kept;
        status_valid = 1;
        check_config("after a missed rst_ring_n");
        expect_status("after a missed rst_ring_n");
        if (!iter_done)
          fail("iter_done fell at a ring reset pulse that the ring missed");
      end
      arm(20000.0);
      repeat (2000)
        @(negedge clk_core);
      if (src.transfers != 0 || tgt.transfers != 0)
        fail($sformatf("%0d source and %0d target words taken with no START", src.transfers, tgt.transfers));
    end
    iteration(1);
  endtask

  // Sweep a minimum-length reset over a START crossing
  task automatic test_reset_start();
    logic [31:0] value;
    realtime start_time;
    real offset;
    int kind;
    bit opened;

    load_case("small");
    iteration(1);
    for (int point = 0; point < 3 * (sweep_points + sweep_points / 2); point++) begin
      int step;
      kind = point / (sweep_points + sweep_points / 2);
      step = point % (sweep_points + sweep_points / 2);
      // assertion near the crossing first, then release near it
      if (step < sweep_points)
        offset = -10.0 + 24.0 * step / sweep_points;
      else
        offset = -RESET_MIN - 8.0 + 16.0 * (step - sweep_points) / (sweep_points / 2);
      offset = offset + random_real(0.0, 0.3);
      arm(30000.0);
      note($sformatf("point %0d: %s at %0.2f ns from the edge that takes START", point, kind_name(kind),
                     offset));
      configure(0);
      ring.drain();
      @(posedge clk_ring);
      start_time = $realtime + 13.0 * RING_PERIOD;
      scheduled_time = start_time + offset;
      scheduled_kind = kind;
      scheduled_done = 0;
      -> schedule_reset;
      ring.idle(11);
      @(posedge clk_ring);
      prepare(source_count, target_count);
      write_start(opened);
      start_time = start_edge_time;
      while (!scheduled_done)
        @(negedge clk_ring);
      $display("[%0.1f ns] %s: reset asserted %0.2f ns from the edge that took START", $realtime, test_name,
               reset_fall_time - start_time);
      ring.drain();
      // REFUSED is set if the reset made the ring refuse START, and clear if START was taken or dropped
      refused_known = 0;
      read_status(value);
      if (value[0] && !value[3]) begin
        if (!opened)
          fail($sformatf("STATUS %h: BUSY set by a START taken during a reset", value));
        status_busy = 1;
        status_valid = 0;
        status_overflow = case_overflow();
        note($sformatf("point %0d: START taken after the reset", point));
        wait_done(frame_cycles());
        wait_results_valid();
        if (kind == CORE_ONLY)
          check_results();
        else
          iteration(0);
      end else begin
        not_started();
        after_reset(kind, kind_name(kind));
        iteration(0);
      end
    end
    test_start_edge();
  endtask

  // Sweep a minimum-length reset over the done crossing
  task automatic test_reset_done();
    bit taken;
    int delay;
    int last_eof;
    int rises;
    real offset;
    int kind;

    load_case("small");
    iteration(1);
    delay = done_rise_cycle - (src.eof_cycle > tgt.eof_cycle ? src.eof_cycle : tgt.eof_cycle);
    $display("[%0.1f ns] %s: iter_done %0d cycles after the last end of frame", $realtime, test_name, delay);
    for (int point = 0; point < 3 * sweep_points; point++) begin
      kind = point / sweep_points;
      offset = -4.0 + 30.0 * (point % sweep_points) / sweep_points + random_real(0.0, 0.5);
      arm(30000.0);
      note($sformatf("point %0d: %s at iter_done %0.2f cycles", point, kind_name(kind), offset));
      configure(0);
      prepare(source_count, target_count);
      start(ACCEPT, taken);
      while (!(src.eof_taken && tgt.eof_taken))
        @(negedge clk_core);
      last_eof = src.eof_cycle > tgt.eof_cycle ? src.eof_cycle : tgt.eof_cycle;
      while (core_cycle < last_eof + delay - 5)
        @(negedge clk_core);
      #((real'(last_eof + delay - core_cycle) + offset) * core_period);
      rises = done_rises - (iter_done ? 1 : 0);
      reset_pulse(kind, RESET_MIN);
      if (done_rises != rises)
        $display("[%0.1f ns] %s: reset asserted %0.2f ns after iter_done rose", $realtime, test_name,
                 reset_fall_time - done_rise_time);
      else
        $display("[%0.1f ns] %s: reset asserted before iter_done rose", $realtime, test_name);
      after_reset(kind, kind_name(kind));
      iteration(0);
    end
  endtask

  //--------------------------------------------------------------------------
  // STATUS from release 1.3: REFUSED held until a read of STATUS at this node, and OVERFLOW
  //--------------------------------------------------------------------------

  // Packets queued together, so that they reach the block in consecutive ring cycles
  typedef struct {
    bit          write;
    logic [7:0]  node;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [31:0] reserved;
  } packet_t;

  packet_t packets[$];

  function automatic void add_write(input logic [7:0] addr, input logic [31:0] value,
                                    input logic [7:0] node = NODE);
    packet_t p;
    p.write = 1'b1;
    p.node = node;
    p.addr = addr;
    p.data = value;
    p.reserved = 0;
    packets.push_back(p);
  endfunction

  function automatic void add_read(input logic [7:0] addr, input logic [7:0] node = NODE,
                                   input logic [31:0] reserved = 0);
    packet_t p;
    p.write = 1'b0;
    p.node = node;
    p.addr = addr;
    p.data = 0;
    p.reserved = reserved;
    packets.push_back(p);
  endfunction

  // A write that the block refuses while idle, of kind k
  function automatic void add_refused(input int k);
    case (k % 6)
      0: add_write(LEAD, 32'd25);
      1: add_write(HEIGHT, 32'd481 + 32'(random_range(0, 30)));
      2: add_write(ID, random32());
      3: add_write(STATUS, random32());
      4: add_write(8'h20 + 8'(random_range(0, 4)), random32());
      default: add_write(8'h1C + 8'(random_range(0, 3)), random32());
    endcase
  endfunction

  // A write that the block takes while idle, of kind k
  function automatic void add_accepted(input int k);
    case (k % 4)
      0: add_write(LEAD, 32'(random_range(1, 21)));
      1: add_write(HEIGHT, 32'(random_range(1, 480)));
      2: add_write(CONTROL, 32'd0);
      default: add_write(8'h15 + 8'(random_range(0, 6)), random32());
    endcase
  endfunction

  // Value that a read of this node's register returns, where the model knows it
  function automatic bit register_model(input logic [7:0] addr, output logic [31:0] value);
    value = 0;
    if (addr == ID)
      value = ID_VALUE;
    else if (addr == STATUS)
      value = status_model();
    else if (is_config(addr))
      value = config_model[addr];
    else if ((addr >= 8'h20 && addr <= 8'h24) || (addr >= 8'h40 && addr <= 8'h77))
      return !status_valid;
    return 1;
  endfunction

  // Send the queued packets back to back, or one at a time with idle cycles between them, and check what every
  // read of this node and of the next node returns. The model follows the packets in their order on the ring:
  // a refused write sets REFUSED, and a read of STATUS at this node returns the value from before and clears it.
  task automatic send_packets(input string what, input bit apart = 0);
    int          tags[$];
    bit          checked[$];
    logic [31:0] expected[$];
    string       names[$];
    logic [31:0] value;
    bit          dropped;
    int          last_tag;
    string       text;
    string       how;

    text = "";
    how = pick(apart, "apart", "back to back");
    foreach (packets[i]) begin
      packet_t p;
      int tag;
      bit known;
      p = packets[i];
      tag = ring.next_tag++;
      last_tag = tag;
      ring.push(1'b1, 1'b1, ring.header(p.write, p.node, p.addr, p.reserved), 0);
      ring.push(1'b1, 1'b0, p.write ? p.data : random32(), tag);
      tags.push_back(tag);
      names.push_back($sformatf("%s %h at node %0d", pick(p.write, "write to", "read of"), p.addr, p.node));
      text = {text, pick(i == 0, "", ", "), pick(p.write, "W", "R"), $sformatf("%h", p.addr)};
      if (p.node != NODE)
        text = {text, $sformatf("@%0d", p.node)};
      known = 0;
      value = 0;
      if (p.node == NODE && p.write) begin
        if (!write_taken(p.addr, p.data))
          status_refused = 1;
        else if (is_config(p.addr))
          config_model[p.addr] = field_view(p.addr, p.data);
      end else if (p.node == NODE) begin
        known = register_model(p.addr, value);
        if (p.addr == STATUS) begin
          known = refused_known;
          status_refused = 0;
          refused_known = 1;
        end
      end else if (p.node == NEXT_NODE && !p.write) begin
        known = 1;
        value = next_node.read_value(p.addr);
      end
      checked.push_back(known);
      expected.push_back(value);
      if (apart) begin
        ring.wait_driven(tag);
        ring.idle(random_range(1, 6));
      end
    end
    packets.delete();
    $display("[%0.1f ns] %s: %s: %s, %s", $realtime, test_name, what, text, how);
    foreach (tags[i]) begin
      if (!checked[i])
        continue;
      ring.wait_answer(tags[i], value, dropped);
      if (dropped)
        fail($sformatf("%s: packet %0d (%s) dropped", what, i + 1, names[i]));
      else if (value !== expected[i])
        fail($sformatf("%s: packet %0d (%s) returns %h, expected %h", what, i + 1, names[i], value, expected[i]));
    end
    ring.wait_driven(last_tag);
    ring.drain();
  endtask

  // One read of STATUS and the check of its REFUSED bit
  task automatic expect_refused(input bit expected, input string what);
    logic [31:0] value;
    read_status_checked(value, 0);
    if (value[3] !== expected)
      fail($sformatf("%s: STATUS %h, REFUSED %b expected", what, value, expected));
  endtask

  // Every order of refused (R) and accepted (A) writes up to three, then one read of STATUS, then a second one.
  // Sent one at a time and back to back.
  task automatic status_orders();
    string order;
    int kind;
    kind = random_range(0, 11);
    for (int apart = 1; apart >= 0; apart--)
      for (int length = 1; length <= 3; length++)
        for (int pattern = 0; pattern < (1 << length); pattern++) begin
          order = "";
          for (int i = 0; i < length; i++) begin
            if (pattern[length - 1 - i]) begin
              add_refused(kind);
              order = {order, "R"};
            end else begin
              add_accepted(kind);
              order = {order, "A"};
            end
            kind++;
          end
          add_read(STATUS);
          add_read(STATUS);
          send_packets($sformatf("writes %s, then STATUS twice", order), apart);
        end
  endtask

  task automatic test_status();
    logic [31:0] value;
    logic [31:0] value_before;
    logic [7:0]  addrs[$];
    logic [31:0] values[$];
    int          dropped;
    int          tag;
    bit          lost;
    bit          taken;
    bit          opened;
    bit          after_header;
    realtime     start_time;

    ring.noisy_idle = 1;
    load_case("small");

    note("REFUSED after power-up");
    expect_status("after power-up");

    note("orders of refused and accepted writes, then one read");
    status_orders();

    note("a read of STATUS clears REFUSED");
    write_reg(LEAD, 32'd25);
    expect_refused(1, "first read after a refused LEAD of 25");
    expect_refused(0, "second read after a refused LEAD of 25");
    expect_refused(0, "third read after a refused LEAD of 25");

    note("refused writes and reads of STATUS back to back");
    add_refused(0);
    add_read(STATUS);
    send_packets("refused write, then STATUS in the next packet");
    expect_refused(0, "after a refused write and a read of STATUS back to back");
    add_read(STATUS);
    add_refused(2);
    send_packets("STATUS, then a refused write in the next packet, REFUSED clear before");
    expect_refused(1, "after a read of STATUS and a refused write back to back");
    expect_refused(0, "second read after a read of STATUS and a refused write back to back");
    write_reg(ID, 32'd0);
    add_read(STATUS);
    add_refused(3);
    add_read(STATUS);
    add_read(STATUS);
    send_packets("STATUS, refused write, STATUS, STATUS, REFUSED set before");
    add_refused(4);
    add_read(STATUS);
    add_refused(5);
    add_accepted(0);
    add_read(STATUS);
    add_accepted(2);
    add_read(STATUS);
    send_packets("refused, STATUS, refused, accepted, STATUS, accepted, STATUS");
    add_refused(1);
    add_accepted(1);
    add_accepted(3);
    add_read(STATUS);
    add_read(STATUS);
    send_packets("refused write among accepted ones");

    note("a read of STATUS at another node leaves REFUSED set");
    add_refused(0);
    add_read(STATUS, NEXT_NODE);
    add_read(STATUS, 8'h81);
    add_write(STATUS, random32(), 8'h81);
    add_read(STATUS, 8'h00);
    add_read(STATUS, NEXT_NODE, 32'h7F00_FF00);
    add_read(STATUS);
    add_read(STATUS);
    send_packets("STATUS at nodes 2, 129 and 0, then at this node");
    write_reg(HEIGHT, 32'd0);
    ring.read(STATUS, value, lost, 0, NEXT_NODE);
    if (lost || value !== next_node.read_value(STATUS))
      fail($sformatf("STATUS of node %0d reads %h (dropped %b), holds %h", NEXT_NODE, value, lost,
                     next_node.read_value(STATUS)));
    ring.foreign(1'b0);
    ring.drain();
    expect_refused(1, "after a read of STATUS at node 2");

    note("reads of other registers leave REFUSED set");
    write_reg(8'h24, 32'd1);
    addrs.delete();
    for (int a = 0; a < 256; a++)
      if (a != STATUS)
        addrs.push_back(8'(a));
    ring.read_burst(addrs, values, dropped);
    if (dropped != 0)
      fail($sformatf("%0d of 255 reads of other registers dropped", dropped));
    foreach (addrs[i])
      if (register_model(addrs[i], value) && values[i] !== value)
        fail($sformatf("register %h reads %h, expected %h", addrs[i], values[i], value));
    expect_refused(1, "after reads of every other register");
    add_refused(1);
    add_read(ID, NODE, 32'h0000_0200);
    add_read(LEAD);
    add_read(OVERFLOW_REG);
    add_read(CONTROL);
    add_read(8'h82);
    add_read(STATUS, NODE, 32'h7F00_FF00);
    add_read(STATUS);
    send_packets("refused write, reads of other registers, STATUS with reserved header bits set, STATUS");

    note("stray STATUS headers leave REFUSED set");
    write_reg(8'h77, 32'd0);
    // read header with no data word, then a bare data word
    ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, STATUS, 0), 0);
    ring.push(1'b0, 1'b0, 32'd0, 0);
    ring.raw(1'b1, 1'b0, random32());
    // read header followed by the header of a read of ID
    ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, STATUS, 0), 0);
    expect_reg(ID, ID_VALUE, "after a STATUS header with no data word");
    ring.drain();
    expect_refused(1, "after STATUS headers with no data word");

    note("a ring reset clears REFUSED");
    write_reg(STATUS, 32'h0000_0008);
    ring.drain();
    #(random_real(0.0, 4.0));
    reset_pulse(RING_ONLY, RESET_MIN + random_real(0.0, 10.0));
    ring.idle(6);
    expect_refused(0, "after a ring reset");
    after_reset(RING_ONLY, "ring reset with REFUSED set");
    check_config("after a ring reset");

    note("a ring reset inside a read of STATUS: header before it, data word after");
    // the ring agent fails the run if the data word leaves the block after the reset
    write_reg(LEAD, 32'd0);
    ring.drain();
    @(posedge clk_ring);
    ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, STATUS, 0), 0);
    @(negedge clk_ring);
    @(posedge clk_ring);
    #(0.3);
    rst_ring_n = 1'b0;
    #(RESET_MIN + random_real(0.0, 4.0));
    @(negedge clk_ring);
    ring.push(1'b1, 1'b0, 32'hCAFE_0002, 0);
    #(0.5);
    rst_ring_n = 1'b1;
    ring.idle(6);
    ring.raw(1'b1, 1'b0, 32'hCAFE_0003);
    ring.drain();
    expect_refused(0, "after a ring reset inside a read of STATUS");
    after_reset(RING_ONLY, "ring reset inside a read of STATUS");

    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 0)
        note("a read of STATUS while the ring reset is synchronized, the reset between its header and its data word");
      else
        note("a read of STATUS while the ring reset is synchronized, the reset just ahead of its header");
      write_reg(8'h1D, random32());
      ring.drain();
      value_before = status_model();
      @(posedge clk_ring);
      #(0.1);
      tag = ring.next_tag++;
      ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, STATUS, 0), 0);
      ring.push(1'b1, 1'b0, random32(), tag);
      if (variant == 1) begin
        #(0.2);
        rst_ring_n = 1'b0;
      end
      @(posedge clk_ring);
      #(0.3);
      rst_ring_n = 1'b0;
      #(RESET_MIN + random_real(0.0, 4.0));
      rst_ring_n = 1'b1;
      ring.idle(6);
      ring.drain();
      ring.wait_answer(tag, value, lost);
      if (lost)
        $display("[%0.1f ns] %s: the read was dropped", $realtime, test_name);
      else if (value !== value_before)
        fail($sformatf("read of STATUS at a ring reset returns %h, expected %h or no data word", value, value_before));
      else
        $display("[%0.1f ns] %s: the read was handled whole and returned %h", $realtime, test_name, value);
      expect_refused(0, "after a read of STATUS at a ring reset");
      after_reset(RING_ONLY, "read of STATUS at a ring reset");
    end

    note("a core reset leaves REFUSED as it is");
    write_reg(8'h30, random32());
    ring.drain();
    #(random_real(0.0, 4.0));
    reset_pulse(CORE_ONLY, RESET_MIN + random_real(0.0, 10.0));
    ring.idle(6);
    read_status_checked(value, 0);
    if (!value[3])
      fail($sformatf("STATUS %h after rst_core_n, REFUSED cleared by a core reset", value));
    after_reset(CORE_ONLY, "rst_core_n with REFUSED set");
    expect_status("after rst_core_n");

    note("refused writes and reads of STATUS during a core reset");
    rst_core_n = 1'b0;
    #(50.0);
    read_status(value);
    if (value !== CORE_RESET)
      fail($sformatf("STATUS %h during the core reset, expected CORE_RESET alone", value));
    start(REFUSE, taken);
    tag = ring.next_tag;
    ring.push(1'b1, 1'b1, ring.header(1'b1, NODE, LEAD, 0), 0);
    ring.push(1'b1, 1'b0, 32'd22, ring.next_tag++);
    ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, STATUS, 0), 0);
    ring.push(1'b1, 1'b0, random32(), ring.next_tag++);
    ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, STATUS, 0), 0);
    ring.push(1'b1, 1'b0, random32(), ring.next_tag++);
    ring.wait_answer(tag + 1, value, lost);
    if (lost || value !== (CORE_RESET | REFUSED))
      fail($sformatf("STATUS %h (dropped %b) after a refused LEAD of 22 during the core reset, expected %h", value,
                     lost, CORE_RESET | REFUSED));
    ring.wait_answer(tag + 2, value, lost);
    if (lost || value !== CORE_RESET)
      fail($sformatf("STATUS %h (dropped %b) read again during the core reset, expected %h", value, lost,
                     CORE_RESET));
    write_reg(8'h40, 32'd1);
    rst_core_n = 1'b1;
    ring.idle(6);
    wait_core_seen("after a core reset with refused writes");
    expect_status("after a core reset with refused writes");

    note("a refused LEAD of 25, then the whole configuration and START, then one read");
    write_reg(LEAD, 32'd25);
    configure(0);
    prepare(source_count - 1, target_count);
    start(ACCEPT, taken);
    note("refused writes and reads while BUSY");
    expect_status("while busy, REFUSED read clear");
    add_write(8'h03 + 8'(random_range(0, 24)), random32());
    add_read(STATUS);
    add_read(STATUS);
    add_write(CONTROL, 32'd1);
    add_write(CONTROL, 32'd0);
    add_read(STATUS);
    add_read(STATUS);
    send_packets("while busy: configuration write, STATUS twice, START, START = 0, STATUS twice");
    note("results");
    src.limit = source_count;
    wait_done(frame_cycles());
    arm(20000.0);
    wait_results_valid();
    check_results();

    note("a refused write, START and reads of STATUS back to back, results valid before");
    configure(0);
    prepare(source_count, target_count);
    expect_status("results valid, before START");
    @(negedge clk_ring);
    tag = ring.next_tag;
    ring.push(1'b1, 1'b1, ring.header(1'b1, NODE, LEAD, 0), 0);
    ring.push(1'b1, 1'b0, 32'd25, ring.next_tag++);
    ring.push(1'b1, 1'b1, ring.header(1'b1, NODE, CONTROL, 0), 0);
    ring.push(1'b1, 1'b0, 32'd1, ring.next_tag++);
    ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, STATUS, 0), 0);
    ring.push(1'b1, 1'b0, random32(), ring.next_tag++);
    ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, STATUS, 0), 0);
    ring.push(1'b1, 1'b0, random32(), ring.next_tag++);
    ring.wait_captured(tag + 1, start_edge_time);
    open_iteration();
    status_busy = 1;
    status_valid = 0;
    status_overflow = case_overflow();
    ring.wait_answer(tag + 2, value, lost);
    if (lost || value !== (BUSY | REFUSED))
      fail($sformatf("STATUS %h (dropped %b) in the packet after START, expected %h", value, lost, BUSY | REFUSED));
    ring.wait_answer(tag + 3, value, lost);
    if (lost || value !== BUSY)
      fail($sformatf("STATUS %h (dropped %b) in the second packet after START, expected %h", value, lost, BUSY));
    status_refused = 0;
    wait_done(frame_cycles());
    arm(20000.0);
    wait_results_valid();
    check_results();

    note("a core reset with results valid and REFUSED set");
    write_reg(8'h40, 32'd1);
    ring.drain();
    reset_pulse(CORE_ONLY, RESET_MIN);
    ring.idle(6);
    read_status_checked(value, 0);
    if ((value & ~CORE_RESET) !== REFUSED)
      fail($sformatf("STATUS %h after rst_core_n with results valid, expected REFUSED and CORE_RESET either", value));
    after_reset(CORE_ONLY, "rst_core_n with results valid and REFUSED set");

    note("a ring reset with results valid and REFUSED set");
    iteration(0);
    write_reg(8'h40, 32'd1);
    ring.drain();
    reset_pulse(RING_ONLY, RESET_MIN);
    ring.idle(6);
    read_status(value);
    if ((value & ~CORE_RESET) !== 0)
      fail($sformatf("STATUS %h after rst_ring_n with results valid and REFUSED set, expected 0", value));
    after_reset(RING_ONLY, "rst_ring_n with results valid and REFUSED set");

    note("clean iteration");
    iteration(1);
  endtask

  // An iteration whose OVERFLOW register ends non-zero. STATUS.OVERFLOW reads 0 while BUSY, also once the
  // entries have wrapped, and 1 with the results.
  task automatic overflow_iteration();
    bit taken;
    logic [31:0] value;

    arm(20000.0);
    note($sformatf("case %s: configure", loaded_case));
    configure(1);
    note($sformatf("case %s: start", loaded_case));
    prepare(source_count, target_count);
    start(ACCEPT, taken);
    note($sformatf("case %s: streams, STATUS read while BUSY after the entries have wrapped", loaded_case));
    arm(2.0 * frame_cycles() * core_period + 10000.0);
    while (src.index < source_count - 256 && !iter_done)
      @(negedge clk_core);
    read_status(value);
    if (value !== BUSY)
      fail($sformatf("case %s: STATUS %h with %0d of %0d source words taken, expected BUSY alone", loaded_case,
                     value, src.index, source_count));
    while (!(src.eof_taken && tgt.eof_taken) && !iter_done)
      @(negedge clk_core);
    read_status(value);
    if (value !== BUSY && value !== (RESULTS_VALID | OVERFLOW))
      fail($sformatf("case %s: STATUS %h after both ends of frame, expected BUSY alone or RESULTS_VALID and OVERFLOW",
                     loaded_case, value));
    wait_done(frame_cycles());
    note($sformatf("case %s: results", loaded_case));
    arm(20000.0);
    wait_results_valid();
    check_results();
  endtask

  // A core reset with results valid and the OVERFLOW register non-zero. Reads of STATUS and of the OVERFLOW
  // register across the reset: OVERFLOW follows RESULTS_VALID, and the register reads its bits until RESULTS_VALID
  // falls, at most 5 ring cycles after rst_core_n. The register keeps its bits until the next START, but
  // STATUS.OVERFLOW stays 0.
  task automatic overflow_core_reset();
    logic [7:0]  addrs[$];
    logic [31:0] values[$];
    logic [31:0] bits;
    logic [31:0] value;
    int          dropped;
    bit          valid_seen;
    bit          valid;

    bits = 0;
    for (int i = 0; i < expect_count; i++)
      if (case_expect[i][39:32] == OVERFLOW_REG)
        bits = case_expect[i][31:0];
    note($sformatf("case %s: rst_core_n with RESULTS_VALID and OVERFLOW set", loaded_case));
    write_reg(OVERFLOW_REG, 32'd0);
    ring.drain();
    @(negedge clk_ring);
    scheduled_time = $realtime + 3.0 * RING_PERIOD + random_real(0.0, RING_PERIOD);
    scheduled_kind = CORE_ONLY;
    scheduled_width = RESET_MIN;
    scheduled_done = 0;
    -> schedule_reset;
    for (int i = 0; i < 6; i++) begin
      addrs.push_back(STATUS);
      addrs.push_back(OVERFLOW_REG);
    end
    ring.read_burst(addrs, values, dropped);
    status_refused = 0;
    refused_known = 1;
    if (dropped != 0)
      fail($sformatf("%0d reads dropped across rst_core_n", dropped));
    valid_seen = 1;
    foreach (values[i]) begin
      if (addrs[i] == STATUS) begin
        value = values[i];
        valid = value[1];
        if (value[31:5] != 0 || value[0] || value[4] !== value[1] || value[3] !== (i == 0))
          fail($sformatf("STATUS %h in read %0d across rst_core_n, expected BUSY clear, OVERFLOW equal to %s%0d",
                         value, i + 1, "RESULTS_VALID and REFUSED ", i == 0));
      end else begin
        valid = values[i] != 0;
        if (values[i] !== bits && values[i] !== 0)
          fail($sformatf("OVERFLOW register reads %h in read %0d across rst_core_n, expected %h or 0", values[i],
                         i + 1, bits));
      end
      if (valid && !valid_seen)
        fail($sformatf("results valid again in read %0d across rst_core_n", i + 1));
      if (i == 0 && !valid)
        fail($sformatf("STATUS %h in the read before rst_core_n fell, expected RESULTS_VALID and OVERFLOW", value));
      if (i >= addrs.size() - 2 && valid)
        fail($sformatf("results still valid in read %0d, over 5 ring cycles after rst_core_n", i + 1));
      valid_seen = valid;
    end
    $display("[%0.1f ns] %s: across rst_core_n, STATUS then OVERFLOW register: %p", $realtime, test_name, values);
    while (!scheduled_done)
      @(negedge clk_ring);
    after_reset(CORE_ONLY, "rst_core_n after an overflow");
    expect_status("after rst_core_n, OVERFLOW register held");
  endtask

  //--------------------------------------------------------------------------
  // Main sequence
  //--------------------------------------------------------------------------

  initial begin
    real first_reset;
    bit random_state;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("list=%s", case_list));
    void'($value$plusargs("points=%d", sweep_points));
    // the cell count of the block under test, which sets the slot length
    void'($value$plusargs("mac_cells=%d", mac_cells));
    slot = 56 / mac_cells;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = rng ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    for (int i = 0; i < 8; i++)
      void'(random32());
    ring.seed(rng + 1);
    src.seed(rng + 2);
    tgt.seed(rng + 3);
    $display("[0.0 ns] %s: seed %0d, clk_core period %0.3f ns, %0d cells, slot of %0d cycles", test_name, seed,
             core_period, mac_cells, slot);

    // power-up reset: the minimum length when the run starts from a random state
    random_state = $test$plusargs("verilator+rand+reset+2") || test_name == "resets";
    first_reset = random_state ? RESET_MIN : RESET_MIN + random_real(5.0, 20.0);
    arm(first_reset + 2000.0);
    #(5.0 * RING_PERIOD);
    core_check_en = 1;
    src.check_en = 1;
    tgt.check_en = 1;
    ring.check_en = 1;
    #(first_reset - 5.0 * RING_PERIOD);
    rst_next_n = 1'b1;
    rst_core_n = 1'b1;
    #(random_state ? 0.0 : random_real(0.0, 8.0));
    rst_ring_n = 1'b1;
    ring.idle(6);
    core_x_check_en = 1;
    src.x_check_en = 1;
    tgt.x_check_en = 1;
    ring.x_check_en = 1;
    wait_core_seen("power-up");

    case (test_name)
      "small": run_case("small");
      "workload": test_workload();
      "cases": test_cases("edges,lead1,lead11,lead21,markers,gates,saturate,short,long");
      "stalls": begin
        stalls = 1;
        noisy = 1;
        test_cases("small,markers,edges,rows");
      end
      "ring": test_ring();
      "ring_stream": test_ring_stream();
      "abort": test_abort(case_list.len() != 0 ? case_list : "tall", 100);
      "trickle": test_trickle(case_list.len() != 0 ? case_list : "small");
      "start_edge": test_start_edge();
      "resets": test_resets();
      "reset_start": test_reset_start();
      "reset_done": test_reset_done();
      "status": test_status();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase

    ring.drain();
    repeat (8)
      @(negedge clk_core);
    $display("[%0.1f ns] %s: done, ring words checked %0d, answered %0d, dropped at resets %0d, ahead of a header %0d",
             $realtime, test_name, ring.words_checked, ring.words_replaced, ring.words_dropped, ring.words_unaligned);
    $display("FIGURE cycles %0d", core_cycle);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  end

endmodule
