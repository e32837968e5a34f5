diff -ru a/rtl/icp_accumulator.sv b/rtl/icp_accumulator.sv
--- a/rtl/icp_accumulator.sv
+++ b/rtl/icp_accumulator.sv
@@ -19,6 +19,7 @@
   input  logic [1:0]             frame_status,
   input  logic [6:0]             result_index,
   output logic [31:0]            result_data,
+  output logic                   result_overflow,
   output logic                   eof_done
 );
 
@@ -417,6 +418,7 @@
 
   assign entries = cell_acc;
   assign overflow = cell_overflow;
+  assign result_overflow = |overflow;
 
   always_comb begin
     result_data = '0;
diff -ru a/rtl/icp_ring_node.sv b/rtl/icp_ring_node.sv
--- a/rtl/icp_ring_node.sv
+++ b/rtl/icp_ring_node.sv
@@ -18,7 +18,8 @@
   input  logic               done_toggle,
   output icp_pkg::icp_cfg_t  cfg,
   output logic [6:0]         result_index,
-  input  logic [31:0]        result_data
+  input  logic [31:0]        result_data,
+  input  logic               result_overflow
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4D49_4350;
@@ -110,6 +111,11 @@
   logic busy;
   logic results_valid;
   logic refused;
+  logic status_read;
+  logic overflow_seen;
+
+  assign status_read = packet_read && header_address == ADDR_STATUS;
+  assign overflow_seen = results_valid && result_overflow;
 
   // Receive the done toggle, following it while either side is in reset
   logic done_sync;
@@ -165,8 +171,10 @@
       refused <= 1'b0;
       start_toggle <= 1'b0;
     end else begin
-      if (packet_write) begin
-        refused <= write_refused;
+      if (write_refused) begin
+        refused <= 1'b1;
+      end else if (status_read) begin
+        refused <= 1'b0;
       end
       if (core_in_reset) begin
         busy <= 1'b0;
@@ -275,7 +283,7 @@
     end else begin
       case (header_address)
         ADDR_ID: read_value = BLOCK_ID;
-        ADDR_STATUS: read_value = {28'd0, refused, core_in_reset, results_valid, busy};
+        ADDR_STATUS: read_value = {27'd0, overflow_seen, refused, core_in_reset, results_valid, busy};
         ADDR_FX: read_value = 32'(cfg.fx);
         ADDR_FY: read_value = 32'(cfg.fy);
         ADDR_CX: read_value = 32'(cfg.cx);
diff -ru a/rtl/montargis_icp.sv b/rtl/montargis_icp.sv
--- a/rtl/montargis_icp.sv
+++ b/rtl/montargis_icp.sv
@@ -48,6 +48,7 @@
   logic      begin_frame;
   logic [6:0]  result_index;
   logic [31:0] result_data;
+  logic        result_overflow;
 
   icp_ring_node #(.NODE_ID(NODE_ID)) u_ring_node (
     .clk(clk_ring),
@@ -65,7 +66,8 @@
     .done_toggle(done_toggle),
     .cfg(ring_cfg),
     .result_index(result_index),
-    .result_data(result_data)
+    .result_data(result_data),
+    .result_overflow(result_overflow)
   );
 
   // Stream inputs
@@ -341,6 +343,7 @@
     .frame_status(frame_status),
     .result_index(result_index),
     .result_data(result_data),
+    .result_overflow(result_overflow),
     .eof_done(eof_done)
   );
 
