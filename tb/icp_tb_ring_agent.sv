// Register ring driver and monitor
`timescale 1ns/1ps

module icp_tb_ring_agent #(
  parameter logic [7:0] NODE_ID = 8'd1,
  parameter logic [7:0] NEXT_ID = NODE_ID,
  parameter int         LATENCY = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        in_valid,
  output logic        in_sop,
  output logic [31:0] in_data,
  input  logic        out_valid,
  input  logic        out_sop,
  input  logic [31:0] out_data
);

  localparam int HISTORY = LATENCY + 2;

  typedef struct packed {
    logic        valid;
    logic        sop;
    logic [31:0] data;
  } word_t;

  // settings from the test
  bit          check_en = 0;
  bit          x_check_en = 0;
  bit          noisy_idle = 0;
  bit          noise_on = 0;
  bit          noise_strays = 0;
  int unsigned noise_percent = 0;
  int          errors = 0;
  int          words_checked = 0;
  int          words_replaced = 0;
  int          words_dropped = 0;

  // words waiting to be driven, with the tag of each
  word_t tx_words[$];
  int    tx_tags[$];
  int    next_tag = 1;
  int    driven_tag = 0;
  int    last_write_tag = 0;

  // edge that took the newest tagged word
  int      captured_tag = 0;
  realtime captured_time = 0.0;

  // driven words, newest first
  word_t driven[HISTORY];
  int    driven_tags[HISTORY];

  // answers to reads of this node, by tag
  logic [31:0] answer_data[int];
  bit          answer_dropped[int];

  // edges and ring reset episodes
  int edge_count = 0;
  int first_low_edge = -1000;
  int last_low_edge = -1000;
  bit low_at_edge = 0;

  // reset windows of the block, delayed to the monitored output
  bit idle_window[LATENCY];
  bit relaxed_window[LATENCY];
  bit low_window[LATENCY];

  // After a ring reset the block drops every word ahead of the first header
  bit aligned = 0;
  int words_unaligned = 0;

  longint unsigned rng = 64'h2545_F491_4F6C_DD1D;

  initial begin
    in_valid = 1'b0;
    in_sop = 1'b0;
    in_data = '0;
    for (int i = 0; i < HISTORY; i++) begin
      driven[i] = '0;
      driven_tags[i] = 0;
    end
    for (int i = 0; i < LATENCY; i++) begin
      idle_window[i] = 1'b0;
      relaxed_window[i] = 1'b0;
      low_window[i] = 1'b0;
    end
  end

  // xorshift generator
  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0];
  endfunction

  function automatic void seed(input longint unsigned value);
    rng = value ^ 64'h2545_F491_4F6C_DD1D;
    if (rng == 0)
      rng = 64'd1;
    for (int i = 0; i < 8; i++)
      void'(random32());
  endfunction

  function automatic logic [31:0] header(input bit write, input logic [7:0] node, input logic [7:0] addr,
                                         input logic [31:0] reserved);
    return {write, reserved[30:24], node, reserved[15:8], addr};
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("ERROR [%0.3f ns] ring edge %0d: %s", $realtime, edge_count, text);
  endfunction

  // Count edges and note ring reset episodes
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (driven_tags[0] != 0) begin
      captured_tag = driven_tags[0];
      captured_time = $realtime;
    end
    if (!rst_n) begin
      if (!low_at_edge)
        first_low_edge = edge_count;
      low_at_edge = 1'b1;
      last_low_edge = edge_count;
    end else begin
      low_at_edge = 1'b0;
    end
  end

  // Check the output, then drive the next word
  always @(negedge clk) begin
    word_t expected;
    word_t header_word;
    word_t next;
    int    next_tag_value;
    bit    read_answer;
    bit    must_be_idle;
    bit    relaxed;
    bit    released;
    bit    orphan;

    // the word driven LATENCY negative edges ago is due at the output now
    expected = driven[LATENCY - 1];
    header_word = driven[LATENCY];
    read_answer = expected.valid && !expected.sop && header_word.valid && header_word.sop &&
                  !header_word.data[31] && (header_word.data[23:16] == NODE_ID || header_word.data[23:16] == NEXT_ID);

    // the block's reset windows, seen LATENCY - 2 cycles later behind the next node
    for (int i = LATENCY - 1; i > 0; i--) begin
      idle_window[i] = idle_window[i - 1];
      relaxed_window[i] = relaxed_window[i - 1];
      low_window[i] = low_window[i - 1];
    end
    idle_window[0] = low_at_edge && edge_count >= first_low_edge + 4;
    relaxed_window[0] = edge_count >= first_low_edge && edge_count <= last_low_edge + 5;
    low_window[0] = low_at_edge;
    must_be_idle = idle_window[LATENCY - 2];
    relaxed = relaxed_window[LATENCY - 2];
    released = !low_window[LATENCY - 2];

    if (must_be_idle)
      aligned = 1'b0;
    orphan = expected.valid && !expected.sop && !aligned;

    if (x_check_en && $isunknown({out_valid, out_sop, out_data}))
      fail($sformatf("unknown ring output valid %b sop %b data %h", out_valid, out_sop, out_data));

    if (check_en) begin
      if (must_be_idle && out_valid) begin
        fail("ring_out_valid high while the ring is in reset");
      end else if (orphan && out_valid) begin
        fail($sformatf("data word %h passed before the first header after a ring reset", out_data));
      end else if (relaxed) begin
        // a word may be dropped here, and one that passes must pass whole
        if (out_valid && !expected.valid) begin
          fail($sformatf("word %h sop %b out of nothing near a ring reset", out_data, out_sop));
        end else if (out_valid && out_sop != expected.sop) begin
          fail($sformatf("sop %b for word %h, sent with sop %b", out_sop, out_data, expected.sop));
        end else if (out_valid && !read_answer && out_data != expected.data) begin
          fail($sformatf("word %h left as %h near a ring reset", expected.data, out_data));
        end
        // a dropped word shows that the reset has acted
        if (expected.valid && !out_valid) begin
          if (orphan && released)
            words_unaligned++;
          else
            words_dropped++;
          aligned = 1'b0;
        end
        if (read_answer && driven_tags[LATENCY - 1] != 0) begin
          answer_data[driven_tags[LATENCY - 1]] = out_data;
          answer_dropped[driven_tags[LATENCY - 1]] = !out_valid;
        end
      end else if (orphan) begin
        words_unaligned++;
      end else begin
        words_checked++;
        if (out_valid != expected.valid) begin
          fail($sformatf("ring_out_valid %b, expected %b (word %h sop %b sent %0d cycles earlier)",
                         out_valid, expected.valid, expected.data, expected.sop, LATENCY));
        end else if (out_valid && out_sop != expected.sop) begin
          fail($sformatf("ring_out_sop %b for word %h, sent with sop %b", out_sop, expected.data, expected.sop));
        end else if (out_valid && !read_answer && out_data != expected.data) begin
          fail($sformatf("word %h sop %b passed as %h (header before it %h)",
                         expected.data, expected.sop, out_data, header_word.data));
        end
        if (read_answer) begin
          words_replaced++;
          if (driven_tags[LATENCY - 1] != 0) begin
            answer_data[driven_tags[LATENCY - 1]] = out_data;
            answer_dropped[driven_tags[LATENCY - 1]] = !out_valid;
          end
        end
      end
    end
    if (out_valid && out_sop)
      aligned = 1'b1;

    // add background packets for other nodes
    if (noise_on && tx_words.size() == 0 && (random32() % 100) < noise_percent)
      add_noise();

    next = '0;
    next_tag_value = 0;
    if (tx_words.size() != 0) begin
      next = tx_words.pop_front();
      next_tag_value = tx_tags.pop_front();
    end else if (noisy_idle) begin
      next.sop = random32() % 2 == 0;
      next.data = random32();
    end

    for (int i = HISTORY - 1; i > 0; i--) begin
      driven[i] = driven[i - 1];
      driven_tags[i] = driven_tags[i - 1];
    end
    driven[0] = next;
    driven_tags[0] = next_tag_value;
    if (next_tag_value > driven_tag)
      driven_tag = next_tag_value;

    in_valid <= next.valid;
    in_sop <= next.sop;
    in_data <= next.data;
  end

  // Queue words as one group, so that a packet stays in consecutive cycles
  function automatic void push(input logic valid, input logic sop, input logic [31:0] data, input int tag);
    word_t w;
    w.valid = valid;
    w.sop = sop;
    w.data = data;
    tx_words.push_back(w);
    tx_tags.push_back(tag);
  endfunction

  function automatic logic [7:0] other_node();
    logic [7:0] node;
    node = random32();
    while (node == NODE_ID || node == NEXT_ID)
      node = node + 8'd37;
    return node;
  endfunction

  function automatic void add_noise();
    int unsigned choice;
    choice = random32() % 16;
    if (noise_strays && choice == 0) begin
      // header for this node with no data word behind it
      push(1'b1, 1'b1, header(random32() % 2 == 0, NODE_ID, random32(), random32()), 0);
      push(1'b0, 1'b0, noisy_idle ? random32() : 32'd0, 0);
    end else if (noise_strays && choice == 1) begin
      // data word with no header before it
      push(1'b0, 1'b0, 32'd0, 0);
      push(1'b1, 1'b0, random32(), 0);
    end else begin
      push(1'b1, 1'b1, header(random32() % 2 == 0, other_node(), random32(), random32()), 0);
      push(1'b1, 1'b0, random32(), 0);
    end
  endfunction

  task automatic wait_driven(input int tag);
    while (driven_tag < tag)
      @(negedge clk);
  endtask

  task automatic wait_answer(input int tag, output logic [31:0] value, output bit dropped);
    while (!answer_data.exists(tag))
      @(negedge clk);
    value = answer_data[tag];
    dropped = answer_dropped[tag];
    answer_data.delete(tag);
    answer_dropped.delete(tag);
  endtask

  // Write a register of any node and return once the data word is driven
  task automatic write(input logic [7:0] addr, input logic [31:0] value, input logic [7:0] node = NODE_ID,
                       input logic [31:0] reserved = 0);
    int tag;
    tag = next_tag++;
    push(1'b1, 1'b1, header(1'b1, node, addr, reserved), 0);
    push(1'b1, 1'b0, value, tag);
    last_write_tag = tag;
    wait_driven(tag);
  endtask

  // Wait for the edge that takes a word and return its time
  task automatic wait_captured(input int tag, output realtime time_taken);
    while (captured_tag < tag)
      @(posedge clk);
    time_taken = captured_time;
  endtask

  // Read a register of this node or of the node behind it
  task automatic read(input logic [7:0] addr, output logic [31:0] value, output bit dropped,
                      input logic [31:0] reserved = 0, input logic [7:0] node = NODE_ID);
    int tag;
    tag = next_tag++;
    push(1'b1, 1'b1, header(1'b0, node, addr, reserved), 0);
    push(1'b1, 1'b0, random32(), tag);
    wait_answer(tag, value, dropped);
  endtask

  // Read many registers in back-to-back packets
  task automatic read_burst(input logic [7:0] addrs[$], output logic [31:0] values[$], output int dropped);
    int tags[$];
    logic [31:0] value;
    bit lost;
    dropped = 0;
    values.delete();
    foreach (addrs[i]) begin
      tags.push_back(next_tag);
      push(1'b1, 1'b1, header(1'b0, NODE_ID, addrs[i], random32() & 32'h7F00_FF00), 0);
      push(1'b1, 1'b0, random32(), next_tag);
      next_tag++;
    end
    foreach (tags[i]) begin
      wait_answer(tags[i], value, lost);
      values.push_back(value);
      if (lost)
        dropped++;
    end
  endtask

  // Drive raw words, then wait until the last one is out
  task automatic raw(input logic valid, input logic sop, input logic [31:0] data);
    int tag;
    tag = next_tag++;
    push(valid, sop, data, tag);
    wait_driven(tag);
  endtask

  // Send a packet to another node
  task automatic foreign(input bit write_packet);
    int tag;
    tag = next_tag++;
    push(1'b1, 1'b1, header(write_packet, other_node(), random32(), random32()), 0);
    push(1'b1, 1'b0, random32(), tag);
    wait_driven(tag);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  // Wait until every queued word has left and passed the monitor
  task automatic drain();
    while (tx_words.size() != 0)
      @(negedge clk);
    repeat (4)
      @(negedge clk);
  endtask

endmodule
