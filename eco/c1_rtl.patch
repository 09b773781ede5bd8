# ============================================================================
# c1_rtl.patch : C1 RTL, CLOSE_OK carrying the bound slot
# ============================================================================

--- a/rtl/dcmp.sv
+++ b/rtl/dcmp.sv
@@ -153,6 +153,7 @@
     .load_finish       (load_finish),
     .load_good         (load_good),
     .stream_open       (stream_open),
+    .bound_slot        (stream_slot[cfg_tid]),
     .queue_entries     (queue_entries),
     .queue_closed      (queue_closed),
     .queue_limit       (queue_limit),
--- a/rtl/dcmp_ingress.sv
+++ b/rtl/dcmp_ingress.sv
@@ -30,6 +30,7 @@
   output logic                load_finish,
   output logic                load_good,
   input  logic [7:0]          stream_open,
+  input  logic [1:0]          bound_slot,
 
   // Sequence queue
   output queue_entry_t [3:0]  queue_entries,
@@ -358,7 +359,7 @@
             end
             EVT_CLOSE_OK: begin
               push_entry.kind = ENTRY_CLOSE;
-              push_entry.slot = 2'd0;
+              push_entry.slot = bound_slot;
             end
             EVT_CLOSE_IDLE: begin
               push_entry.slot = 2'd0;
--- a/rtl/dcmp_sched.sv
+++ b/rtl/dcmp_sched.sv
@@ -466,6 +466,7 @@
           issue.valid       = 1'b1;
           issue.event_valid = 1'b1;
           issue.event_code  = item_q.code;
+          issue.event_slot  = item_q.slot;
           issue.close_done  = 1'b1;
           item_done         = 1'b1;
         end
