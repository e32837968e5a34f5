// Stream driver with ready checks
`timescale 1ns/1ps

module icp_tb_stream_agent #(
  parameter string NAME = "stream",
  parameter int    EOF_BIT = 122,
  parameter int    DEPTH = 153600
) (
  input  logic         clk,
  output logic         valid,
  output logic [127:0] data,
  input  logic         ready
);

  logic [127:0] words[DEPTH];
  int count = 0;
  int limit = 0;
  int index = 0;

  // settings from the test
  bit          active = 0;
  bit          stalls = 0;
  bit          noisy_data = 0;
  bit          check_en = 0;
  bit          x_check_en = 0;
  bit          gap_check = 0;
  int          gap_limit = 4;

  // ready is allowed while open and before the end of frame, or before grace_time
  bit          open = 0;
  realtime     grace_time = 0.0;
  int          grace_cycle = 0;

  // transfer record of the current frame
  int          cycle = 0;
  int          transfers = 0;
  int          first_cycle = 0;
  int          last_cycle = 0;
  int          previous_cycle = 0;
  realtime     first_time = 0.0;
  realtime     last_time = 0.0;
  bit          eof_taken = 0;
  int          eof_cycle = 0;
  int          max_gap = 0;
  int          ready_seen = 0;
  int          errors = 0;

  int unsigned stall_percent = 0;
  int          stall_hold = 0;
  bit          pending = 0;
  longint unsigned rng = 64'h9E37_79B9_7F4A_7C15;

  initial begin
    valid = 1'b0;
    data = '0;
  end

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0];
  endfunction

  function automatic void seed(input longint unsigned value);
    rng = value ^ 64'h9E37_79B9_7F4A_7C15;
    if (rng == 0)
      rng = 64'd1;
    for (int i = 0; i < 8; i++)
      void'(random32());
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("ERROR [%0.3f ns] %s cycle %0d: %s", $realtime, NAME, cycle, text);
  endfunction

  // Offer a frame from its first word
  function automatic void start_frame(input int words_in_frame, input int first_limit);
    count = words_in_frame;
    limit = first_limit;
    index = 0;
    transfers = 0;
    eof_taken = 1'b0;
    max_gap = 0;
    active = 1'b1;
  endfunction

  // Allow ready once START has been taken
  function automatic void open_frame();
    open = 1'b1;
    ready_seen = 0;
  endfunction

  // Close the stream at a reset that the logic behind it sees within grace
  function automatic void close(input realtime grace);
    open = 1'b0;
    if ($realtime + grace > grace_time)
      grace_time = $realtime + grace;
  endfunction

  function automatic void close_cycles(input int grace);
    open = 1'b0;
    if (cycle + grace > grace_cycle)
      grace_cycle = cycle + grace;
  endfunction

  function automatic bit offer();
    if (!stalls)
      return 1'b1;
    if (stall_hold == 0) begin
      case (random32() % 6)
        0: stall_percent = 0;
        1: stall_percent = 10;
        2: stall_percent = 50;
        3: stall_percent = 80;
        4: stall_percent = 95;
        default: stall_percent = random32() % 100;
      endcase
      stall_hold = 16 + random32() % 400;
    end
    stall_hold--;
    return (random32() % 100) >= stall_percent;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (pending) begin
      if (transfers == 1) begin
        first_cycle = cycle;
        first_time = $realtime;
      end else if (cycle - last_cycle > max_gap && transfers > 2) begin
        max_gap = cycle - last_cycle;
      end
      if (gap_check && transfers > 2 && cycle - last_cycle > gap_limit)
        fail($sformatf("gap of %0d cycles before word %0d", cycle - last_cycle, transfers - 1));
      previous_cycle = last_cycle;
      last_cycle = cycle;
      last_time = $realtime;
      pending = 1'b0;
    end
  end

  // Sample ready, then offer the next word
  always @(negedge clk) begin
    bit allowed;
    bit v;
    logic [127:0] d;

    if (x_check_en && $isunknown(ready))
      fail("ready is unknown");

    allowed = (open && !eof_taken) || $realtime < grace_time || cycle < grace_cycle;
    if (open && ready)
      ready_seen++;
    if (check_en && ready && !allowed) begin
      if (eof_taken && open)
        fail($sformatf("ready high after the end-of-frame word (taken at cycle %0d)", eof_cycle));
      else
        fail("ready high with no iteration open");
    end

    v = 1'b0;
    d = noisy_data ? {random32(), random32(), random32(), random32()} : '0;
    if (active && index < count && index < limit && offer()) begin
      v = 1'b1;
      d = words[index];
    end else if (active && index >= count && noisy_data && offer()) begin
      // words of a next frame, which must wait for the next START
      v = 1'b1;
    end

    if (v && ready) begin
      if (index < count) begin
        if (d[EOF_BIT]) begin
          eof_taken = 1'b1;
          eof_cycle = cycle + 1;
        end
        index++;
      end
      transfers++;
      pending = 1'b1;
    end

    valid <= v;
    data <= d;
  end

  // Load a frame; a line left at the fill pattern is missing from the file
  task automatic load(input string path, input int words_in_file);
    for (int i = 0; i < words_in_file; i++)
      words[i] = {128{1'b1}};
    $readmemh(path, words, 0, words_in_file - 1);
    for (int i = 0; i < words_in_file; i++)
      if (words[i] === {128{1'b1}} || $isunknown(words[i]))
        fail($sformatf("%s: word %0d missing", path, i));
  endtask

endmodule
