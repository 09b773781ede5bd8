# ============================================================================
# c1_tb.patch : C1 bench, CLOSE_OK carrying the bound slot
# ============================================================================

--- a/tb/dcmp_model_pkg.sv
+++ b/tb/dcmp_model_pkg.sv
@@ -316,7 +316,7 @@
           if (int'(tid) < num_streams && stream_open[tid]) begin
             stream_open[tid] = 0;
             slot_users[stream_slot[tid]]--;
-            add_event(EVT_CLOSE_OK, tid, 0);
+            add_event(EVT_CLOSE_OK, tid, 2'(stream_slot[tid]));
           end else begin
             add_event(EVT_CLOSE_IDLE, tid, 0);
           end
--- a/tb/dcmp_tb.sv
+++ b/tb/dcmp_tb.sv
@@ -151,6 +151,10 @@
   longint      last_beat[int];
   int          delivered[MAX_STREAMS];
 
+  // CLOSE outcomes at the port, and those that a test plans
+  event_t      close_seen[$];
+  event_t      close_due[$];
+
   // Egress cycles of the lines of one stream, for a directed rate check
   int          watch_stream = -1;
   int          watch_lines = 0;
@@ -487,6 +491,13 @@
     end else begin
       compare_event(evt_code, evt_tid, evt_slot);
     end
+    if (evt_code === EVT_CLOSE_OK || evt_code === EVT_CLOSE_IDLE) begin
+      event_t item;
+      item.code = evt_code;
+      item.tid = evt_tid;
+      item.slot = evt_slot;
+      close_seen.push_back(item);
+    end
   endfunction
 
   function automatic bit event_match(event_t expected, logic [3:0] code, logic [2:0] tid, logic [1:0] slot);
@@ -730,6 +741,43 @@
     end
   endtask
 
+  // CLOSE with the given slot field, which the command ignores, and the
+  // outcome that the port must give for it
+  function automatic void close_stream(int stream, int field, bit [3:0] code, int slot);
+    event_t item;
+
+    void'(stim.close(stream));
+    stim.beats[stim.beats.size() - 1].data[9:8] = 2'(field);
+    item.code = code;
+    item.tid = 3'(stream);
+    item.slot = 2'(slot);
+    close_due.push_back(item);
+  endfunction
+
+  function automatic void check_closes();
+    bit [3:0] slots = '0;
+
+    if (close_seen.size() != close_due.size()) begin
+      fail($sformatf("%0d CLOSE outcomes at the port where %0d were planned", close_seen.size(),
+                     close_due.size()));
+    end
+    foreach (close_due[index]) begin
+      event_t due = close_due[index];
+      if (due.code == EVT_CLOSE_OK) begin
+        slots[due.slot] = 1;
+      end
+      if (index < close_seen.size() && !event_match(due, close_seen[index].code, close_seen[index].tid,
+                                                    close_seen[index].slot)) begin
+        fail($sformatf("CLOSE %0d: expected %s tid %0d slot %0d, got %s tid %0d slot %0d", index,
+                       event_name(due.code), due.tid, due.slot, event_name(close_seen[index].code),
+                       close_seen[index].tid, close_seen[index].slot));
+      end
+    end
+    if (slots != 4'hf) begin
+      fail($sformatf("CLOSE_OK planned on slots %04b only", slots));
+    end
+  endfunction
+
   // ==========================================================================
   // Tests
   // ==========================================================================
@@ -1756,6 +1804,114 @@
     wait_idle();
   endtask
 
+  // CLOSE_OK gives the slot that the stream was bound to, and CLOSE_IDLE
+  // gives 0. Every CLOSE carries a slot field other than that slot.
+  task automatic test_close_slot();
+    profile_t profile = workload_profile();
+    int binding[NUM_STREAMS];
+    dcmp_record records[$];
+
+    // Streams that an earlier test left open are closed first
+    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
+      if (stim.stream_open[stream]) begin
+        void'(stim.close(stream));
+      end
+    end
+    if (stim.beats.size() != 0) begin
+      send();
+      wait_idle();
+    end
+    close_seen.delete();
+    close_due.delete();
+    ready_mode = 0;
+    gap_percent = 0;
+
+    // Eight streams over the four slots, closed in another order
+    for (int slot = 0; slot < 4; slot++) begin
+      void'(stim.load(slot, DICT_BYTES, slot));
+    end
+    close_stream(7, 2, EVT_CLOSE_IDLE, 0);
+    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
+      binding[stream] = (stream + (stream < 4 ? 1 : 3)) % 4;
+      void'(stim.open(stream, binding[stream]));
+      data_packet(stream, 4, profile);
+    end
+    for (int index = 0; index < NUM_STREAMS; index++) begin
+      int stream = (3 * index + 2) % NUM_STREAMS;
+      close_stream(stream, binding[stream] + 1 + index % 3, EVT_CLOSE_OK, binding[stream]);
+    end
+    send();
+    wait_idle();
+
+    // Refused CLOSEs of streams last bound to slots 1 to 3
+    close_stream(0, 1, EVT_CLOSE_IDLE, 0);
+    close_stream(1, 2, EVT_CLOSE_IDLE, 0);
+    close_stream(2, 3, EVT_CLOSE_IDLE, 0);
+
+    // Stream 3 bound to each slot in turn. Each OPEN after the first waits
+    // for the CLOSE before it, and every other CLOSE follows its OPEN directly.
+    for (int round = 0; round < 4; round++) begin
+      int slot = (binding[3] + 1 + round) % 4;
+      void'(stim.open(3, slot));
+      if (round % 2 == 0) begin
+        data_packet(3, 4, profile);
+      end
+      close_stream(3, slot + 2, EVT_CLOSE_OK, slot);
+    end
+    send();
+    wait_idle();
+
+    // A LOAD held back by a CLOSE behind about 40 dictionary copies, a CLOSE
+    // right behind the LOAD's last beat, then an OPEN on another slot that
+    // waits for that CLOSE, with the stream's CLOSE right behind it
+    void'(stim.open(0, 1));
+    void'(stim.open(4, 2));
+    send();
+    wait_idle();
+    repeat (40) begin
+      records.push_back(stim.plan_random(0, stim.draw.range(0, 3), stim.draw.range(16, 48), OFFSET_DICT));
+    end
+    stim.packet(0, records, 4);
+    records.delete();
+    close_stream(0, 2, EVT_CLOSE_OK, 1);
+    gate_stream = 0;
+    gate_beat = model.beat_count + tx_queue.size() + int'(tx_busy) + stim.beats.size() + 1;
+    void'(stim.load(1, 3000, 4));
+    close_stream(4, 1, EVT_CLOSE_OK, 2);
+    void'(stim.open(0, 3));
+    close_stream(0, 1, EVT_CLOSE_OK, 3);
+    send();
+    wait_idle();
+    if (handshake_cycle[gate_beat + 2] <= handshake_cycle[gate_beat] + 1) begin
+      fail("the LOAD behind a CLOSE did not wait");
+    end
+
+    // A LOAD of a slot in use, held back in the same way, with the next
+    // CLOSE already accepted behind it
+    void'(stim.open(5, 3));
+    void'(stim.open(6, 2));
+    send();
+    wait_idle();
+    repeat (40) begin
+      records.push_back(stim.plan_random(6, stim.draw.range(0, 3), stim.draw.range(16, 48), OFFSET_DICT));
+    end
+    stim.packet(6, records, 4);
+    records.delete();
+    close_stream(6, 0, EVT_CLOSE_OK, 2);
+    gate_stream = 6;
+    gate_beat = model.beat_count + tx_queue.size() + int'(tx_busy) + stim.beats.size() + 1;
+    stim.load_malformed(3, 100, 0);
+    close_stream(5, 0, EVT_CLOSE_OK, 3);
+    close_stream(5, 3, EVT_CLOSE_IDLE, 0);
+    send();
+    wait_idle();
+    if (handshake_cycle[gate_beat + 2] <= handshake_cycle[gate_beat] + 1) begin
+      fail("the LOAD of a slot in use behind a CLOSE did not wait");
+    end
+    gate_beat = -1;
+    check_closes();
+  endtask
+
   // Mixed random traffic and commands
   task automatic test_random();
     profile_t profile;
@@ -1942,6 +2098,9 @@
   // ==========================================================================
 
   initial begin : run
+    static int start = 0;
+    string tests[$];
+
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     stim = new(seed);
@@ -1949,22 +2108,34 @@
     model = new(NUM_STREAMS);
     text_check = new(stim);
 
+    // A run may name several tests, separated by commas, which run in turn
+    // on the same engine
+    for (int index = 0; index <= test_name.len(); index++) begin
+      if (index == test_name.len() || test_name[index] == ",") begin
+        tests.push_back(test_name.substr(start, index - 1));
+        start = index + 1;
+      end
+    end
+
     // The first beat waits in the queue through the power-up reset
-    case (test_name)
-      "workload":     test_workload();
-      "latency":      test_latency();
-      "reset":        test_reset();
-      "config":       test_config();
-      "close_load":   test_close_load();
-      "short_offset": test_short_offset();
-      "bypass":       test_bypass();
-      "literals":     test_literals();
-      "packet_end":   test_packet_end();
-      "window_edge":  test_window_edge();
-      "backpressure": test_backpressure();
-      "random":       test_random();
-      default:        fail({"unknown test ", test_name});
-    endcase
+    foreach (tests[index]) begin
+      case (tests[index])
+        "workload":     test_workload();
+        "latency":      test_latency();
+        "reset":        test_reset();
+        "config":       test_config();
+        "close_load":   test_close_load();
+        "short_offset": test_short_offset();
+        "bypass":       test_bypass();
+        "literals":     test_literals();
+        "packet_end":   test_packet_end();
+        "window_edge":  test_window_edge();
+        "backpressure": test_backpressure();
+        "close_slot":   test_close_slot();
+        "random":       test_random();
+        default:        fail({"unknown test ", tests[index]});
+      endcase
+    end
 
     // Nothing pending, and nothing more leaves
     wait_idle(200);
