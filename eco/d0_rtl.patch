# ============================================================================
# d0_rtl.patch : D0 RTL, SRAM, sequence queue and egress FIFO clock gates
# ============================================================================

--- a/rtl/dcmp.sv
+++ b/rtl/dcmp.sv
@@ -253,6 +253,7 @@
     dcmp_bank u_bank (
       .clk          (clk),
       .reset_n      (reset_n),
+      .scan_en      (scan_en),
       .enable       (bank_enable[b]),
       .write        (bank_write[b]),
       .address      (bank_address[b]),
@@ -314,6 +315,7 @@
   dcmp_egress u_egress (
     .clk           (clk),
     .reset_n       (reset_n),
+    .scan_en       (scan_en),
     .beat_valid    (beat_valid),
     .beat_data     (beat_data),
     .beat_keep     (beat_keep),
--- a/rtl/dcmp_bank.sv
+++ b/rtl/dcmp_bank.sv
@@ -5,6 +5,7 @@
 module dcmp_bank (
   input  logic         clk,
   input  logic         reset_n,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -16,6 +17,7 @@
   logic         we_q;
   logic [7:0]   address_q;
   logic [127:0] write_data_q;
+  logic         ram_clk;
 
   // Input registers beside the macro
   always_ff @(posedge clk) begin
@@ -33,12 +35,21 @@
     write_data_q <= write_data;
   end
 
+  // The macro is clocked only in cycles that access it, because its clock
+  // pin takes power on every edge, enabled or not
+  dcmp_clock_gate u_ram_gate (
+    .clk       (clk),
+    .enable    (enable_q),
+    .scan_en   (scan_en),
+    .gated_clk (ram_clk)
+  );
+
   fakeram_256x128 u_ram (
     .rd_out  (read_data),
     .addr_in (address_q),
     .we_in   (we_q),
     .wd_in   (write_data_q),
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (enable_q)
   );
 
--- a/rtl/dcmp_egress.sv
+++ b/rtl/dcmp_egress.sv
@@ -7,6 +7,7 @@
 (
   input  logic         clk,
   input  logic         reset_n,
+  input  logic         scan_en,
 
   // Beat from the context merge
   input  logic         beat_valid,
@@ -85,10 +86,22 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (fifo_push) begin
-      fifo_q[write_q[2:0]] <= in_beat;
+  for (genvar e = 0; e < DEPTH; e++) begin : g_fifo_entry
+    logic  entry_clk;
+    beat_t entry_q;
+
+    dcmp_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (fifo_push & (write_q[2:0] == 3'(e))),
+      .scan_en   (scan_en),
+      .gated_clk (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      entry_q <= in_beat;
     end
+
+    assign fifo_q[e] = entry_q;
   end
 
   // ==========================================================================
--- a/rtl/dcmp_ingress.sv
+++ b/rtl/dcmp_ingress.sv
@@ -596,9 +596,28 @@
     end
   end
 
+  for (genvar e = 0; e < 4; e++) begin : g_queue_entry
+    logic         entry_clk;
+    queue_entry_t entry_q;
+
+    dcmp_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (consume & queue_push & (queue_write_q[1:0] == 2'(e))),
+      .scan_en   (scan_en),
+      .gated_clk (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      entry_q <= push_entry;
+    end
+
+    assign entries_q[e] = entry_q;
+  end
+
+  // Limits and ends stay on the free clock, since they also load when the
+  // packet's owner entry closes
   always_ff @(posedge clk) begin
     if (consume & queue_push) begin
-      entries_q[queue_write_q[1:0]]   <= push_entry;
       limit_q[queue_write_q[1:0]]     <= pos_after;
       limit_ptr_q[queue_write_q[1:0]] <= ptr_after;
       lit_end_q[queue_write_q[1:0]]   <= 1'b0;
