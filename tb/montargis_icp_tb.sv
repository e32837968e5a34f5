// Montargis-ICP top-level testbench
`timescale 1ns/1ps

module montargis_icp_tb;

  localparam int          SLOT = 4;
  localparam logic [7:0]  NODE = 8'd1;
  localparam int          COLS = 320;
  localparam real         RING_PERIOD = 4.0;
  localparam real         RESET_MIN = 40.0;
  localparam int          MAX_ERRORS = 60;

  localparam logic [7:0]  ID = 8'h00;
  localparam logic [7:0]  CONTROL = 8'h01;
  localparam logic [7:0]  STATUS = 8'h02;
  localparam logic [7:0]  HEIGHT = 8'h13;
  localparam logic [7:0]  LEAD = 8'h14;
  localparam logic [31:0] ID_VALUE = 32'h4D49_4350;

  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] RESULTS_VALID = 32'h2;
  localparam logic [31:0] CORE_RESET = 32'h4;
  localparam logic [31:0] REFUSED = 32'h8;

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

  icp_tb_ring_agent #(.NODE_ID(NODE)) ring (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .in_valid  (ring_in_valid),
    .in_sop    (ring_in_sop),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_sop   (ring_out_sop),
    .out_data  (ring_out_data)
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

  task automatic read_status(output logic [31:0] value);
    read_reg(STATUS, value);
    if (value[31:4] != 0)
      fail($sformatf("STATUS reads %h, bits 31:4 set", value));
  endtask

  // Check STATUS against the model; CORE_RESET is expected 0
  task automatic expect_status(input string what);
    logic [31:0] value;
    logic [31:0] expected;
    read_status(value);
    expected = (status_busy ? BUSY : 0) | (status_valid ? RESULTS_VALID : 0) | (status_refused ? REFUSED : 0);
    if (value !== expected)
      fail($sformatf("%s: STATUS %h, expected %h (BUSY %b RESULTS_VALID %b REFUSED %b)", what, value,
                     expected, status_busy, status_valid, status_refused));
  endtask

  // Write one register of this node and update the model
  task automatic write_reg(input logic [7:0] addr, input logic [31:0] value);
    bit taken;
    taken = write_taken(addr, value);
    ring.write(addr, value);
    status_refused = !taken;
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

  // Write START and find out whether it was taken
  task automatic start(input int mode, output bit taken);
    logic [31:0] value;
    bit opened;
    if (mode != REFUSE)
      write_start(opened);
    else
      ring.write(CONTROL, 32'd1);
    read_status(value);
    taken = value[0] && !value[3];
    if (mode == ACCEPT && value !== BUSY)
      fail($sformatf("START: STATUS %h, expected BUSY alone", value));
    if (mode == REFUSE && !value[3])
      fail($sformatf("START: STATUS %h, expected REFUSED", value));
    if (mode == REFUSE && value[0] != status_busy)
      fail($sformatf("refused START: STATUS %h, BUSY expected %b", value, status_busy));
    if (mode == EITHER && value[0] == value[3])
      fail($sformatf("START: STATUS %h, neither BUSY alone nor REFUSED", value));
    if (mode != REFUSE && !taken)
      not_started();
    status_refused = value[3];
    if (taken) begin
      status_busy = 1;
      status_valid = 0;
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

  // RESULTS_VALID within 5 ring cycles of iter_done
  task automatic wait_results_valid();
    while ($realtime < done_rise_time + 6.0 * RING_PERIOD)
      @(negedge clk_ring);
    status_busy = 0;
    status_valid = 1;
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
    return (stalls ? 12 : 3) * (SLOT * source_count + target_count) + 4000;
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

  task automatic run_case(input string name);
    load_case(name);
    iteration(1);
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
  bit      scheduled_done = 0;
  event    schedule_reset;

  initial begin
    forever begin
      @(schedule_reset);
      if (scheduled_time > $realtime)
        #(scheduled_time - $realtime);
      reset_pulse(scheduled_kind, RESET_MIN);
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
    if (kind != CORE_ONLY && value[3])
      fail($sformatf("%s: STATUS.REFUSED set after the ring reset", what));
    status_refused = value[3];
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
    src.gap_limit = SLOT;
    src.limit = source_count;
    tgt.limit = target_count;
    wait_done(frame_cycles());
    src.gap_check = 0;

    transfers = src.transfers;
    cycles = src.last_cycle - src.first_cycle;
    if (cycles > 0) begin
      figure = (64'd1000 * (transfers - 1)) / cycles;
      $display("FIGURE points_per_kcycle %0d", figure);
      if (figure < 1000 / SLOT)
        fail($sformatf("%0d source words per 1000 cycles, at least %0d expected", figure, 1000 / SLOT));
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
    status_refused = 0;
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
    note("clean iteration after ring resets");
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
    status_refused = value[3];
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
    read_status(value);
    if (value[0] && !value[3]) begin
      note("START on the first ring edge after rst_core_n was taken");
      status_busy = 1;
      status_valid = 0;
      status_refused = 0;
    end else begin
      note("START on the first ring edge after rst_core_n was refused");
      if (value[1:0] != 0)
        fail($sformatf("STATUS %h after a refused START", value));
      not_started();
      wait_core_seen("after rst_core_n");
      status_refused = value[3];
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
      read_status(value);
      if (value[0] && !value[3]) begin
        if (!opened)
          fail($sformatf("STATUS %h: BUSY set by a START taken during a reset", value));
        status_busy = 1;
        status_valid = 0;
        status_refused = 0;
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
  // Main sequence
  //--------------------------------------------------------------------------

  initial begin
    real first_reset;
    bit random_state;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("list=%s", case_list));
    void'($value$plusargs("points=%d", sweep_points));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = rng ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    for (int i = 0; i < 8; i++)
      void'(random32());
    ring.seed(rng + 1);
    src.seed(rng + 2);
    tgt.seed(rng + 3);
    $display("[0.0 ns] %s: seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);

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
      "resets": test_resets();
      "reset_start": test_reset_start();
      "reset_done": test_reset_done();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase

    ring.drain();
    repeat (8)
      @(negedge clk_core);
    $display("[%0.1f ns] %s: done, ring words checked %0d, answered %0d, dropped at resets %0d", $realtime,
             test_name, ring.words_checked, ring.words_replaced, ring.words_dropped);
    $display("FIGURE cycles %0d", core_cycle);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  end

endmodule
