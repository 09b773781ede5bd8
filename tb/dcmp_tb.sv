// ============================================================================
// dcmp_tb.sv : self-checking top-level testbench of dcmp
// ============================================================================

`timescale 1ns / 1ps

module dcmp_tb;

  import dcmp_model_pkg::*;
  import dcmp_stim_pkg::*;

  localparam int NUM_STREAMS = 8;
  localparam int MAX_ERRORS  = 8;
  localparam longint STALL_LIMIT = 5000;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk = 0;
  logic         rst_n = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         s_axis_tvalid = 0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 0;
  logic [2:0]   s_axis_tid = '0;
  logic [1:0]   s_axis_tuser = '0;

  logic         m_axis_tvalid;
  logic         m_axis_tready = 0;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tid;

  logic         evt_valid;
  logic [3:0]   evt_code;
  logic [2:0]   evt_tid;
  logic [1:0]   evt_slot;

  dcmp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .evt_valid     (evt_valid),
    .evt_code      (evt_code),
    .evt_tid       (evt_tid),
    .evt_slot      (evt_slot)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  // The period is split into whole picoseconds so that it stays exact
  initial begin : clock
    static real period_ns = 0.833;
    int  period_ps;
    int  high_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    // verilator lint_off ZERODLY
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1;
      #(real'(high_ps) / 1000.0);
      clk = 0;
    end
    // verilator lint_on ZERODLY
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name = "workload";
  int          seed = 1;
  dcmp_model   model;
  dcmp_stim    stim;
  dcmp_random  pattern;
  dcmp_text_check text_check;

  longint      cycle = 0;
  int          errors = 0;

  // Ingress
  in_beat_t    tx_queue[$];
  in_beat_t    tx_beat;
  bit          tx_busy = 0;
  int          gap_percent = 0;
  longint      handshake_cycle[int];

  // Reset sequencing, counted in sampled edges. The block leaves reset on
  // the third rising edge after rst_n rises.
  localparam int RELEASE_EDGES = 3;
  int          reset_request = 0;
  int          reset_hold = 8;
  int          low_edges = 0;
  int          high_edges = 0;
  bit          in_reset = 1;
  bit          check_first_beat = 1;
  int          reset_count = 0;
  int          first_beats = 0;
  bit          powered_up = 0;

  // Egress and events
  out_beat_t   expected_beats[$];
  event_t      expected_events[$];
  bit [3:0]    model_codes[$];
  int          ready_mode = 0;
  int          ready_percent = 100;
  int          ready_run = 0;
  bit          ready_low = 0;
  bit          last_valid = 0;
  bit          last_ready = 0;
  logic [127:0] last_data;
  logic [15:0] last_keep;
  logic        last_last;
  logic [2:0]  last_tid;
  longint      present_cycle = 0;
  int          beats_seen = 0;
  int          events_seen = 0;
  int          events_swapped = 0;
  longint      egress_bytes = 0;
  longint      first_egress = -1;
  longint      last_egress = -1;
  longint      last_progress = 0;
  longint      first_beat[int];
  longint      last_beat[int];
  int          delivered[MAX_STREAMS];

  // Egress cycles of the lines of one stream, for a directed rate check
  int          watch_stream = -1;
  int          watch_lines = 0;
  longint      watch_first = 0;
  longint      watch_last = 0;

  // LOAD held back by a CLOSE in flight. The beat two after the gate beat
  // may not be accepted before the closed stream's beats have all left.
  int          gate_beat = -1;
  int          gate_stream = 0;
  int          gate_target = 0;

  // Egress beats and model events before a directed case
  int          case_beats = 0;
  int          case_codes = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void stop_run();
    if (errors == 0) begin
      $display("test=%s cycles=%0d beats=%0d events=%0d (%0d swapped in a packet) resets=%0d", test_name,
               cycle, beats_seen, events_seen, events_swapped, first_beats);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL test=%s cycle=%0d: %s", test_name, cycle, message);
    if (errors >= MAX_ERRORS) begin
      stop_run();
    end
  endfunction

  function automatic string beat_text(bit [2:0] tid, bit last, bit [15:0] keep, bit [127:0] data);
    bit [127:0] masked;
    for (int lane = 0; lane < 16; lane++) begin
      masked[8 * lane +: 8] = keep[lane] ? data[8 * lane +: 8] : 8'h00;
    end
    return $sformatf("tid %0d tlast %0d tkeep %04h tdata %032h", tid, last, keep, masked);
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  function automatic void drain_model();
    while (model.beats.size() != 0) begin
      out_beat_t item = model.beats.pop_front();
      text_check.beat(item);
      expected_beats.push_back(item);
    end
    while (model.events.size() != 0) begin
      event_t item = model.events.pop_front();
      if (item.code == EVT_OPEN_OK) begin
        text_check.opened(int'(item.tid));
      end
      if (item.code == EVT_CLOSE_OK) begin
        text_check.complete(int'(item.tid));
      end
      model_codes.push_back(item.code);
      expected_events.push_back(item);
    end
    while (text_check.errors.size() != 0) begin
      fail({"model against plaintext: ", text_check.errors.pop_front()});
    end
  endfunction

  // ==========================================================================
  // Port activity, one process for a fixed order within each edge
  // ==========================================================================

  always @(posedge clk) begin : ports
    bit quiet;

    // Reset edge counts
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else if (high_edges < 1000) begin
      high_edges++;
    end

    // Flops start in any state, so the ports are judged only once the
    // power-up reset has acted
    if (!rst_n && low_edges >= 4) begin
      powered_up = 1;
    end

    // Nothing transfers while the synchronized reset is asserted
    quiet = (!rst_n && low_edges >= 4) || (rst_n && high_edges >= 1 && high_edges <= RELEASE_EDGES);
    if (quiet && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || evt_valid !== 1'b0)) begin
      fail($sformatf("port active during reset: s_axis_tready %b m_axis_tvalid %b evt_valid %b",
                     s_axis_tready, m_axis_tvalid, evt_valid));
    end

    ingress_edge();
    egress_edge();
    event_edge();
    reset_edge();
    drive_ingress();
    drive_ready();
    watchdog();
  end

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  function automatic void ingress_edge();
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      model.push(tx_beat);
      handshake_cycle[model.beat_count] = cycle;
      drain_model();
      tx_busy = 0;
      last_progress = cycle;
      gate_edge();
    end
    if (rst_n && high_edges == RELEASE_EDGES + 1 && check_first_beat) begin
      check_first_beat = 0;
      first_beats++;
      if (!(s_axis_tvalid && s_axis_tready === 1'b1)) begin
        fail("beat offered in the first cycle after reset was not accepted");
      end
    end
  endfunction

  function automatic void drive_ingress();
    bit allowed = rst_n && high_edges >= RELEASE_EDGES && reset_request == 0 && reset_hold == 0;

    if (allowed && !tx_busy && tx_queue.size() != 0) begin
      if (check_first_beat || !pattern.chance(gap_percent)) begin
        tx_beat = tx_queue.pop_front();
        tx_busy = 1;
      end
    end
    s_axis_tvalid <= tx_busy;
    if (tx_busy) begin
      s_axis_tdata <= tx_beat.data;
      s_axis_tkeep <= tx_beat.keep;
      s_axis_tlast <= tx_beat.last;
      s_axis_tid <= tx_beat.tid;
      s_axis_tuser <= tx_beat.kind;
    end
  endfunction

  function automatic void gate_edge();
    if (model.beat_count == gate_beat) begin
      gate_target = delivered[gate_stream];
      foreach (expected_beats[index]) begin
        if (int'(expected_beats[index].tid) == gate_stream) begin
          gate_target++;
        end
      end
    end
    if (model.beat_count == gate_beat + 2 && delivered[gate_stream] < gate_target) begin
      fail($sformatf("ingress beat %0d accepted while stream %0d still had %0d beats to leave", gate_beat + 2,
                     gate_stream, gate_target - delivered[gate_stream]));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // Beats and events that the design gives while entering reset are still
  // compared, and whatever the model expected beyond them is dropped on release.
  function automatic void reset_edge();
    if (reset_request > 0) begin
      $display("reset at cycle %0d: %0d beats and %0d events expected, ingress %s", cycle,
               expected_beats.size(), expected_events.size(),
               model.packet_state == PACKET_IDLE ? "between packets" : "inside a packet");
      rst_n <= 0;
      reset_hold = reset_request;
      reset_request = 0;
      tx_queue.delete();
      tx_busy = 0;
      in_reset = 1;
      low_edges = 0;
      reset_count++;
    end else if (reset_hold > 0) begin
      reset_hold--;
      if (reset_hold == 0) begin
        rst_n <= 1;
        model.reset();
        expected_beats.delete();
        expected_events.delete();
        check_first_beat = 1;
        in_reset = 0;
        last_progress = cycle;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------

  function automatic void egress_edge();
    bit enabled = rst_n && high_edges >= RELEASE_EDGES + 1;

    // A waiting beat stays valid and unchanged
    if (enabled && last_valid && !last_ready) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid withdrawn before its beat was taken");
      end else if (m_axis_tdata !== last_data || m_axis_tkeep !== last_keep ||
                   m_axis_tlast !== last_last || m_axis_tid !== last_tid) begin
        fail($sformatf("egress beat changed while waiting: was %s, now %s",
                       beat_text(last_tid, last_last, last_keep, last_data),
                       beat_text(m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata)));
      end
    end
    if (m_axis_tvalid === 1'b1 && !(last_valid && !last_ready)) begin
      present_cycle = cycle;
    end

    if (m_axis_tvalid === 1'b1 && m_axis_tready && powered_up) begin
      compare_beat();
    end

    last_valid = m_axis_tvalid === 1'b1;
    last_ready = m_axis_tready;
    last_data = m_axis_tdata;
    last_keep = m_axis_tkeep;
    last_last = m_axis_tlast;
    last_tid = m_axis_tid;
  endfunction

  function automatic void compare_beat();
    out_beat_t expected;
    bit [127:0] mask;
    bit stray = 0;

    beats_seen++;
    last_progress = cycle;
    if (expected_beats.size() == 0) begin
      fail($sformatf("unexpected egress beat %0d: %s", beats_seen,
                     beat_text(m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata)));
      return;
    end
    expected = expected_beats.pop_front();
    for (int lane = 0; lane < 16; lane++) begin
      mask[8 * lane +: 8] = {8{expected.keep[lane]}};
    end

    // Lanes outside tkeep hold the line's earlier bytes or zero. An empty
    // beat belongs to no line, so its lanes are not judged.
    for (int lane = 0; lane < 16 && expected.keep != 0; lane++) begin
      if (!expected.keep[lane] && m_axis_tdata[8 * lane +: 8] !== 8'h00 &&
          !(expected.earlier[lane] && m_axis_tdata[8 * lane +: 8] === expected.data[8 * lane +: 8])) begin
        stray = 1;
      end
    end
    if (stray) begin
      fail($sformatf("egress beat %0d: lanes outside tkeep hold neither earlier bytes nor zero: tkeep %04h tdata %032h",
                     beats_seen, m_axis_tkeep, m_axis_tdata));
    end

    if (m_axis_tid !== expected.tid || m_axis_tlast !== expected.last ||
        m_axis_tkeep !== expected.keep || ((m_axis_tdata ^ expected.data) & mask) !== '0) begin
      fail($sformatf("egress beat %0d: expected %s, got %s", beats_seen,
                     beat_text(expected.tid, expected.last, expected.keep, expected.data),
                     beat_text(m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata)));
      for (int record = expected.first_record; record >= 0 && record <= expected.last_record; record++) begin
        if (model.record_text.exists(record)) begin
          $display("  beat holds %s", model.record_text[record]);
        end
      end
      return;
    end

    egress_bytes += $countones(m_axis_tkeep);
    delivered[m_axis_tid]++;
    if (int'(m_axis_tid) == watch_stream && m_axis_tkeep != 0) begin
      if (watch_lines == 0) begin
        watch_first = cycle;
      end
      watch_last = cycle;
      watch_lines++;
    end
    if (first_egress < 0) begin
      first_egress = cycle;
    end
    last_egress = cycle;
    if (expected.first_record >= 0) begin
      for (int record = expected.first_record; record <= expected.last_record; record++) begin
        if (!first_beat.exists(record)) begin
          first_beat[record] = present_cycle;
        end
        last_beat[record] = present_cycle;
      end
    end
  endfunction

  function automatic void drive_ready();
    bit ready;

    case (ready_mode)
      0: ready = 1;
      1: ready = pattern.chance(ready_percent);
      default: begin
        // Long stretches of back-pressure between random stretches
        if (ready_run == 0) begin
          ready_low = !ready_low;
          ready_run = ready_low ? pattern.range(20, 90) : pattern.range(10, 150);
        end
        ready_run--;
        ready = ready_low ? 0 : pattern.chance(ready_percent);
      end
    endcase
    m_axis_tready <= ready;
  endfunction

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  // The model gives an event when it takes the beat that causes it, so an
  // event that the model does not expect yet came too early or not at all.
  function automatic void event_edge();
    if (evt_valid !== 1'b1 || !powered_up) begin
      return;
    end
    events_seen++;
    last_progress = cycle;
    if (expected_events.size() == 0) begin
      fail($sformatf("event %0d not expected: %s tid %0d slot %0d", events_seen, event_name(evt_code),
                     evt_tid, evt_slot));
    end else begin
      compare_event(evt_code, evt_tid, evt_slot);
    end
  endfunction

  function automatic bit event_match(event_t expected, logic [3:0] code, logic [2:0] tid, logic [1:0] slot);
    return code === expected.code && tid === expected.tid && slot === expected.slot;
  endfunction

  // Within one data packet the first BAD_BEAT still expected and the first
  // record event still expected may each come next
  function automatic void compare_event(logic [3:0] code, logic [2:0] tid, logic [1:0] slot);
    event_t head = expected_events[0];
    int     index = 0;

    if (!event_match(head, code, tid, slot) && head.group >= 0) begin
      for (int other = 1; other < expected_events.size() && expected_events[other].group == head.group; other++) begin
        if (expected_events[other].record_event != head.record_event) begin
          if (event_match(expected_events[other], code, tid, slot)) begin
            index = other;
          end
          break;
        end
      end
    end
    if (index == 0 && !event_match(head, code, tid, slot)) begin
      fail($sformatf("event %0d: expected %s tid %0d slot %0d, got %s tid %0d slot %0d", events_seen,
                     event_name(head.code), head.tid, head.slot, event_name(code), tid, slot));
    end
    if (index != 0) begin
      events_swapped++;
    end
    expected_events.delete(index);
  endfunction

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  function automatic void watchdog();
    bit busy = tx_busy || tx_queue.size() != 0 || expected_beats.size() != 0 ||
               expected_events.size() != 0;
    if (!busy || in_reset) begin
      last_progress = cycle;
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d ingress beats waiting, %0d beats and %0d events expected",
                     STALL_LIMIT, tx_queue.size() + tx_busy, expected_beats.size(),
                     expected_events.size()));
      $display("  ingress beat %0d waits: kind %0d tid %0d tlast %0d, s_axis_tready %b",
               model.beat_count + 1, tx_beat.kind, tx_beat.tid, tx_beat.last, s_axis_tready);
      $display("  packet of stream %0d: %0d records wait for literals, %0d literal bytes held",
               model.packet_tid, model.pending.size(), model.literals.size());
      if (model.pending.size() != 0) begin
        $display("  first waiting record: litlen %0d, %0d of its literal bytes written", model.pending[0].litlen,
                 model.literals_taken);
      end
      stop_run();
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  typedef struct {
    int lit_min;
    int lit_max;
    int mat_min;
    int mat_max;
    int zero_match_percent;
    int short_percent;
    int window_percent;
  } profile_t;

  task automatic send();
    while (stim.beats.size() != 0) begin
      tx_queue.push_back(stim.take());
    end
  endtask

  task automatic wait_room(int limit = 64);
    while (tx_queue.size() > limit) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_sent();
    while (tx_queue.size() != 0 || tx_busy || in_reset) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_idle(int settle = 20);
    wait_sent();
    while (expected_beats.size() != 0 || expected_events.size() != 0) begin
      @(posedge clk);
    end
    repeat (settle) @(posedge clk);
  endtask

  function automatic dcmp_record random_record(int stream, profile_t profile);
    int litlen = stim.draw.range(profile.lit_min, profile.lit_max);
    int matlen = stim.draw.range(profile.mat_min, profile.mat_max);
    int roll = stim.draw.range(0, 99);
    int kind = roll < profile.short_percent ? OFFSET_SHORT :
               roll < profile.short_percent + profile.window_percent ? OFFSET_WINDOW : OFFSET_DICT;

    if (stim.draw.chance(profile.zero_match_percent)) begin
      return stim.plan(stream, litlen, 0, stim.draw.range(0, 65535));
    end
    return stim.plan_random(stream, litlen, matlen, kind);
  endfunction

  function automatic void data_packet(int stream, int count, profile_t profile, int per_beat = 4,
                                      bit early = 0, bit scatter = 0);
    dcmp_record records[$];
    repeat (count) begin
      records.push_back(random_record(stream, profile));
    end
    stim.packet(stream, records, per_beat, early, scatter);
  endfunction

  function automatic profile_t workload_profile();
    profile_t profile;
    profile.lit_min = 0;
    profile.lit_max = 15;
    profile.mat_min = 16;
    profile.mat_max = 160;
    profile.zero_match_percent = 0;
    profile.short_percent = 10;
    profile.window_percent = 60;
    return profile;
  endfunction

  // Full dictionaries in the given slots, then streams bound in turn
  task automatic setup(int slots, int streams, int first_slot = 0);
    for (int slot = first_slot; slot < first_slot + slots; slot++) begin
      void'(stim.load(slot, DICT_BYTES, stim.draw.range(0, 7)));
    end
    for (int stream = 0; stream < streams; stream++) begin
      void'(stim.open(stream, first_slot + stream % slots));
    end
    send();
  endtask

  // Warm-up so that window offsets up to 2,048 are possible
  task automatic warm(int stream, int bytes);
    profile_t profile = workload_profile();
    profile.short_percent = 0;
    profile.window_percent = 20;
    while (stim.position(stream) < bytes) begin
      data_packet(stream, 16, profile);
    end
    send();
  endtask

  // Stream 0 at byte 0 of a fresh 4 KB dictionary in slot 0, with the
  // engine idle and the case counters taken
  task automatic restart_stream();
    for (int stream = 0; stream < MAX_STREAMS; stream++) begin
      if (stim.stream_open[stream] && (stream == 0 || stim.stream_slot[stream] == 0)) begin
        void'(stim.close(stream));
      end
    end
    void'(stim.load(0, DICT_BYTES, 0));
    void'(stim.open(0, 0));
    send();
    wait_idle();

    // Beats back to back and the egress always ready
    ready_mode = 0;
    gap_percent = 0;
    stim.scattered_keep_percent = 0;
    stim.cut_mode = 0;
    case_beats = beats_seen;
    case_codes = model_codes.size();
  endtask

  // Packet of stream 0 that must run after a fault
  function automatic void follow_up();
    dcmp_record records[$];

    records.push_back(stim.plan(0, 16, 16, 16));
    stim.packet(0, records, 4);
  endfunction

  // CFG or DICT beats inside a data packet of stream 0
  function automatic void stray_beats(bit [1:0] kind, int count, bit last = 0);
    for (int index = 0; index < count; index++) begin
      bit closing = last && index == count - 1;
      if (kind == KIND_CFG) begin
        stim.cfg_beat(4'(stim.draw.range(0, 15)), stim.draw.range(0, 3), stim.draw.range(0, 8191), 0, closing);
      end else begin
        stim.dict_beat(0, closing);
      end
    end
  endfunction

  // The model must give the beats and events that a case was written for
  function automatic void check_outcome(string name, int beats, bit [3:0] codes[$]);
    int given = model_codes.size() - case_codes;

    if (beats_seen - case_beats != beats) begin
      fail($sformatf("%s: %0d egress beats where %0d were written", name, beats_seen - case_beats, beats));
    end
    if (given != codes.size()) begin
      fail($sformatf("%s: model gave %0d events where %0d were written", name, given, codes.size()));
      return;
    end
    foreach (codes[index]) begin
      if (model_codes[case_codes + index] != codes[index]) begin
        fail($sformatf("%s: model event %0d is %s where %s was written", name, index,
                       event_name(model_codes[case_codes + index]), event_name(codes[index])));
        return;
      end
    end
  endfunction

  task automatic do_reset(int hold);
    reset_request = hold;
    while (!in_reset) begin
      @(posedge clk);
    end
    stim.reset();
    text_check.resync();
  endtask

  task automatic check_codes(bit [3:0] expected[$]);
    if (model_codes.size() != expected.size()) begin
      fail($sformatf("model gave %0d events where %0d were written", model_codes.size(),
                     expected.size()));
    end
    for (int index = 0; index < model_codes.size() && index < expected.size(); index++) begin
      if (model_codes[index] != expected[index]) begin
        fail($sformatf("model event %0d is %s where %s was written", index,
                       event_name(model_codes[index]), event_name(expected[index])));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained workload
  task automatic test_workload();
    profile_t profile = workload_profile();
    longint cycles;
    longint rate;

    setup(3, 8);
    for (int packet = 0; packet < 64; packet++) begin
      if (packet == 32) begin
        void'(stim.load(3, DICT_BYTES, 0));
      end
      data_packet(packet % 8, 16, profile);
      send();
    end
    wait_idle();

    cycles = last_egress - first_egress + 1;
    rate = (egress_bytes * 1000) / (16 * cycles);
    $display("workload: %0d bytes in %0d cycles from the first to the last beat", egress_bytes, cycles);
    $display("FIGURE beats_per_kcycle %0d", rate);
    if (rate < 900) begin
      fail($sformatf("sustained rate %0d beats per 1,000 cycles is below 900", rate));
    end
  endtask

  // Latency counts clock edges from an ingress handshake to the handshake of
  // the first egress beat that holds the record's bytes, with m_axis_tready
  // high. The first record of a SEQ beat is counted from the handshake that
  // completed it. The bench cannot see the scheduler take a later record of a
  // beat, so that take is placed one cycle after the previous record's last
  // step issued, 5 cycles before that step's beat leaves, and such a record
  // counts 6 when it follows without a gap.
  task automatic test_latency();
    longint worst = 0;
    longint worst_first = 0;
    longint worst_later = 0;

    setup(2, 4);
    for (int stream = 0; stream < 4; stream++) begin
      warm(stream, 2400);
    end
    wait_idle();

    for (int packet = 0; packet < 96; packet++) begin
      int stream = packet % 4;
      int first_id;
      dcmp_record records[$];
      bit four = packet >= 48;

      // Line-aligned start for four-record beats, unmeasured
      if (four && stim.position(stream) % LINE_BYTES != 0) begin
        records.push_back(stim.align(stream, 0));
        stim.packet(stream, records, 4, 1);
        records.delete();
        send();
      end
      wait_idle();

      repeat (four ? 4 : 1) begin
        int litlen = stim.draw.range(0, 15);
        int matlen;
        int kind = stim.draw.chance(50) ? OFFSET_WINDOW : OFFSET_DICT;
        int offset;

        if (four) begin
          matlen = LINE_BYTES * stim.draw.range(1, 4) - litlen;
        end else begin
          matlen = stim.draw.range(1, 160);
        end
        offset = stim.pick_offset(stream, litlen, matlen, kind);
        if (offset < 0) begin
          offset = stim.pick_offset(stream, litlen, matlen, OFFSET_WINDOW);
        end
        records.push_back(stim.plan(stream, litlen, matlen, offset));
      end
      first_id = model.record_count;
      stim.packet(stream, records, 4, 1);
      send();
      wait_idle();

      for (int record = first_id; record < model.record_count; record++) begin
        longint latency;
        if (!first_beat.exists(record)) begin
          continue;
        end
        if (model.record_first_in_beat[record]) begin
          latency = first_beat[record] - handshake_cycle[model.record_ready_beat[record]];
          worst_first = latency > worst_first ? latency : worst_first;
        end else begin
          latency = first_beat[record] - last_beat[record - 1] + 5;
          worst_later = latency > worst_later ? latency : worst_later;
        end
        if (latency > worst) begin
          worst = latency;
        end
      end
    end

    $display("latency: worst %0d cycles for the first record of a beat, %0d for later records",
             worst_first, worst_later);
    $display("FIGURE first_beat_cycles %0d", worst);
    if (worst > 10) begin
      fail($sformatf("first beat after %0d cycles, more than 10", worst));
    end
  endtask

  // Reset in mid-traffic, then a beat in the first cycle after it
  task automatic test_reset();
    profile_t profile = workload_profile();

    ready_mode = 1;
    ready_percent = 70;
    for (int round = 0; round < 5; round++) begin
      longint stop_at;

      setup(2, 6);
      stop_at = cycle + longint'(stim.draw.range(300, 1500));
      while (cycle < stop_at) begin
        data_packet(stim.draw.range(0, 5), stim.draw.range(1, 16), profile, 0);
        send();
        while (tx_queue.size() > 32 && cycle < stop_at) begin
          @(posedge clk);
        end
      end
      do_reset(stim.draw.range(5, 20));
    end

    setup(3, 8);
    for (int packet = 0; packet < 24; packet++) begin
      data_packet(packet % 8, 16, profile, 0);
      send();
    end
    wait_idle();
    if (reset_count != 5) begin
      fail($sformatf("%0d resets applied where 5 were planned", reset_count));
    end
  endtask

  // Every configuration outcome and event code
  task automatic test_config();
    profile_t profile = workload_profile();
    bit [3:0] codes[$];
    dcmp_record records[$];

    // Commands on an empty table
    void'(stim.open(0, 0));
    void'(stim.close(1));
    codes = '{EVT_OPEN_NO_DICT, EVT_CLOSE_IDLE};

    // Loads and opens
    void'(stim.load(0, DICT_BYTES, 3));
    void'(stim.load(1, 1000, 6));
    void'(stim.open(0, 0));
    void'(stim.open(0, 1));
    void'(stim.load(0, 2000, 2));
    codes = {codes, EVT_LOAD_OK, EVT_LOAD_OK, EVT_OPEN_OK, EVT_OPEN_IS_OPEN, EVT_LOAD_IN_USE};

    // Slot 0 keeps its first image after the refused load
    records.push_back(stim.plan(0, 3, 200, 3 + 4000));
    records.push_back(stim.plan(0, 0, 300, stim.position(0) + 2500));
    stim.packet(0, records, 4);
    records.delete();

    // Data for a stream that is not open
    void'(stim.close(1));
    stim.add_beat(KIND_SEQ, stim.draw.wide(), 32'h0000_ffff, 0, 1);
    stim.add_beat(KIND_LIT, stim.draw.wide(), 32'h0000_00ff, 0, 1);
    stim.add_beat(KIND_SEQ, stim.draw.wide(), 32'hffff_ffff, 1, 1);
    stim.add_beat(KIND_LIT, stim.draw.wide(), 32'h0000_000f, 1, 7);
    codes = {codes, EVT_CLOSE_IDLE, EVT_NOT_OPEN, EVT_NOT_OPEN};

    // Unknown opcodes
    stim.cfg_beat(4'd0, 0, 0, 2, 1);
    stim.cfg_beat(4'd4, 0, 100, 3, 1);
    stim.cfg_beat(4'd15, 0, 4096, 4, 1);
    codes = {codes, EVT_BAD_CMD, EVT_BAD_CMD, EVT_BAD_CMD};

    // Offsets of zero, past the dictionary and past the window
    records.push_back(stim.plan_bad(0, 5, 20, 0));
    records.push_back(stim.plan(0, 7, 40, 100));
    records.push_back(stim.plan_bad(0, 0, 16, stim.position(0) + DICT_BYTES + 1));
    records.push_back(stim.plan(0, 2, 30, stim.position(0) + 2 + DICT_BYTES));
    stim.packet(0, records, 4);
    records.delete();
    codes = {codes, EVT_BAD_OFFSET, EVT_BAD_OFFSET};

    // Window limit on a stream near its start
    void'(stim.open(2, 1));
    records.push_back(stim.plan(2, 10, 50, 10 + 1000));
    records.push_back(stim.plan_bad(2, 4, 50, stim.position(2) + 4 + 1001));
    records.push_back(stim.plan(2, 0, 30, stim.position(2) + 1000));
    records.push_back(stim.plan(2, 1, 40, 60));
    stim.packet(2, records, 4);
    records.delete();
    codes = {codes, EVT_OPEN_OK, EVT_BAD_OFFSET};
    void'(stim.open(3, 0));
    records.push_back(stim.plan(3, 100, 0, 9));
    records.push_back(stim.plan_bad(3, 0, 2000, 2049));
    records.push_back(stim.plan(3, 0, 1949, 2049));
    stim.packet(3, records, 4);
    records.delete();
    codes = {codes, EVT_OPEN_OK, EVT_BAD_OFFSET};

    // Short record in mid-beat, dropping the rest of the packet
    records.push_back(stim.plan(0, 9, 20, 64));
    records.push_back(stim.plan_short(0, 50, 20));
    records.push_back(stim.plan_dropped());
    records.push_back(stim.plan_dropped());
    records.push_back(stim.plan_dropped());
    records.push_back(stim.plan_dropped());
    stim.packet(0, records, 4);
    records.delete();
    codes = {codes, EVT_LIT_SHORT};

    // Short last record, with tlast on its literal beat
    records.push_back(stim.plan(0, 3, 17, 40));
    records.push_back(stim.plan_short(0, 40, 39));
    stim.packet(0, records, 4);
    records.delete();
    codes = {codes, EVT_LIT_SHORT};

    // Excess literal bytes
    records.push_back(stim.plan(0, 12, 20, 33));
    stim.packet(0, records, 4, 0, 0, 5);
    records.delete();
    codes = {codes, EVT_LIT_EXCESS};

    // Malformed loads
    void'(stim.load(2, 4097, 5));
    stim.load_malformed(2, 100, 50, 1);
    stim.load_malformed(2, 100, 0, 2);
    stim.load_malformed(2, 100, 128, 3, 60);
    void'(stim.load(3, 2000, 4));
    stim.load_malformed(3, 2000, 130, 4);
    void'(stim.open(4, 3));
    codes = {codes, EVT_LOAD_BAD, EVT_LOAD_BAD, EVT_LOAD_BAD, EVT_LOAD_BAD, EVT_LOAD_OK,
             EVT_LOAD_BAD, EVT_OPEN_NO_DICT};

    // Beats of the wrong kind
    send();
    records.push_back(stim.plan(0, 20, 30, 50));
    records.push_back(stim.plan(0, 0, 24, 300));
    stim.packet(0, records, 1);
    records.delete();
    begin
      in_beat_t list[$];
      in_beat_t stray;
      while (stim.beats.size() != 0) begin
        list.push_back(stim.take());
      end
      stray.kind = KIND_CFG;
      stray.data = {252'd0, OP_CLOSE};
      stray.keep = '1;
      stray.last = 0;
      stray.tid = 0;
      list.insert(1, stray);
      stray.kind = KIND_DICT;
      stray.data = stim.draw.wide();
      list.insert(3, stray);
      foreach (list[index]) begin
        stim.beats.push_back(list[index]);
      end
    end
    codes = {codes, EVT_BAD_BEAT, EVT_BAD_BEAT};
    void'(stim.open(4, 0, 0));
    stim.add_beat(KIND_LIT, stim.draw.wide(), 32'h0000_ffff, 0, 4);
    stim.add_beat(KIND_SEQ, stim.draw.wide(), 32'hffff_ffff, 1, 4);
    void'(stim.close(4, 0));
    stim.dict_beat(4, 1);
    stim.dict_beat(5, 1);
    stim.dict_beat(6, 0);
    stim.dict_beat(6, 1);
    codes = {codes, EVT_OPEN_OK, EVT_BAD_BEAT, EVT_BAD_BEAT, EVT_CLOSE_OK, EVT_BAD_BEAT,
             EVT_BAD_BEAT, EVT_BAD_BEAT, EVT_BAD_BEAT};

    // Close, reload with an empty dictionary, reopen
    void'(stim.close(0));
    stim.add_beat(KIND_SEQ, stim.draw.wide(), 32'h0000_00ff, 1, 0);
    void'(stim.close(3));
    void'(stim.load(0, 0, 1));
    void'(stim.open(5, 0));
    records.push_back(stim.plan(5, 40, 0, 0));
    records.push_back(stim.plan_bad(5, 0, 16, 41));
    records.push_back(stim.plan(5, 0, 30, 40));
    stim.packet(5, records, 4);
    records.delete();
    codes = {codes, EVT_CLOSE_OK, EVT_NOT_OPEN, EVT_CLOSE_OK, EVT_LOAD_OK, EVT_OPEN_OK, EVT_BAD_OFFSET};

    // Stream 0 again, from position 0
    void'(stim.open(0, 1));
    data_packet(0, 8, profile);
    void'(stim.close(2));
    void'(stim.close(3));
    void'(stim.close(5));
    void'(stim.load(1, 1000, 7));
    void'(stim.close(0));
    void'(stim.load(1, 3000, 7));
    codes = {codes, EVT_OPEN_OK, EVT_CLOSE_OK, EVT_CLOSE_IDLE, EVT_CLOSE_OK, EVT_LOAD_IN_USE,
             EVT_CLOSE_OK, EVT_LOAD_OK};

    // Unknown opcodes with a slot field, and a BAD_CMD packet of five beats
    stim.cfg_beat(4'd6, 3, 200, 1, 1);
    stim.cfg_beat(4'd0, 2, 0, 6, 1);
    stim.cfg_beat(4'd9, 1, 300, 2, 0);
    stim.add_beat(KIND_SEQ, stim.draw.wide(), '1, 0, 2);
    stim.add_beat(KIND_LIT, stim.draw.wide(), '1, 0, 2);
    stim.cfg_beat(OP_OPEN, 1, 0, 2, 0);
    stim.dict_beat(2, 1);
    codes = {codes, EVT_BAD_CMD, EVT_BAD_CMD, EVT_BAD_CMD};

    // Data packets closed by a stray DICT or CFG beat, with excess literals
    // and after a literal fault
    void'(stim.open(1, 1));
    records.push_back(stim.plan(1, 10, 20, 50));
    stim.packet(1, records, 4, 0, 0, 3);
    records.delete();
    stim.beats[stim.beats.size() - 1].last = 0;
    stim.dict_beat(1, 1);
    records.push_back(stim.plan(1, 7, 9, 30));
    stim.packet(1, records, 4);
    records.delete();
    stim.beats[stim.beats.size() - 1].last = 0;
    stim.cfg_beat(OP_LOAD, 2, 100, 1, 1);
    codes = {codes, EVT_OPEN_OK, EVT_BAD_BEAT, EVT_LIT_EXCESS, EVT_BAD_BEAT};

    records.push_back(stim.plan(1, 5, 20, 30));
    records.push_back(stim.plan_short(1, 40, 10));
    repeat (3) records.push_back(stim.plan_dropped());
    stim.packet(1, records, 2);
    records.delete();
    stim.beats[stim.beats.size() - 1].last = 0;
    stim.cfg_beat(OP_CLOSE, 0, 0, 1, 0);
    stim.dict_beat(1, 1);
    codes = {codes, EVT_LIT_SHORT, EVT_BAD_BEAT, EVT_BAD_BEAT};

    // The fault of a record known only at the packet end, behind a stray beat
    records.push_back(stim.plan(1, 3, 20, 30));
    records.push_back(stim.plan_short(1, 30, 14));
    stim.packet(1, records, 4);
    records.delete();
    begin
      in_beat_t literals = stim.beats.pop_back();
      stim.cfg_beat(OP_OPEN, 0, 0, 1, 0);
      stim.beats.push_back(literals);
    end
    codes = {codes, EVT_BAD_BEAT, EVT_LIT_SHORT};

    // Stray beats between a SEQ beat and its literal beats
    records.push_back(stim.plan(1, 20, 16, 40));
    records.push_back(stim.plan_bad(1, 3, 10, 0));
    records.push_back(stim.plan(1, 40, 0, 0));
    stim.packet(1, records, 4, 0, 0, 2);
    records.delete();
    begin
      in_beat_t list[$];
      in_beat_t stray;
      do begin
        list.push_front(stim.beats.pop_back());
      end while (list[0].kind != KIND_SEQ);
      stray = list[0];
      stray.kind = KIND_DICT;
      stray.last = 0;
      list.insert(1, stray);
      stray.kind = KIND_CFG;
      stray.data[3:0] = OP_CLOSE;
      list.insert(list.size() - 1, stray);
      foreach (list[index]) begin
        stim.beats.push_back(list[index]);
      end
    end
    void'(stim.close(1));
    codes = {codes, EVT_BAD_BEAT, EVT_BAD_OFFSET, EVT_BAD_BEAT, EVT_LIT_EXCESS, EVT_CLOSE_OK};

    // A LOAD into a slot in use is refused before its DICT beats are sent
    void'(stim.open(2, 0));
    send();
    wait_idle();
    void'(stim.load(0, 100, 2));
    tx_queue.push_back(stim.take());
    wait_idle();
    send();
    void'(stim.close(2));
    codes = {codes, EVT_OPEN_OK, EVT_LOAD_IN_USE, EVT_CLOSE_OK};

    // LOAD packets one DICT beat short and one beat long
    void'(stim.load(2, 3000, 3));
    stim.load_malformed(2, 3000, 127, 3);
    void'(stim.open(6, 2));
    void'(stim.load(2, 3000, 3));
    stim.load_malformed(2, 3000, 129, 3);
    void'(stim.open(6, 2));
    void'(stim.load(2, DICT_BYTES, 3));
    void'(stim.open(6, 2));
    records.push_back(stim.plan(6, 0, 64, 64));
    stim.packet(6, records, 4);
    records.delete();
    void'(stim.close(6));
    codes = {codes, EVT_LOAD_OK, EVT_LOAD_BAD, EVT_OPEN_NO_DICT, EVT_LOAD_OK, EVT_LOAD_BAD, EVT_OPEN_NO_DICT,
             EVT_LOAD_OK, EVT_OPEN_OK, EVT_CLOSE_OK};
    send();
    wait_idle();
    check_codes(codes);

    // Stray beats inside a data packet, each case followed by a packet that
    // must run
    stray_between_records(KIND_CFG, 3);
    stray_between_records(KIND_DICT, 3);
    stray_between_records(KIND_CFG, 8);
    stray_at_end(KIND_CFG);
    stray_before_literals(KIND_DICT);
  endtask

  // CLOSE and LOAD right behind long dictionary copies, and OPEN of the same ID
  task automatic test_close_load();
    profile_t profile = workload_profile();

    setup(4, 0);
    void'(stim.open(0, 0));
    for (int round = 0; round < 8; round++) begin
      int slot = 1 + round % 3;
      int stream = 5;
      bit shared = round % 2 == 1;
      dcmp_record records[$];

      ready_mode = round >= 4 ? 1 : 0;
      ready_percent = 60;
      void'(stim.open(stream, slot));
      if (shared) begin
        void'(stim.open(6, slot));
      end
      data_packet(0, 4, profile);

      // About 40 dictionary steps
      repeat (4) begin
        records.push_back(stim.plan_random(stream, stim.draw.range(0, 3), 160, OFFSET_DICT));
      end
      stim.packet(stream, records, 4, 1);
      records.delete();

      void'(stim.close(stream));
      void'(stim.load(slot, stim.draw.range(2000, DICT_BYTES), 0));
      void'(stim.open(stream, slot));
      repeat (4) begin
        records.push_back(stim.plan_random(stream, stim.draw.range(0, 8), 160, OFFSET_DICT));
      end
      stim.packet(stream, records, 4);
      records.delete();
      if (shared) begin
        data_packet(6, 8, profile);
        void'(stim.close(6));
      end
      void'(stim.close(stream));
      send();
      wait_room(16);
    end
    wait_idle();

    // Two streams on slot 1, both closed right behind 40 dictionary copies of
    // stream 1, then a LOAD of the slot that waits for the last of them
    ready_mode = 0;
    void'(stim.close(0));
    void'(stim.load(1, DICT_BYTES, 4));
    void'(stim.open(0, 1));
    void'(stim.open(1, 1));
    begin
      dcmp_record records[$];
      repeat (40) begin
        records.push_back(stim.plan_random(1, stim.draw.range(0, 3), stim.draw.range(16, 48), OFFSET_DICT));
      end
      stim.packet(1, records, 4);
    end
    void'(stim.close(0));
    void'(stim.close(1));
    gate_stream = 1;
    gate_beat = model.beat_count + tx_queue.size() + int'(tx_busy) + stim.beats.size() + 1;
    void'(stim.load(1, 3000, 4));
    void'(stim.open(1, 1));
    begin
      dcmp_record records[$];
      repeat (8) begin
        records.push_back(stim.plan_random(1, stim.draw.range(0, 3), stim.draw.range(16, 48), OFFSET_DICT));
      end
      stim.packet(1, records, 4);
    end
    void'(stim.close(1));
    send();
    wait_idle();
    if (handshake_cycle[gate_beat + 2] <= handshake_cycle[gate_beat] + 1) begin
      fail("the LOAD behind two CLOSEs did not wait");
    end
    gate_beat = -1;

    // OPEN, CLOSE and LOAD of one slot back to back, then a copy from the
    // end of the new dictionary
    for (int slot = 0; slot < 4; slot++) begin
      int stream = slot + 2;
      int length = slot == 3 ? 100 : DICT_BYTES - 700 * slot;
      dcmp_record records[$];

      void'(stim.open(stream, slot));
      void'(stim.close(stream));
      void'(stim.load(slot, length, stream));
      void'(stim.open(stream, slot));
      records.push_back(stim.plan(stream, 0, 40, 40));
      records.push_back(stim.plan(stream, 0, 20, 41));
      records.push_back(stim.plan(stream, 3, 16, 100));
      stim.packet(stream, records, 4);
      void'(stim.close(stream));
      if (slot % 2 == 1) begin
        send();
        wait_idle();
      end
    end
    send();
    wait_idle();
  endtask

  // Short offsets after every literal run at every output alignment
  task automatic test_short_offset();
    dcmp_record lists[4][$];
    dcmp_record records[$];

    setup(1, 4);
    for (int stream = 0; stream < 4; stream++) begin
      lists[stream].push_back(stim.align(stream, 0));
    end

    // Each record's match length sets the alignment of the next one
    for (int stream = 0; stream < 4; stream++) begin
      int targets[$];
      for (int offset = stream + 1; offset <= 15; offset += 4) begin
        for (int litlen = 0; litlen <= 15; litlen++) begin
          for (int start = 0; start < LINE_BYTES; start++) begin
            targets.push_back(offset * 256 + litlen * 16 + start);
          end
        end
      end
      foreach (targets[index]) begin
        int offset = targets[index] / 256;
        int litlen = targets[index] / 16 % 16;
        int start = targets[index] % 16;
        int next_start = index + 1 < targets.size() ? targets[index + 1] % 16 : 0;
        int matlen = 16 + (next_start - (start + litlen + 16) % LINE_BYTES + LINE_BYTES) % LINE_BYTES;
        lists[stream].push_back(stim.plan(stream, litlen, matlen, offset));
      end
    end

    while (lists[0].size() + lists[1].size() + lists[2].size() + lists[3].size() != 0) begin
      for (int stream = 0; stream < 4; stream++) begin
        int count = stim.draw.range(1, 16);
        while (count > 0 && lists[stream].size() != 0) begin
          records.push_back(lists[stream].pop_front());
          count--;
        end
        if (records.size() != 0) begin
          stim.packet(stream, records, 0, stim.draw.chance(30), stim.draw.chance(30));
          records.delete();
        end
      end
      send();
      wait_room(64);
    end

    // Offset 3, length 4,000, from lane 8
    records.push_back(stim.align(1, 5));
    records.push_back(stim.plan(1, 3, 4000, 3));
    stim.packet(1, records, 4);
    records.delete();
    send();
    wait_idle();
  endtask

  // Window offsets of 32 to 256 while the banks are busy, then 16 to 31
  task automatic test_bypass();
    profile_t profile = workload_profile();
    dcmp_record records[$];

    setup(2, 3);
    warm(0, 600);
    warm(1, 600);
    for (int pass = 0; pass < 2; pass++) begin
      ready_mode = pass;
      ready_percent = 85;
      for (int base = 32; base <= 256; base += 16) begin
        for (int stream = 0; stream < 2; stream++) begin
          for (int offset = base; offset < base + 16 && offset <= 256; offset++) begin
            records.push_back(stim.plan(stream, stim.draw.range(0, 15), stim.draw.range(16, 64), offset));
          end
          stim.packet(stream, records, 4, pass == 1);
          records.delete();
          data_packet(2, 4, profile);
        end
        send();
        wait_room(64);
      end
      for (int stream = 0; stream < 2; stream++) begin
        for (int offset = 16; offset <= 31; offset++) begin
          records.push_back(stim.plan(stream, 0, stim.draw.range(16, 48), offset));
        end
        stim.packet(stream, records, 4);
        records.delete();
      end
      send();
    end

    // Streams that resume a few cycles after they paused, reading their own
    // recent lines while the others keep the banks busy
    warm(2, 600);
    ready_mode = 0;
    for (int packet = 0; packet < 600; packet++) begin
      int stream = packet % 3;
      int offset = stim.draw.chance(30) ? 128 * stim.draw.range(1, 2) : stim.draw.range(16, 160);
      records.push_back(stim.plan(stream, stim.draw.range(0, 15), stim.draw.range(16, 40), offset));
      stim.packet(stream, records, 4);
      records.delete();
      send();
      wait_room(64);
    end
    wait_idle();

    // Steps that all read one bank, so that its write buffer fills while
    // lines for it keep arriving, then a copy of those lines
    for (int bank = 0; bank < 8; bank++) begin
      int stream = bank % 3;

      records.push_back(stim.align(stream, 0));
      repeat (40) begin
        int litlen = stim.draw.range(0, 8);
        int source = LINE_BYTES * (8 * stim.draw.range(0, 30) + bank) + stim.draw.range(1, 15);
        records.push_back(stim.plan(stream, litlen, LINE_BYTES - litlen,
                                    DICT_BYTES + stim.position(stream) + litlen - source));
      end
      records.push_back(stim.plan(stream, 0, 40 * LINE_BYTES, 40 * LINE_BYTES));
      stim.packet(stream, records, 4);
      records.delete();
      send();
      wait_idle();
    end
  endtask

  // Literal-heavy packets on eight streams, and the literal faults
  task automatic test_literals();
    profile_t profile;
    dcmp_record records[$];

    profile.lit_min = 16;
    profile.lit_max = 120;
    profile.mat_min = 4;
    profile.mat_max = 40;
    profile.zero_match_percent = 30;
    profile.short_percent = 10;
    profile.window_percent = 50;

    setup(4, 8);
    stim.scattered_keep_percent = 20;
    for (int packet = 0; packet < 40; packet++) begin
      data_packet(packet % 8, 16, profile, 4, packet % 5 == 4);
      send();
      wait_room(64);
    end

    // Short in mid-beat, with a further SEQ beat that is discarded
    records.push_back(stim.plan(3, 30, 20, 64));
    records.push_back(stim.plan_short(3, 50, 20));
    repeat (6) records.push_back(stim.plan_dropped());
    stim.packet(3, records, 4);
    records.delete();

    // Short last record, and a short record with no literal byte at all
    records.push_back(stim.plan(4, 60, 0, 0));
    records.push_back(stim.plan_short(4, 100, 70));
    stim.packet(4, records, 4);
    records.delete();
    records.push_back(stim.align(5, 0, 16));
    records.push_back(stim.plan_short(5, 33, 0));
    stim.packet(5, records, 4, 1);
    records.delete();

    // Excess of one byte, of 31 and of a whole extra beat
    records.push_back(stim.plan(6, 45, 10, 100));
    stim.packet(6, records, 4, 0, 0, 1);
    records.delete();
    records.push_back(stim.plan(7, 1, 10, 100));
    stim.packet(7, records, 4, 0, 0, 31);
    records.delete();
    records.push_back(stim.plan(0, 64, 0, 0));
    stim.packet(0, records, 4, 0, 0, 40);
    records.delete();

    // Refused last record and excess literals in one packet
    records.push_back(stim.plan(6, 9, 30, 200));
    records.push_back(stim.plan_bad(6, 5, 20, 0));
    stim.packet(6, records, 4, 0, 0, 3);
    records.delete();

    // Refused last record on a line boundary, closed by an empty beat
    records.push_back(stim.align(1, 0, 16));
    records.push_back(stim.plan_bad(1, 0, 30, 0));
    stim.packet(1, records, 4, 1);
    records.delete();
    records.push_back(stim.align(2, 0, 16));
    records.push_back(stim.plan_bad(2, 0, 30, stim.position(2) + DICT_BYTES + 7));
    stim.packet(2, records, 2);
    records.delete();

    // Every stream goes on afterwards
    for (int packet = 0; packet < 8; packet++) begin
      data_packet(packet, 16, profile);
    end
    send();
    wait_idle();

    // Literal runs cut into beats of every size, which records take across
    // partial beats and, with ingress gaps, faster than they arrive
    profile.lit_min = 1;
    profile.lit_max = 90;
    for (int mode = 1; mode <= 3; mode++) begin
      stim.cut_mode = mode;
      gap_percent = mode == 2 ? 0 : 25;
      for (int packet = 0; packet < 40; packet++) begin
        data_packet(packet % 8, stim.draw.range(1, 6), profile, 0);
        send();
        wait_room(64);
      end
    end
    stim.cut_mode = 0;
    gap_percent = 0;
    wait_idle();

    // Lines that a match ends and the next record's literals fill must leave
    // one a cycle. The packet stays open until its lines have left, so the
    // literals of the third record are the last ones written.
    for (int round = 0; round < 8; round++) begin
      int stream = round % 2;
      int shim = round / 2 + 1;

      records.push_back(stim.plan_random(stream, shim, 48 - shim - stim.position(stream) % LINE_BYTES,
                                         OFFSET_DICT));
      stim.packet(stream, records, 4);
      records.delete();
      send();
      wait_idle();

      records.push_back(stim.plan_random(stream, 4, 20, OFFSET_DICT));
      records.push_back(stim.plan_random(stream, 8, 24, OFFSET_DICT));
      records.push_back(stim.plan_random(stream, 8, 16, OFFSET_DICT));
      records.push_back(stim.plan_random(stream, 0, 32, OFFSET_DICT));
      stim.packet(stream, records, 4);
      records.delete();
      stim.beats[stim.beats.size() - 1].last = 0;
      watch_stream = stream;
      watch_lines = 0;
      send();
      wait_idle();
      if (watch_lines != 7 || watch_last - watch_first != 6) begin
        fail($sformatf("stream %0d: %0d lines left over %0d cycles where 7 lines in 7 cycles were due", stream,
                       watch_lines, watch_last - watch_first + 1));
      end
      watch_stream = -1;
      stim.add_beat(KIND_LIT, stim.draw.wide(), '0, 1, stream);
      send();
      wait_idle();
    end

    // A record at a line start whose first literal beat brings fewer bytes
    // than a step takes, with its second beat held back while the packet is
    // still open
    for (int round = 0; round < 24; round++) begin
      int stream = round % 4;
      int first = 17 + round % 12;

      records.push_back(stim.plan_random(stream, first, 48 - (stim.position(stream) + first) % LINE_BYTES,
                                         OFFSET_DICT));
      records.push_back(stim.plan_random(stream, stim.draw.range(17, 48 - first), stim.draw.range(16, 40),
                                         OFFSET_DICT));
      stim.packet(stream, records, 4);
      records.delete();
      tx_queue.push_back(stim.take());
      tx_queue.push_back(stim.take());
      repeat (30) @(posedge clk);
      send();
      wait_idle();
    end

    // Literal beats after a short record and excess literal beats, each
    // followed by a packet that must run
    short_then_literals();
    excess_behind_record(5, 4);
    excess_behind_record(9, 32);
    excess_ahead(5, 0);
    excess_ahead(5, 1);
  endtask

  // Packets ending at every alignment, with each way of marking the end
  task automatic test_packet_end();
    profile_t profile = workload_profile();
    dcmp_record records[$];

    setup(2, 4);
    for (int finish = 0; finish < LINE_BYTES; finish++) begin
      for (int style = 0; style < 5; style++) begin
        int stream = (finish + style) % 4;
        int count = stim.draw.range(1, 6);

        for (int index = 0; index < count - 1; index++) begin
          records.push_back(random_record(stream, profile));
        end
        case (style)
          0, 1: begin
            // Known last record, with tlast on its SEQ beat or its literals
            int litlen = stim.draw.range(1, 15);
            int matlen = stim.draw.range(16, 60);
            matlen += (finish - (stim.position(stream) + litlen + matlen) % LINE_BYTES + LINE_BYTES) % LINE_BYTES;
            records.push_back(stim.plan_random(stream, litlen, matlen, OFFSET_DICT));
            stim.packet(stream, records, 0, style == 0, stim.draw.chance(50));
          end
          2: begin
            // Last record without literals behind a literal beat
            int matlen = stim.draw.range(16, 60);
            records.push_back(stim.plan(stream, stim.draw.range(1, 15), 0, 7));
            matlen += (finish - (stim.position(stream) + matlen) % LINE_BYTES + LINE_BYTES) % LINE_BYTES;
            records.push_back(stim.plan_random(stream, 0, matlen, OFFSET_DICT));
            stim.packet(stream, records, 4);
          end
          3: begin
            // A final SEQ beat with no valid record
            dcmp_record none[$];
            records.push_back(stim.align(stream, finish));
            stim.packet(stream, records, 0, 1);
            stim.beats.push_back(stim.seq_beat(none, 0, stream));
            stim.beats[stim.beats.size() - 2].last = 0;
            stim.beats[stim.beats.size() - 1].last = 1;
          end
          default: begin
            // A refused last record
            records.push_back(stim.align(stream, finish, 1));
            records.push_back(stim.plan_bad(stream, 0, 20, 0));
            stim.packet(stream, records, 0, 1);
          end
        endcase
        records.delete();
        send();
        wait_room(64);
      end
    end

    // A SEQ beat with no valid record inside a packet, once closing a
    // complete literal window and once leaving a record short
    for (int stream = 0; stream < 4; stream++) begin
      dcmp_record none[$];
      bit short = stream % 2 == 1;

      records.push_back(short ? stim.plan_short(stream, 20, 10) : stim.plan(stream, 20, 16, 40));
      stim.packet(stream, records, 4);
      records.delete();
      stim.beats[stim.beats.size() - 1].last = 0;
      stim.beats.push_back(stim.seq_beat(none, 0, stream));
      records.push_back(short ? stim.plan_dropped() : stim.plan(stream, 7, 20, 33));
      stim.packet(stream, records, 4);
      records.delete();
      send();
    end

    // Packets with no output, some between partial lines
    for (int stream = 0; stream < 4; stream++) begin
      records.push_back(stim.plan(stream, 0, 0, 5));
      stim.packet(stream, records, 4);
      records.delete();
      records.push_back(stim.plan(stream, 0, 0, 0));
      records.push_back(stim.plan_bad(stream, 0, 10, 0));
      stim.packet(stream, records, 4, 0, 1);
      records.delete();
      stim.packet(stream, records, 4);
      records.push_back(stim.plan(stream, 3, 0, 0));
      stim.packet(stream, records, 4);
      records.delete();
      stim.packet(stream, records, 4);
    end
    for (int stream = 0; stream < 4; stream++) begin
      data_packet(stream, 4, profile);
    end
    send();
    wait_idle();
  endtask

  // Offsets at the window edge at aligned and unaligned positions
  task automatic test_window_edge();
    int offsets[4] = '{2032, 2033, 2048, 2049};
    int lanes[5] = '{0, 1, 7, 8, 15};
    int lengths[3] = '{16, 37, 100};
    dcmp_record records[$];

    void'(stim.load(0, DICT_BYTES, 0));
    void'(stim.load(1, 1000, 0));
    void'(stim.open(0, 0));
    void'(stim.open(1, 1));
    void'(stim.open(2, 0));
    send();
    warm(0, 2300);

    foreach (offsets[offset_index]) begin
      foreach (lanes[lane_index]) begin
        foreach (lengths[length_index]) begin
          int offset = offsets[offset_index];
          int litlen = stim.draw.range(0, 6);
          records.push_back(stim.align(0, (lanes[lane_index] - litlen + LINE_BYTES) % LINE_BYTES));
          if (offset <= WINDOW_BYTES) begin
            records.push_back(stim.plan(0, litlen, lengths[length_index], offset));
          end else begin
            records.push_back(stim.plan_bad(0, litlen, lengths[length_index], offset));
          end
        end
      end
      stim.packet(0, records, 0);
      records.delete();
      send();
    end

    // Offset 2,049 near the start, valid while the match stays in the dictionary
    for (int step = 0; step < 3; step++) begin
      int q = stim.position(2) + 5;
      records.push_back(stim.plan_bad(2, 5, 2049 - q + 1, 2049));
      q = stim.position(2) + 5;
      records.push_back(stim.plan(2, 5, 2049 - q, 2049));
      stim.packet(2, records, 2);
      records.delete();
      void'(stim.close(2));
      void'(stim.open(2, 0));
      records.push_back(stim.plan(2, 16 * step + 3, 10, 20));
      stim.packet(2, records, 2);
      records.delete();
    end

    // First byte of a 1,000-byte dictionary and the byte before it
    foreach (lanes[lane_index]) begin
      int q;
      records.push_back(stim.align(1, lanes[lane_index], 1));
      q = stim.position(1);
      records.push_back(stim.plan(1, 0, 40, q + 1000));
      q = stim.position(1);
      records.push_back(stim.plan_bad(1, 0, 40, q + 1001));
      if (q < 2000) begin
        records.push_back(stim.plan(1, 0, 40, q + 990));
      end
      stim.packet(1, records, 0);
      records.delete();
    end
    send();

    // A stream past 65,536 and 131,072 bytes, where offsets never reach the
    // dictionary again
    void'(stim.open(3, 0));
    records.push_back(stim.plan(3, 0, 2000, 2100));
    stim.packet(3, records, 4);
    records.delete();
    for (int wrap = 1; wrap <= 2; wrap++) begin
      while (stim.position(3) < 65536 * wrap - 20000) begin
        records.push_back(stim.plan(3, stim.draw.range(0, 15), 16000, stim.draw.range(1, 2048)));
        stim.packet(3, records, 4);
        records.delete();
        send();
        wait_room(16);
      end
      if (wrap == 1) begin
        int q = stim.position(3) + 3;
        records.push_back(stim.plan(3, 3, 200, q + 4000));
      end
      records.push_back(stim.plan(3, 0, 65536 * wrap + 40 - stim.position(3), 1000));
      records.push_back(stim.plan(3, 0, 50, 2000));
      records.push_back(stim.plan_bad(3, 0, 50, 2100));
      records.push_back(stim.plan_bad(3, 1, 50, 60000));
      foreach (lanes[lane_index]) begin
        records.push_back(stim.align(3, lanes[lane_index]));
        records.push_back(stim.plan(3, 0, 40, 2048));
        records.push_back(stim.plan_bad(3, 0, 40, 2049));
      end
      stim.packet(3, records, 0);
      records.delete();
      send();
    end
    wait_idle();
  endtask

  // Long stretches of egress back-pressure with copies in flight
  task automatic test_backpressure();
    profile_t profile = workload_profile();
    dcmp_record records[$];

    setup(2, 4);
    warm(0, 400);
    warm(1, 400);
    ready_mode = 2;
    ready_percent = 80;
    gap_percent = 10;
    profile.window_percent = 70;
    for (int packet = 0; packet < 48; packet++) begin
      int stream = packet % 4;
      if (packet % 4 < 2) begin
        repeat (16) begin
          int offset = stim.draw.range(16, 256);
          if (offset > stim.position(stream)) begin
            offset = stim.position(stream);
          end
          records.push_back(stim.plan(stream, stim.draw.range(0, 15), stim.draw.range(16, 96), offset));
        end
        stim.packet(stream, records, 0);
        records.delete();
      end else begin
        data_packet(stream, 16, profile, 0);
      end
      send();
      wait_room(64);
    end
    ready_mode = 1;
    ready_percent = 50;
    for (int packet = 0; packet < 16; packet++) begin
      data_packet(packet % 4, 16, profile, 0);
    end
    send();
    wait_idle();
  endtask

  // Mixed random traffic and commands
  task automatic test_random();
    profile_t profile;
    int free_slot = 3;

    setup(3, 8);
    for (int packet = 0; packet < 260; packet++) begin
      int roll = stim.draw.range(0, 99);
      int stream = stim.draw.range(0, 7);
      dcmp_record records[$];

      if (packet % 40 == 0) begin
        ready_mode = stim.draw.range(0, 2);
        ready_percent = stim.draw.range(30, 100);
        gap_percent = stim.draw.range(0, 30);
      end
      profile.lit_min = 0;
      profile.lit_max = stim.draw.chance(20) ? 80 : 15;
      profile.mat_min = 1;
      profile.mat_max = stim.draw.chance(20) ? 600 : 160;
      profile.zero_match_percent = 10;
      profile.short_percent = 20;
      profile.window_percent = 50;

      if (roll < 80) begin
        if (stim.stream_open[stream]) begin
          data_packet(stream, stim.draw.range(1, 16), profile, 0, stim.draw.chance(30), stim.draw.chance(30));
        end else begin
          stim.add_beat(KIND_SEQ, stim.draw.wide(), '1, 1, stream);
        end
      end else if (roll < 86) begin
        // Rebind a stream to another loaded slot
        if (stim.stream_open[stream]) begin
          void'(stim.close(stream));
        end else begin
          void'(stim.open(stream, stim.draw.range(0, 3)));
        end
      end else if (roll < 90) begin
        // Reload the slot that no stream uses, or try one in use
        int slot = stim.draw.chance(70) ? free_slot : stim.draw.range(0, 3);
        if (stim.dict_users[slot] == 0) begin
          free_slot = slot;
        end
        void'(stim.load(slot, stim.draw.range(0, DICT_BYTES), stim.draw.range(0, 7)));
      end else if (roll < 94 && stim.stream_open[stream]) begin
        // Refused match, short record or excess literals
        records.push_back(random_record(stream, profile));
        case (stim.draw.range(0, 2))
          0: begin
            records.push_back(stim.plan_bad(stream, stim.draw.range(0, 15), stim.draw.range(1, 50), 0));
            stim.packet(stream, records, 0);
          end
          1: begin
            records.push_back(stim.plan_short(stream, stim.draw.range(10, 70), stim.draw.range(0, 9)));
            records.push_back(stim.plan_dropped());
            stim.packet(stream, records, 0);
          end
          default: stim.packet(stream, records, 0, 0, 0, stim.draw.range(1, 40));
        endcase
      end else if (stim.stream_open[stream]) begin
        data_packet(stream, 16, workload_profile(), 4);
      end
      send();
      wait_room(64);
    end
    ready_mode = 0;
    wait_idle();
  endtask

  // ==========================================================================
  // Ingress faults in a packet
  // ==========================================================================

  // Literal beats behind a short record, discarded with the rest of the packet
  task automatic short_then_literals();
    bit [3:0] codes[$] = '{EVT_LIT_SHORT};
    dcmp_record fault;
    dcmp_record dropped = new();

    restart_stream();
    fault = stim.plan_short(0, 40, 30);
    fault.matlen = 20;
    fault.offset = 3000;
    dropped.litlen = 224;
    dropped.matlen = 20;
    dropped.offset = 5;
    stim.record_beat(fault, 0);
    stim.literal_beat(fault.literals, 0);
    stim.record_beat(dropped, 0);
    for (int beat = 0; beat < 7; beat++) begin
      stim.spare_literals(32, 0, beat == 6);
    end
    follow_up();
    send();
    wait_idle();
    check_outcome("literal beats behind a short record", 5, codes);
  endtask

  // Literal beats that no record takes, behind the packet's only record
  task automatic excess_behind_record(int count, int size);
    bit [3:0] codes[$] = '{EVT_LIT_EXCESS};
    dcmp_record item;

    restart_stream();
    item = stim.plan(0, 10, 20, 3000);
    stim.record_beat(item, 0);
    stim.literal_beat(item.literals, 0);
    for (int beat = 0; beat < count; beat++) begin
      stim.spare_literals(size, 0, beat == count - 1);
    end
    follow_up();
    send();
    wait_idle();
    check_outcome($sformatf("%0d excess literal beats behind a record", count), 5, codes);
  endtask

  // Full literal beats in a packet with no SEQ beat, or ahead of a last SEQ
  // beat whose record takes no literal byte
  task automatic excess_ahead(int count, bit record);
    bit [3:0] codes[$] = '{EVT_LIT_EXCESS};

    restart_stream();
    for (int beat = 0; beat < count; beat++) begin
      stim.spare_literals(32, 0, !record && beat == count - 1);
    end
    if (record) begin
      stim.record_beat(stim.plan(0, 0, 16, 4096), 0, 1);
    end
    follow_up();
    send();
    wait_idle();
    check_outcome($sformatf("%0d excess literal beats %s", count, record ? "ahead of a record" : "alone"),
                  record ? 3 : 2, codes);
  endtask

  // CFG or DICT beats between two SEQ beats
  task automatic stray_between_records(bit [1:0] kind, int count);
    bit [3:0] codes[$];

    restart_stream();
    repeat (count) codes.push_back(EVT_BAD_BEAT);
    stim.record_beat(stim.plan(0, 0, 16, 4096), 0);
    stray_beats(kind, count);
    stim.record_beat(stim.plan(0, 0, 16, 4112), 0, 1);
    follow_up();
    send();
    wait_idle();
    check_outcome($sformatf("%0d stray beats of kind %0d between records", count, kind), 4, codes);
  endtask

  // Four stray beats behind the last SEQ beat, the fourth ending the packet,
  // which then closes with an empty beat
  task automatic stray_at_end(bit [1:0] kind);
    bit [3:0] codes[$] = '{EVT_BAD_BEAT, EVT_BAD_BEAT, EVT_BAD_BEAT, EVT_BAD_BEAT};

    restart_stream();
    stim.record_beat(stim.plan(0, 0, 16, 4096), 0);
    stray_beats(kind, 4, 1);
    follow_up();
    send();
    wait_idle();
    check_outcome("stray beats ending a packet", 4, codes);
  endtask

  // Three stray beats between a SEQ beat and the literal beat that carries
  // its record's literals and ends the packet
  task automatic stray_before_literals(bit [1:0] kind);
    bit [3:0] codes[$] = '{EVT_BAD_BEAT, EVT_BAD_BEAT, EVT_BAD_BEAT};
    dcmp_record item;

    restart_stream();
    item = stim.plan(0, 16, 16, 16);
    stim.record_beat(item, 0);
    stray_beats(kind, 3);
    stim.literal_beat(item.literals, 0, 1);
    follow_up();
    send();
    wait_idle();
    check_outcome("stray beats ahead of the last literal beat", 4, codes);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stim = new(seed);
    pattern = new(64'(seed + 1000));
    model = new(NUM_STREAMS);
    text_check = new(stim);

    // The first beat waits in the queue through the power-up reset
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "reset":        test_reset();
      "config":       test_config();
      "close_load":   test_close_load();
      "short_offset": test_short_offset();
      "bypass":       test_bypass();
      "literals":     test_literals();
      "packet_end":   test_packet_end();
      "window_edge":  test_window_edge();
      "backpressure": test_backpressure();
      "random":       test_random();
      default:        fail({"unknown test ", test_name});
    endcase

    // Nothing pending, and nothing more leaves
    wait_idle(200);
    for (int stream = 0; stream < MAX_STREAMS; stream++) begin
      if (stim.stream_open[stream]) begin
        text_check.complete(stream);
      end
    end
    drain_model();
    if (m_axis_tvalid !== 1'b0) begin
      fail("m_axis_tvalid still high at the end of the run");
    end
    if (text_check.checked_bytes == 0) begin
      fail("no model byte was checked against the plaintext");
    end
    $display("plaintext: %0d model bytes checked, %0d ingress beats, %0d records", text_check.checked_bytes,
             model.beat_count, model.record_count);
    stop_run();
  end

  // ==========================================================================
  // Watchdog on the whole run
  // ==========================================================================

  initial begin : time_limit
    static longint limit = 100000;
    void'($value$plusargs("max_cycles=%d", limit));
    while (cycle < limit) begin
      @(posedge clk);
    end
    fail($sformatf("run exceeded %0d cycles", limit));
    stop_run();
  end

endmodule
