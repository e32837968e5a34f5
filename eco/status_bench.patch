--- a/design.json
+++ b/design.json
@@ -49,7 +49,8 @@
                  "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
                  "+test=reset_start +seed=5 +points=17",
                  "+test=reset_done +seed=6 +points=20",
-                 "+test=cases +list=wrap,small"]
+                 "+test=cases +list=wrap,small",
+                 "+test=status +seed=7"]
   },
   "spec": "doc/interface.rst",
   "model": "model/",
--- a/tb/montargis_icp_tb.sv
+++ b/tb/montargis_icp_tb.sv
@@ -15,12 +15,14 @@
   localparam logic [7:0]  STATUS = 8'h02;
   localparam logic [7:0]  HEIGHT = 8'h13;
   localparam logic [7:0]  LEAD = 8'h14;
+  localparam logic [7:0]  OVERFLOW_REG = 8'h23;
   localparam logic [31:0] ID_VALUE = 32'h4D49_4350;
 
   localparam logic [31:0] BUSY = 32'h1;
   localparam logic [31:0] RESULTS_VALID = 32'h2;
   localparam logic [31:0] CORE_RESET = 32'h4;
   localparam logic [31:0] REFUSED = 32'h8;
+  localparam logic [31:0] OVERFLOW = 32'h10;
 
   localparam int ACCEPT = 0;
   localparam int REFUSE = 1;
@@ -243,6 +245,11 @@
   bit          status_busy = 0;
   bit          status_valid = 0;
   bit          status_refused = 0;
+  // From release 1.3, REFUSED holds from a refused write until a read of STATUS at this node or a ring reset,
+  // and OVERFLOW reads RESULTS_VALID and the last iteration's OVERFLOW register being non-zero. The model of
+  // REFUSED is unknown where a test cannot tell whether a write was refused, until the next read of STATUS.
+  bit          refused_known = 1;
+  bit          status_overflow = 0;
 
   bit      iter_open = 0;
   realtime iter_kill_time = 1.0e12;
@@ -333,6 +340,7 @@
     status_busy = 0;
     status_valid = 0;
     status_refused = 0;
+    refused_known = 1;
   end
 
   //--------------------------------------------------------------------------
@@ -428,21 +436,48 @@
       fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
   endtask
 
-  task automatic read_status(output logic [31:0] value);
+  // One of two strings, each at its own length
+  function automatic string pick(input bit select, input string when_set, input string when_clear);
+    return select ? when_set : when_clear;
+  endfunction
+
+  // Read STATUS at this node: bits 31:5 read 0, OVERFLOW is RESULTS_VALID and the last iteration's OVERFLOW
+  // register being non-zero, and REFUSED is the model's where it is known. The read clears REFUSED.
+  task automatic read_status_checked(output logic [31:0] value, input bit check_refused);
     read_reg(STATUS, value);
-    if (value[31:4] != 0)
-      fail($sformatf("STATUS reads %h, bits 31:4 set", value));
+    if (value[31:5] != 0)
+      fail($sformatf("STATUS reads %h, bits 31:5 set", value));
+    if (value[4] !== (value[1] && status_overflow))
+      fail($sformatf("STATUS reads %h: OVERFLOW %b with RESULTS_VALID %b, the last iteration's OVERFLOW register %s",
+                     value, value[4], value[1], pick(status_overflow, "non-zero", "zero")));
+    if (check_refused && refused_known && value[3] !== status_refused)
+      fail($sformatf("STATUS reads %h: REFUSED %b, expected %b", value, value[3], status_refused));
+    status_refused = 0;
+    refused_known = 1;
+  endtask
+
+  task automatic read_status(output logic [31:0] value);
+    read_status_checked(value, 1);
   endtask
 
+  function automatic logic [31:0] status_model();
+    return (status_busy ? BUSY : 0) | (status_valid ? RESULTS_VALID : 0) | (status_refused ? REFUSED : 0) |
+           (status_valid && status_overflow ? OVERFLOW : 0);
+  endfunction
+
   // Check STATUS against the model; CORE_RESET is expected 0
   task automatic expect_status(input string what);
     logic [31:0] value;
     logic [31:0] expected;
-    read_status(value);
-    expected = (status_busy ? BUSY : 0) | (status_valid ? RESULTS_VALID : 0) | (status_refused ? REFUSED : 0);
-    if (value !== expected)
-      fail($sformatf("%s: STATUS %h, expected %h (BUSY %b RESULTS_VALID %b REFUSED %b)", what, value,
-                     expected, status_busy, status_valid, status_refused));
+    logic [31:0] mask;
+    string       refused;
+    expected = status_model();
+    mask = refused_known ? 32'hFFFF_FFFF : ~REFUSED;
+    refused = pick(!refused_known, "either", pick(expected[3], "1", "0"));
+    read_status_checked(value, 0);
+    if ((value & mask) !== (expected & mask))
+      fail($sformatf("%s: STATUS %h, expected %h (BUSY %b RESULTS_VALID %b REFUSED %s OVERFLOW %b)", what, value,
+                     expected, expected[0], expected[1], refused, expected[4]));
   endtask
 
   // Write one register of this node and update the model
@@ -450,7 +485,8 @@
     bit taken;
     taken = write_taken(addr, value);
     ring.write(addr, value);
-    status_refused = !taken;
+    if (!taken)
+      status_refused = 1;
     if (taken && is_config(addr))
       config_model[addr] = field_view(addr, value);
   endtask
@@ -561,6 +597,14 @@
              $realtime, test_name, name, config_count, source_count, target_count);
   endtask
 
+  // Whether the loaded case's OVERFLOW register ends non-zero
+  function automatic bit case_overflow();
+    for (int i = 0; i < expect_count; i++)
+      if (case_expect[i][39:32] == OVERFLOW_REG)
+        return case_expect[i][31:0] != 0;
+    return 0;
+  endfunction
+
   // Write the case configuration, restoring what it leaves at reset values
   task automatic configure(input bit read_back);
     bit in_case[256];
@@ -643,30 +687,42 @@
     iter_open = 0;
   endfunction
 
-  // Write START and find out whether it was taken
+  // Write START and find out whether it was taken. A taken START leaves REFUSED as it was, and clears
+  // RESULTS_VALID and with it OVERFLOW.
   task automatic start(input int mode, output bit taken);
     logic [31:0] value;
+    logic [31:0] expected;
     bit opened;
+    bit refused_before;
+    bit known_before;
+    string with_busy;
+    refused_before = status_refused;
+    known_before = refused_known;
+    expected = BUSY | (refused_before ? REFUSED : 0);
+    with_busy = pick(!known_before, " and REFUSED either",
+                     pick(refused_before, " and REFUSED from before", " alone"));
     if (mode != REFUSE)
       write_start(opened);
     else
       ring.write(CONTROL, 32'd1);
-    read_status(value);
-    taken = value[0] && !value[3];
-    if (mode == ACCEPT && value !== BUSY)
-      fail($sformatf("START: STATUS %h, expected BUSY alone", value));
+    read_status_checked(value, 0);
+    taken = value[0] && !status_busy;
+    if (mode == ACCEPT && (known_before ? value !== expected : (value & ~REFUSED) !== BUSY))
+      fail($sformatf("START: STATUS %h, expected BUSY%s", value, with_busy));
     if (mode == REFUSE && !value[3])
       fail($sformatf("START: STATUS %h, expected REFUSED", value));
     if (mode == REFUSE && value[0] != status_busy)
       fail($sformatf("refused START: STATUS %h, BUSY expected %b", value, status_busy));
-    if (mode == EITHER && value[0] == value[3])
-      fail($sformatf("START: STATUS %h, neither BUSY alone nor REFUSED", value));
+    if (mode == EITHER && !value[0] && !value[3])
+      fail($sformatf("START: STATUS %h, neither BUSY nor REFUSED", value));
+    if (mode == EITHER && taken && known_before && value[3] != refused_before)
+      fail($sformatf("START: STATUS %h, REFUSED changed by a taken START", value));
     if (mode != REFUSE && !taken)
       not_started();
-    status_refused = value[3];
     if (taken) begin
       status_busy = 1;
       status_valid = 0;
+      status_overflow = case_overflow();
     end
   endtask
 
@@ -689,12 +745,13 @@
                      tgt.index, target_count));
   endtask
 
-  // RESULTS_VALID within 5 ring cycles of iter_done
+  // RESULTS_VALID within 5 ring cycles of iter_done, with OVERFLOW if an entry wrapped
   task automatic wait_results_valid();
     while ($realtime < done_rise_time + 6.0 * RING_PERIOD)
       @(negedge clk_ring);
     status_busy = 0;
     status_valid = 1;
+    status_overflow = case_overflow();
     expect_status("after iter_done");
   endtask
 
@@ -740,9 +797,15 @@
     check_results();
   endtask
 
+  // A case whose OVERFLOW register ends non-zero also checks STATUS.OVERFLOW while BUSY and through a core reset
   task automatic run_case(input string name);
     load_case(name);
-    iteration(1);
+    if (case_overflow()) begin
+      overflow_iteration();
+      overflow_core_reset();
+    end else begin
+      iteration(1);
+    end
   endtask
 
   //--------------------------------------------------------------------------
@@ -798,9 +861,6 @@
     if (value[2:0] != 0)
       fail($sformatf("%s: STATUS %h after %s, expected BUSY and RESULTS_VALID clear", what, value,
                      kind_name(kind)));
-    if (kind != CORE_ONLY && value[3])
-      fail($sformatf("%s: STATUS.REFUSED set after the ring reset", what));
-    status_refused = value[3];
     check_results_zero(what, 0);
     expect_reg(ID, ID_VALUE, what);
   endtask
@@ -1028,7 +1088,6 @@
     ring.write(LEAD, 32'd5, 8'h00);
     ring.write(LEAD, 32'd6, NODE, 32'h7F00_FF00);
     config_model[LEAD] = 6;
-    status_refused = 0;
     ring.drain();
     check_config("after packets for other nodes");
 
@@ -1406,7 +1465,6 @@
       wait_core_seen("after a short rst_core_n");
       check_results_zero("after a short rst_core_n", 1);
     end
-    status_refused = value[3];
   endtask
 
   // Each reset alone in mid-traffic, with an access right after it
@@ -1450,19 +1508,20 @@
     @(posedge clk_ring);
     open_iteration();
     ring.drain();
+    // REFUSED was read clear, so it now tells whether that START was refused
+    refused_known = 0;
     read_status(value);
     if (value[0] && !value[3]) begin
       note("START on the first ring edge after rst_core_n was taken");
       status_busy = 1;
       status_valid = 0;
-      status_refused = 0;
+      status_overflow = case_overflow();
     end else begin
       note("START on the first ring edge after rst_core_n was refused");
-      if (value[1:0] != 0)
+      if (value[1:0] != 0 || !value[3])
         fail($sformatf("STATUS %h after a refused START", value));
       not_started();
       wait_core_seen("after rst_core_n");
-      status_refused = value[3];
       check_config("after rst_core_n");
       start(ACCEPT, taken);
     end
@@ -1736,13 +1795,15 @@
       $display("[%0.1f ns] %s: reset asserted %0.2f ns from the edge that took START", $realtime, test_name,
                reset_fall_time - start_time);
       ring.drain();
+      // REFUSED is set if the reset made the ring refuse START, and clear if START was taken or dropped
+      refused_known = 0;
       read_status(value);
       if (value[0] && !value[3]) begin
         if (!opened)
           fail($sformatf("STATUS %h: BUSY set by a START taken during a reset", value));
         status_busy = 1;
         status_valid = 0;
-        status_refused = 0;
+        status_overflow = case_overflow();
         note($sformatf("point %0d: START taken after the reset", point));
         wait_done(frame_cycles());
         wait_results_valid();
@@ -1799,6 +1860,577 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // STATUS from release 1.3: REFUSED held until a read of STATUS at this node, and OVERFLOW
+  //--------------------------------------------------------------------------
+
+  // Packets queued together, so that they reach the block in consecutive ring cycles
+  typedef struct {
+    bit          write;
+    logic [7:0]  node;
+    logic [7:0]  addr;
+    logic [31:0] data;
+    logic [31:0] reserved;
+  } packet_t;
+
+  packet_t packets[$];
+
+  function automatic void add_write(input logic [7:0] addr, input logic [31:0] value,
+                                    input logic [7:0] node = NODE);
+    packet_t p;
+    p.write = 1'b1;
+    p.node = node;
+    p.addr = addr;
+    p.data = value;
+    p.reserved = 0;
+    packets.push_back(p);
+  endfunction
+
+  function automatic void add_read(input logic [7:0] addr, input logic [7:0] node = NODE,
+                                   input logic [31:0] reserved = 0);
+    packet_t p;
+    p.write = 1'b0;
+    p.node = node;
+    p.addr = addr;
+    p.data = 0;
+    p.reserved = reserved;
+    packets.push_back(p);
+  endfunction
+
+  // A write that the block refuses while idle, of kind k
+  function automatic void add_refused(input int k);
+    case (k % 6)
+      0: add_write(LEAD, 32'd25);
+      1: add_write(HEIGHT, 32'd481 + 32'(random_range(0, 30)));
+      2: add_write(ID, random32());
+      3: add_write(STATUS, random32());
+      4: add_write(8'h20 + 8'(random_range(0, 4)), random32());
+      default: add_write(8'h1C + 8'(random_range(0, 3)), random32());
+    endcase
+  endfunction
+
+  // A write that the block takes while idle, of kind k
+  function automatic void add_accepted(input int k);
+    case (k % 4)
+      0: add_write(LEAD, 32'(random_range(1, 21)));
+      1: add_write(HEIGHT, 32'(random_range(1, 480)));
+      2: add_write(CONTROL, 32'd0);
+      default: add_write(8'h15 + 8'(random_range(0, 6)), random32());
+    endcase
+  endfunction
+
+  // Value that a read of this node's register returns, where the model knows it
+  function automatic bit register_model(input logic [7:0] addr, output logic [31:0] value);
+    value = 0;
+    if (addr == ID)
+      value = ID_VALUE;
+    else if (addr == STATUS)
+      value = status_model();
+    else if (is_config(addr))
+      value = config_model[addr];
+    else if ((addr >= 8'h20 && addr <= 8'h24) || (addr >= 8'h40 && addr <= 8'h77))
+      return !status_valid;
+    return 1;
+  endfunction
+
+  // Send the queued packets back to back, or one at a time with idle cycles between them, and check what every
+  // read of this node and of the next node returns. The model follows the packets in their order on the ring:
+  // a refused write sets REFUSED, and a read of STATUS at this node returns the value from before and clears it.
+  task automatic send_packets(input string what, input bit apart = 0);
+    int          tags[$];
+    bit          checked[$];
+    logic [31:0] expected[$];
+    string       names[$];
+    logic [31:0] value;
+    bit          dropped;
+    int          last_tag;
+    string       text;
+    string       how;
+
+    text = "";
+    how = pick(apart, "apart", "back to back");
+    foreach (packets[i]) begin
+      packet_t p;
+      int tag;
+      bit known;
+      p = packets[i];
+      tag = ring.next_tag++;
+      last_tag = tag;
+      ring.push(1'b1, 1'b1, ring.header(p.write, p.node, p.addr, p.reserved), 0);
+      ring.push(1'b1, 1'b0, p.write ? p.data : random32(), tag);
+      tags.push_back(tag);
+      names.push_back($sformatf("%s %h at node %0d", pick(p.write, "write to", "read of"), p.addr, p.node));
+      text = {text, pick(i == 0, "", ", "), pick(p.write, "W", "R"), $sformatf("%h", p.addr)};
+      if (p.node != NODE)
+        text = {text, $sformatf("@%0d", p.node)};
+      known = 0;
+      value = 0;
+      if (p.node == NODE && p.write) begin
+        if (!write_taken(p.addr, p.data))
+          status_refused = 1;
+        else if (is_config(p.addr))
+          config_model[p.addr] = field_view(p.addr, p.data);
+      end else if (p.node == NODE) begin
+        known = register_model(p.addr, value);
+        if (p.addr == STATUS) begin
+          known = refused_known;
+          status_refused = 0;
+          refused_known = 1;
+        end
+      end else if (p.node == NEXT_NODE && !p.write) begin
+        known = 1;
+        value = next_node.read_value(p.addr);
+      end
+      checked.push_back(known);
+      expected.push_back(value);
+      if (apart) begin
+        ring.wait_driven(tag);
+        ring.idle(random_range(1, 6));
+      end
+    end
+    packets.delete();
+    $display("[%0.1f ns] %s: %s: %s, %s", $realtime, test_name, what, text, how);
+    foreach (tags[i]) begin
+      if (!checked[i])
+        continue;
+      ring.wait_answer(tags[i], value, dropped);
+      if (dropped)
+        fail($sformatf("%s: packet %0d (%s) dropped", what, i + 1, names[i]));
+      else if (value !== expected[i])
+        fail($sformatf("%s: packet %0d (%s) returns %h, expected %h", what, i + 1, names[i], value, expected[i]));
+    end
+    ring.wait_driven(last_tag);
+    ring.drain();
+  endtask
+
+  // One read of STATUS and the check of its REFUSED bit
+  task automatic expect_refused(input bit expected, input string what);
+    logic [31:0] value;
+    read_status_checked(value, 0);
+    if (value[3] !== expected)
+      fail($sformatf("%s: STATUS %h, REFUSED %b expected", what, value, expected));
+  endtask
+
+  // Every order of refused (R) and accepted (A) writes up to three, then one read of STATUS, then a second one.
+  // Sent one at a time and back to back.
+  task automatic status_orders();
+    string order;
+    int kind;
+    kind = random_range(0, 11);
+    for (int apart = 1; apart >= 0; apart--)
+      for (int length = 1; length <= 3; length++)
+        for (int pattern = 0; pattern < (1 << length); pattern++) begin
+          order = "";
+          for (int i = 0; i < length; i++) begin
+            if (pattern[length - 1 - i]) begin
+              add_refused(kind);
+              order = {order, "R"};
+            end else begin
+              add_accepted(kind);
+              order = {order, "A"};
+            end
+            kind++;
+          end
+          add_read(STATUS);
+          add_read(STATUS);
+          send_packets($sformatf("writes %s, then STATUS twice", order), apart);
+        end
+  endtask
+
+  task automatic test_status();
+    logic [31:0] value;
+    logic [31:0] value_before;
+    logic [7:0]  addrs[$];
+    logic [31:0] values[$];
+    int          dropped;
+    int          tag;
+    bit          lost;
+    bit          taken;
+    bit          opened;
+    bit          after_header;
+    realtime     start_time;
+
+    ring.noisy_idle = 1;
+    load_case("small");
+
+    note("REFUSED after power-up");
+    expect_status("after power-up");
+
+    note("orders of refused and accepted writes, then one read");
+    status_orders();
+
+    note("a read of STATUS clears REFUSED");
+    write_reg(LEAD, 32'd25);
+    expect_refused(1, "first read after a refused LEAD of 25");
+    expect_refused(0, "second read after a refused LEAD of 25");
+    expect_refused(0, "third read after a refused LEAD of 25");
+
+    note("refused writes and reads of STATUS back to back");
+    add_refused(0);
+    add_read(STATUS);
+    send_packets("refused write, then STATUS in the next packet");
+    expect_refused(0, "after a refused write and a read of STATUS back to back");
+    add_read(STATUS);
+    add_refused(2);
+    send_packets("STATUS, then a refused write in the next packet, REFUSED clear before");
+    expect_refused(1, "after a read of STATUS and a refused write back to back");
+    expect_refused(0, "second read after a read of STATUS and a refused write back to back");
+    write_reg(ID, 32'd0);
+    add_read(STATUS);
+    add_refused(3);
+    add_read(STATUS);
+    add_read(STATUS);
+    send_packets("STATUS, refused write, STATUS, STATUS, REFUSED set before");
+    add_refused(4);
+    add_read(STATUS);
+    add_refused(5);
+    add_accepted(0);
+    add_read(STATUS);
+    add_accepted(2);
+    add_read(STATUS);
+    send_packets("refused, STATUS, refused, accepted, STATUS, accepted, STATUS");
+    add_refused(1);
+    add_accepted(1);
+    add_accepted(3);
+    add_read(STATUS);
+    add_read(STATUS);
+    send_packets("refused write among accepted ones");
+
+    note("a read of STATUS at another node leaves REFUSED set");
+    add_refused(0);
+    add_read(STATUS, NEXT_NODE);
+    add_read(STATUS, 8'h81);
+    add_write(STATUS, random32(), 8'h81);
+    add_read(STATUS, 8'h00);
+    add_read(STATUS, NEXT_NODE, 32'h7F00_FF00);
+    add_read(STATUS);
+    add_read(STATUS);
+    send_packets("STATUS at nodes 2, 129 and 0, then at this node");
+    write_reg(HEIGHT, 32'd0);
+    ring.read(STATUS, value, lost, 0, NEXT_NODE);
+    if (lost || value !== next_node.read_value(STATUS))
+      fail($sformatf("STATUS of node %0d reads %h (dropped %b), holds %h", NEXT_NODE, value, lost,
+                     next_node.read_value(STATUS)));
+    ring.foreign(1'b0);
+    ring.drain();
+    expect_refused(1, "after a read of STATUS at node 2");
+
+    note("reads of other registers leave REFUSED set");
+    write_reg(8'h24, 32'd1);
+    addrs.delete();
+    for (int a = 0; a < 256; a++)
+      if (a != STATUS)
+        addrs.push_back(8'(a));
+    ring.read_burst(addrs, values, dropped);
+    if (dropped != 0)
+      fail($sformatf("%0d of 255 reads of other registers dropped", dropped));
+    foreach (addrs[i])
+      if (register_model(addrs[i], value) && values[i] !== value)
+        fail($sformatf("register %h reads %h, expected %h", addrs[i], values[i], value));
+    expect_refused(1, "after reads of every other register");
+    add_refused(1);
+    add_read(ID, NODE, 32'h0000_0200);
+    add_read(LEAD);
+    add_read(OVERFLOW_REG);
+    add_read(CONTROL);
+    add_read(8'h82);
+    add_read(STATUS, NODE, 32'h7F00_FF00);
+    add_read(STATUS);
+    send_packets("refused write, reads of other registers, STATUS with reserved header bits set, STATUS");
+
+    note("stray STATUS headers leave REFUSED set");
+    write_reg(8'h77, 32'd0);
+    // read header with no data word, then a bare data word
+    ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, STATUS, 0), 0);
+    ring.push(1'b0, 1'b0, 32'd0, 0);
+    ring.raw(1'b1, 1'b0, random32());
+    // read header followed by the header of a read of ID
+    ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, STATUS, 0), 0);
+    expect_reg(ID, ID_VALUE, "after a STATUS header with no data word");
+    ring.drain();
+    expect_refused(1, "after STATUS headers with no data word");
+
+    note("a ring reset clears REFUSED");
+    write_reg(STATUS, 32'h0000_0008);
+    ring.drain();
+    #(random_real(0.0, 4.0));
+    reset_pulse(RING_ONLY, RESET_MIN + random_real(0.0, 10.0));
+    ring.idle(6);
+    expect_refused(0, "after a ring reset");
+    after_reset(RING_ONLY, "ring reset with REFUSED set");
+    check_config("after a ring reset");
+
+    note("a ring reset inside a read of STATUS: header before it, data word after");
+    // the ring agent fails the run if the data word leaves the block after the reset
+    write_reg(LEAD, 32'd0);
+    ring.drain();
+    @(posedge clk_ring);
+    ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, STATUS, 0), 0);
+    @(negedge clk_ring);
+    @(posedge clk_ring);
+    #(0.3);
+    rst_ring_n = 1'b0;
+    #(RESET_MIN + random_real(0.0, 4.0));
+    @(negedge clk_ring);
+    ring.push(1'b1, 1'b0, 32'hCAFE_0002, 0);
+    #(0.5);
+    rst_ring_n = 1'b1;
+    ring.idle(6);
+    ring.raw(1'b1, 1'b0, 32'hCAFE_0003);
+    ring.drain();
+    expect_refused(0, "after a ring reset inside a read of STATUS");
+    after_reset(RING_ONLY, "ring reset inside a read of STATUS");
+
+    for (int variant = 0; variant < 2; variant++) begin
+      if (variant == 0)
+        note("a read of STATUS while the ring reset is synchronized, the reset between its header and its data word");
+      else
+        note("a read of STATUS while the ring reset is synchronized, the reset just ahead of its header");
+      write_reg(8'h1D, random32());
+      ring.drain();
+      value_before = status_model();
+      @(posedge clk_ring);
+      #(0.1);
+      tag = ring.next_tag++;
+      ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, STATUS, 0), 0);
+      ring.push(1'b1, 1'b0, random32(), tag);
+      if (variant == 1) begin
+        #(0.2);
+        rst_ring_n = 1'b0;
+      end
+      @(posedge clk_ring);
+      #(0.3);
+      rst_ring_n = 1'b0;
+      #(RESET_MIN + random_real(0.0, 4.0));
+      rst_ring_n = 1'b1;
+      ring.idle(6);
+      ring.drain();
+      ring.wait_answer(tag, value, lost);
+      if (lost)
+        $display("[%0.1f ns] %s: the read was dropped", $realtime, test_name);
+      else if (value !== value_before)
+        fail($sformatf("read of STATUS at a ring reset returns %h, expected %h or no data word", value, value_before));
+      else
+        $display("[%0.1f ns] %s: the read was handled whole and returned %h", $realtime, test_name, value);
+      expect_refused(0, "after a read of STATUS at a ring reset");
+      after_reset(RING_ONLY, "read of STATUS at a ring reset");
+    end
+
+    note("a core reset leaves REFUSED as it is");
+    write_reg(8'h30, random32());
+    ring.drain();
+    #(random_real(0.0, 4.0));
+    reset_pulse(CORE_ONLY, RESET_MIN + random_real(0.0, 10.0));
+    ring.idle(6);
+    read_status_checked(value, 0);
+    if (!value[3])
+      fail($sformatf("STATUS %h after rst_core_n, REFUSED cleared by a core reset", value));
+    after_reset(CORE_ONLY, "rst_core_n with REFUSED set");
+    expect_status("after rst_core_n");
+
+    note("refused writes and reads of STATUS during a core reset");
+    rst_core_n = 1'b0;
+    #(50.0);
+    read_status(value);
+    if (value !== CORE_RESET)
+      fail($sformatf("STATUS %h during the core reset, expected CORE_RESET alone", value));
+    start(REFUSE, taken);
+    tag = ring.next_tag;
+    ring.push(1'b1, 1'b1, ring.header(1'b1, NODE, LEAD, 0), 0);
+    ring.push(1'b1, 1'b0, 32'd22, ring.next_tag++);
+    ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, STATUS, 0), 0);
+    ring.push(1'b1, 1'b0, random32(), ring.next_tag++);
+    ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, STATUS, 0), 0);
+    ring.push(1'b1, 1'b0, random32(), ring.next_tag++);
+    ring.wait_answer(tag + 1, value, lost);
+    if (lost || value !== (CORE_RESET | REFUSED))
+      fail($sformatf("STATUS %h (dropped %b) after a refused LEAD of 22 during the core reset, expected %h", value,
+                     lost, CORE_RESET | REFUSED));
+    ring.wait_answer(tag + 2, value, lost);
+    if (lost || value !== CORE_RESET)
+      fail($sformatf("STATUS %h (dropped %b) read again during the core reset, expected %h", value, lost,
+                     CORE_RESET));
+    write_reg(8'h40, 32'd1);
+    rst_core_n = 1'b1;
+    ring.idle(6);
+    wait_core_seen("after a core reset with refused writes");
+    expect_status("after a core reset with refused writes");
+
+    note("a refused LEAD of 25, then the whole configuration and START, then one read");
+    write_reg(LEAD, 32'd25);
+    configure(0);
+    prepare(source_count - 1, target_count);
+    start(ACCEPT, taken);
+    note("refused writes and reads while BUSY");
+    expect_status("while busy, REFUSED read clear");
+    add_write(8'h03 + 8'(random_range(0, 24)), random32());
+    add_read(STATUS);
+    add_read(STATUS);
+    add_write(CONTROL, 32'd1);
+    add_write(CONTROL, 32'd0);
+    add_read(STATUS);
+    add_read(STATUS);
+    send_packets("while busy: configuration write, STATUS twice, START, START = 0, STATUS twice");
+    note("results");
+    src.limit = source_count;
+    wait_done(frame_cycles());
+    arm(20000.0);
+    wait_results_valid();
+    check_results();
+
+    note("a refused write, START and reads of STATUS back to back, results valid before");
+    configure(0);
+    prepare(source_count, target_count);
+    expect_status("results valid, before START");
+    @(negedge clk_ring);
+    tag = ring.next_tag;
+    ring.push(1'b1, 1'b1, ring.header(1'b1, NODE, LEAD, 0), 0);
+    ring.push(1'b1, 1'b0, 32'd25, ring.next_tag++);
+    ring.push(1'b1, 1'b1, ring.header(1'b1, NODE, CONTROL, 0), 0);
+    ring.push(1'b1, 1'b0, 32'd1, ring.next_tag++);
+    ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, STATUS, 0), 0);
+    ring.push(1'b1, 1'b0, random32(), ring.next_tag++);
+    ring.push(1'b1, 1'b1, ring.header(1'b0, NODE, STATUS, 0), 0);
+    ring.push(1'b1, 1'b0, random32(), ring.next_tag++);
+    ring.wait_captured(tag + 1, start_edge_time);
+    open_iteration();
+    status_busy = 1;
+    status_valid = 0;
+    status_overflow = case_overflow();
+    ring.wait_answer(tag + 2, value, lost);
+    if (lost || value !== (BUSY | REFUSED))
+      fail($sformatf("STATUS %h (dropped %b) in the packet after START, expected %h", value, lost, BUSY | REFUSED));
+    ring.wait_answer(tag + 3, value, lost);
+    if (lost || value !== BUSY)
+      fail($sformatf("STATUS %h (dropped %b) in the second packet after START, expected %h", value, lost, BUSY));
+    status_refused = 0;
+    wait_done(frame_cycles());
+    arm(20000.0);
+    wait_results_valid();
+    check_results();
+
+    note("a core reset with results valid and REFUSED set");
+    write_reg(8'h40, 32'd1);
+    ring.drain();
+    reset_pulse(CORE_ONLY, RESET_MIN);
+    ring.idle(6);
+    read_status_checked(value, 0);
+    if ((value & ~CORE_RESET) !== REFUSED)
+      fail($sformatf("STATUS %h after rst_core_n with results valid, expected REFUSED and CORE_RESET either", value));
+    after_reset(CORE_ONLY, "rst_core_n with results valid and REFUSED set");
+
+    note("a ring reset with results valid and REFUSED set");
+    iteration(0);
+    write_reg(8'h40, 32'd1);
+    ring.drain();
+    reset_pulse(RING_ONLY, RESET_MIN);
+    ring.idle(6);
+    read_status(value);
+    if ((value & ~CORE_RESET) !== 0)
+      fail($sformatf("STATUS %h after rst_ring_n with results valid and REFUSED set, expected 0", value));
+    after_reset(RING_ONLY, "rst_ring_n with results valid and REFUSED set");
+
+    note("clean iteration");
+    iteration(1);
+  endtask
+
+  // An iteration whose OVERFLOW register ends non-zero. STATUS.OVERFLOW reads 0 while BUSY, also once the
+  // entries have wrapped, and 1 with the results.
+  task automatic overflow_iteration();
+    bit taken;
+    logic [31:0] value;
+
+    arm(20000.0);
+    note($sformatf("case %s: configure", loaded_case));
+    configure(1);
+    note($sformatf("case %s: start", loaded_case));
+    prepare(source_count, target_count);
+    start(ACCEPT, taken);
+    note($sformatf("case %s: streams, STATUS read while BUSY after the entries have wrapped", loaded_case));
+    arm(2.0 * frame_cycles() * core_period + 10000.0);
+    while (src.index < source_count - 256 && !iter_done)
+      @(negedge clk_core);
+    read_status(value);
+    if (value !== BUSY)
+      fail($sformatf("case %s: STATUS %h with %0d of %0d source words taken, expected BUSY alone", loaded_case,
+                     value, src.index, source_count));
+    while (!(src.eof_taken && tgt.eof_taken) && !iter_done)
+      @(negedge clk_core);
+    read_status(value);
+    if (value !== BUSY && value !== (RESULTS_VALID | OVERFLOW))
+      fail($sformatf("case %s: STATUS %h after both ends of frame, expected BUSY alone or RESULTS_VALID and OVERFLOW",
+                     loaded_case, value));
+    wait_done(frame_cycles());
+    note($sformatf("case %s: results", loaded_case));
+    arm(20000.0);
+    wait_results_valid();
+    check_results();
+  endtask
+
+  // A core reset with results valid and the OVERFLOW register non-zero. Reads of STATUS and of the OVERFLOW
+  // register across the reset: OVERFLOW follows RESULTS_VALID, and the register reads its bits until RESULTS_VALID
+  // falls, at most 5 ring cycles after rst_core_n. The register keeps its bits until the next START, but
+  // STATUS.OVERFLOW stays 0.
+  task automatic overflow_core_reset();
+    logic [7:0]  addrs[$];
+    logic [31:0] values[$];
+    logic [31:0] bits;
+    logic [31:0] value;
+    int          dropped;
+    bit          valid_seen;
+    bit          valid;
+
+    bits = 0;
+    for (int i = 0; i < expect_count; i++)
+      if (case_expect[i][39:32] == OVERFLOW_REG)
+        bits = case_expect[i][31:0];
+    note($sformatf("case %s: rst_core_n with RESULTS_VALID and OVERFLOW set", loaded_case));
+    write_reg(OVERFLOW_REG, 32'd0);
+    ring.drain();
+    @(negedge clk_ring);
+    scheduled_time = $realtime + 3.0 * RING_PERIOD + random_real(0.0, RING_PERIOD);
+    scheduled_kind = CORE_ONLY;
+    scheduled_width = RESET_MIN;
+    scheduled_done = 0;
+    -> schedule_reset;
+    for (int i = 0; i < 6; i++) begin
+      addrs.push_back(STATUS);
+      addrs.push_back(OVERFLOW_REG);
+    end
+    ring.read_burst(addrs, values, dropped);
+    status_refused = 0;
+    refused_known = 1;
+    if (dropped != 0)
+      fail($sformatf("%0d reads dropped across rst_core_n", dropped));
+    valid_seen = 1;
+    foreach (values[i]) begin
+      if (addrs[i] == STATUS) begin
+        value = values[i];
+        valid = value[1];
+        if (value[31:5] != 0 || value[0] || value[4] !== value[1] || value[3] !== (i == 0))
+          fail($sformatf("STATUS %h in read %0d across rst_core_n, expected BUSY clear, OVERFLOW equal to %s%0d",
+                         value, i + 1, "RESULTS_VALID and REFUSED ", i == 0));
+      end else begin
+        valid = values[i] != 0;
+        if (values[i] !== bits && values[i] !== 0)
+          fail($sformatf("OVERFLOW register reads %h in read %0d across rst_core_n, expected %h or 0", values[i],
+                         i + 1, bits));
+      end
+      if (valid && !valid_seen)
+        fail($sformatf("results valid again in read %0d across rst_core_n", i + 1));
+      if (i == 0 && !valid)
+        fail($sformatf("STATUS %h in the read before rst_core_n fell, expected RESULTS_VALID and OVERFLOW", value));
+      if (i >= addrs.size() - 2 && valid)
+        fail($sformatf("results still valid in read %0d, over 5 ring cycles after rst_core_n", i + 1));
+      valid_seen = valid;
+    end
+    $display("[%0.1f ns] %s: across rst_core_n, STATUS then OVERFLOW register: %p", $realtime, test_name, values);
+    while (!scheduled_done)
+      @(negedge clk_ring);
+    after_reset(CORE_ONLY, "rst_core_n after an overflow");
+    expect_status("after rst_core_n, OVERFLOW register held");
+  endtask
+
+  //--------------------------------------------------------------------------
   // Main sequence
   //--------------------------------------------------------------------------
 
@@ -1862,6 +2494,7 @@
       "resets": test_resets();
       "reset_start": test_reset_start();
       "reset_done": test_reset_done();
+      "status": test_status();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $finish;
