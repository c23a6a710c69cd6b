--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -41,6 +41,8 @@
   input  logic [3:0][31:0] last_good,
   input  logic [3:0]       done_set,
   input  logic [3:0]       holding_set,
+  input  logic [3:0]       verdict_set,
+  input  logic [3:0]       verdict_fail_set,
   input  logic [15:0]      log_count,
 
   // TEMPLATE STORE
@@ -96,9 +98,10 @@
   logic        unit_done;
   logic [31:0] unit_rdata;
 
-  logic [7:0]  irq_status;
-  logic [7:0]  irq_enable;
-  logic [7:0]  irq_clear;
+  logic [15:0] irq_status;
+  logic [15:0] irq_enable;
+  logic [15:0] irq_clear;
+  logic [7:0]  verdict_bits;
 
   logic [3:0]       page_hold;
   logic [3:0][31:0] page_trial_cycles;
@@ -230,18 +233,22 @@
   assign cnt_access_rx = access_addr[10];
 
   // GLOBAL REGISTERS
-  assign irq_clear = (global_write && (offset == 6'd1)) ? access_wdata[7:0] : 8'b0;
+  assign irq_clear = (global_write && (offset == 6'd1)) ? access_wdata[15:0] : 16'b0;
 
   // A controller set in the cycle of a write-one-to-clear keeps the bit set.
+  // Verdict bits are recorded only while enabled, so that software that never
+  // enables them sees the release 1.0 status.
+  assign verdict_bits = {verdict_fail_set, verdict_set} & irq_enable[15:8];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 8'b0;
-      irq_enable <= 8'b0;
+      irq_status <= 16'b0;
+      irq_enable <= 16'b0;
       irq <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | {holding_set, done_set};
+      irq_status <= (irq_status & ~irq_clear) | {verdict_bits, holding_set, done_set};
       if (global_write && (offset == 6'd2)) begin
-        irq_enable <= access_wdata[7:0];
+        irq_enable <= access_wdata[15:0];
       end
       irq <= |(irq_status & irq_enable);
     end
@@ -250,8 +257,8 @@
   always_comb begin
     case (offset[1:0])
       2'd0: global_rdata = {24'h544741, 8'(STREAMS)};
-      2'd1: global_rdata = {24'b0, irq_status};
-      2'd2: global_rdata = {24'b0, irq_enable};
+      2'd1: global_rdata = {16'b0, irq_status};
+      2'd2: global_rdata = {16'b0, irq_enable};
       default: global_rdata = {16'b0, log_count};
     endcase
   end
--- a/rtl/tga_top.sv
+++ b/rtl/tga_top.sv
@@ -113,6 +113,8 @@
   logic [3:0][31:0] last_good;
   logic [3:0]       done_set;
   logic [3:0]       holding_set;
+  logic [3:0]       verdict_set;
+  logic [3:0]       verdict_fail_set;
 
   logic             tpl_access_req;
   logic             tpl_access_write;
@@ -230,6 +232,8 @@
     .last_good        (last_good),
     .done_set         (done_set),
     .holding_set      (holding_set),
+    .verdict_set      (verdict_set),
+    .verdict_fail_set (verdict_fail_set),
     .log_count        (log_count),
     .tpl_access_req   (tpl_access_req),
     .tpl_access_write (tpl_access_write),
@@ -276,6 +280,8 @@
     .last_good         (last_good),
     .done_set          (done_set),
     .holding_set       (holding_set),
+    .verdict_set       (verdict_set),
+    .verdict_fail_set  (verdict_fail_set),
     .cnt_access_req    (cnt_access_req),
     .cnt_access_addr   (cnt_access_addr),
     .cnt_access_rx     (cnt_access_rx),
--- a/rtl/trial_ctrl.sv
+++ b/rtl/trial_ctrl.sv
@@ -31,6 +31,8 @@
   output logic [3:0][31:0] last_good,
   output logic [3:0]       done_set,
   output logic [3:0]       holding_set,
+  output logic [3:0]       verdict_set,
+  output logic [3:0]       verdict_fail_set,
 
   // COUNTER ACCESS
   input  logic [3:0]       cnt_access_req,
@@ -142,6 +144,11 @@
   // lowest port first.
   assign verdict_release = record_taken;
 
+  // VERDICT INTERRUPTS
+  // Only the owner's slice raises verdict_ready, in the cycle that verdict_pass is valid.
+  assign verdict_set = verdict_ready;
+  assign verdict_fail_set = verdict_ready & {4{!verdict_pass}};
+
   always_comb begin
     verdict_next = 4'b0000;
     for (int p = 3; p >= 0; p--) begin
