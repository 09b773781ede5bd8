// ============================================================================
// dcmp_sched.sv : step generation, bank grant loop and credits
// ============================================================================

module dcmp_sched
  import dcmp_pkg::*;
#(
  parameter int NUM_STREAMS = 8
) (
  input  logic                clk,
  input  logic                reset_n,

  // Sequence queue
  input  queue_entry_t [3:0]  queue_entries,
  input  logic [3:0]          queue_closed,
  input  logic [3:0][7:0]     queue_limit,
  input  logic [3:0][2:0]     queue_limit_ptr,
  input  logic [3:0]          queue_lit_end,
  input  logic [3:0]          queue_end,
  input  logic [3:0]          queue_excess,
  input  logic [2:0]          queue_write_ptr,
  output logic [2:0]          queue_release_ptr,

  // Stray beats of the open packet
  input  logic                stray_pending,
  input  logic [1:0]          stray_entry,
  input  logic [2:0]          stray_tid,
  output logic                stray_taken,

  // Literal buffer
  input  logic [3:0][5:0]     lit_count,
  input  logic [2:0]          lit_write_ptr,
  input  logic [7:0]          lit_write_pos,
  input  logic                lit_full,
  output logic                sched_idle,
  output logic [2:0]          sched_read_entry,

  // Dictionary tables
  input  logic [7:0][1:0]     stream_slot,
  input  logic [3:0][12:0]    slot_length,

  // Write buffers
  input  logic [7:0]          wb_full,
  input  logic [7:0]          wb_nonempty,
  input  logic [7:0][7:0]     wb_head_word,
  input  logic [7:0]          dict_take,
  output logic [7:0]          dict_room,
  output logic [7:0]          wb_pop,

  // Bank input registers
  output logic [7:0]          bank_enable,
  output logic [7:0]          bank_write,
  output logic [7:0][7:0]     bank_address,

  // Egress credits
  input  logic                credit_return_beat,
  input  logic                credit_return_step,

  // Events
  output logic                event_valid,
  output logic [3:0]          event_code,
  output logic [2:0]          event_tid,
  output logic [1:0]          event_slot,

  // Step after the grant, stage 5
  output step_t               granted
);

  localparam logic [2:0] ITEM_REC   = ENTRY_SEQ;
  localparam logic [2:0] ITEM_OPEN  = ENTRY_OPEN;
  localparam logic [2:0] ITEM_CLOSE = ENTRY_CLOSE;
  localparam logic [2:0] ITEM_EVENT = ENTRY_EVENT;
  localparam logic [2:0] ITEM_END   = ENTRY_END;

  // Egress FIFO entries plus the output register
  localparam logic [3:0] EGRESS_CREDITS = 4'd9;

  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [2:0]  entry;
    logic [2:0]  tid;
    logic [1:0]  slot;
    logic [3:0]  code;
    logic        event_pending;
    logic [15:0] lit_rem;
    logic [15:0] mat_rem;
    logic [4:0]  lit16;
    logic [4:0]  mat16;
    logic        lit_small;
    logic        mat_small;
    logic        match_ok;
    logic        bad_offset;
    logic        offset_short;
    logic        offset_mid;
    logic [3:0]  offset_low;
    logic [12:0] source;
    logic [16:0] position;
    logic        last_in_entry;
    logic        entry_last;
    logic        lit_nonzero;
    logic        end_after;
  } item_t;

  // ==========================================================================
  // State
  // ==========================================================================

  item_t                         item_q;
  step_t                         step_q;
  step_t                         granted_q;
  logic [2:0]                    prep_entry_q;
  logic [1:0]                    prep_record_q;
  logic                          prep_done_q;
  logic [NUM_STREAMS-1:0][16:0]  position_q;
  logic [7:0]                    rd_pos_q;
  logic [2:0]                    rd_entry_q;
  logic [4:0]                    rd_byte_q;
  logic                          produced_q;
  logic                          tlast_sent_q;
  logic                          dropping_q;
  logic [3:0]                    egress_credit_q;
  logic [7:0][1:0]               wb_credit_q;
  logic                          next_valid_q;
  logic [4:0]                    next_want_q;
  logic [1:0]                    next_entry_q;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [4:0] min5(input logic [4:0] x, input logic [4:0] y);
    return (x < y) ? x : y;
  endfunction

  function automatic logic [4:0] sat16(input logic [15:0] x);
    return (x > 16'd16) ? 5'd16 : x[4:0];
  endfunction

  function automatic logic [4:0] sat16_byte(input logic [7:0] x);
    return (x > 8'd16) ? 5'd16 : x[4:0];
  endfunction

  // History line to bank word: dictionary slots below word 128, windows above
  function automatic logic [7:0] line_word(input logic [5:0] line_group, input logic [1:0] slot,
                                           input logic [2:0] tid);
    if (line_group[5]) begin
      return {1'b1, tid, line_group[3:0]};
    end
    return {1'b0, slot, line_group[4:0]};
  endfunction

  function automatic logic [12:0] source_add(input logic [12:0] source, input logic [4:0] count);
    if (source[12]) begin
      return {1'b1, source[11:0] + 12'(count)};
    end
    return source + 13'(count);
  endfunction

  // ==========================================================================
  // Grant
  // ==========================================================================

  logic        grant;
  logic        step_free;
  logic [7:0]  read_mask;
  logic [7:0]  credit_mask;
  logic [7:0]  has_credit;
  logic [7:0]  bank_read;
  logic [7:0]  bank_drain;

  // A dictionary line takes its credit first
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      has_credit[b] = wb_credit_q[b] > {1'b0, dict_take[b]};
    end
  end

  assign read_mask   = step_q.read_low | step_q.read_high;
  assign credit_mask = (step_q.complete & (step_q.kind == STEP_DATA)) ? (8'd1 << step_q.write_bank) : 8'd0;
  assign grant       = step_q.valid & ~|(read_mask & wb_full) & ~|(credit_mask & ~has_credit);
  assign step_free   = !step_q.valid | grant;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read[b]    = grant & read_mask[b];
      bank_drain[b]   = !bank_read[b] & wb_nonempty[b];
      bank_enable[b]  = bank_read[b] | bank_drain[b];
      bank_write[b]   = bank_drain[b];
      bank_address[b] = wb_head_word[b];
      if (bank_read[b]) begin
        bank_address[b] = step_q.read_low[b] ? step_q.word_low : step_q.word_high;
      end
    end
  end

  assign wb_pop = bank_drain;

  // Write buffer credits, reserved at grant or by a dictionary line, and
  // returned by the drain
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int b = 0; b < 8; b++) begin
        wb_credit_q[b] <= 2'd2;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        wb_credit_q[b] <= wb_credit_q[b]
                        - {1'b0, grant & credit_mask[b]}
                        - {1'b0, dict_take[b]}
                        + {1'b0, bank_drain[b]};
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      dict_room[b] = wb_credit_q[b] != 2'd0;
    end
  end

  // ==========================================================================
  // Next item from the queue
  // ==========================================================================

  queue_entry_t head;
  logic         head_present;
  logic         head_is_seq;
  logic [1:0]   record_index;
  logic         record_found;
  logic         record_later;
  logic         prep_record;
  logic         head_closed;
  logic         head_end;
  logic         prep_end;
  logic         prep_skip;
  logic         prep_other;
  logic         prep_valid;

  assign head         = queue_entries[prep_entry_q[1:0]];
  assign head_present = prep_entry_q != queue_write_ptr;
  assign head_is_seq  = head.kind == ENTRY_SEQ;
  assign record_index = prep_record_q;
  assign record_found = head.present[prep_record_q];
  assign record_later = (prep_record_q != 2'd3) & head.present[prep_record_q + 2'd1];

  // A SEQ entry is left once its literal limit is closed, with an END item
  // when the packet ends there and its last record did not take the end along
  assign head_closed = queue_closed[prep_entry_q[1:0]];
  assign head_end    = queue_end[prep_entry_q[1:0]];
  assign prep_record = head_present & head_is_seq & !prep_done_q & record_found;
  assign prep_end    = head_present & head_is_seq & (prep_done_q | !record_found) & head_closed & head_end;
  assign prep_skip   = head_present & head_is_seq & (prep_done_q | !record_found) & head_closed & !head_end;
  assign prep_other  = head_present & !head_is_seq;
  assign prep_valid  = prep_record | prep_end | prep_other;

  // Record preparation: position, offset check and source
  record_t      record;
  logic [2:0]   record_tid;
  logic [1:0]   record_slot;
  logic [12:0]  record_dict;
  logic [16:0]  record_start;
  logic [19:0]  start_wide;
  logic [19:0]  reach_wide;
  logic         from_window;
  logic         dict_ok;
  logic         near_ok;
  logic         match_ok;
  logic [17:0]  end_lits;
  logic [17:0]  end_match;
  logic         end_write_q;
  logic [2:0]   end_tid_q;
  logic         end_match_ok_q;
  logic [16:0]  end_lits_q;
  logic [16:0]  end_match_q;
  logic [16:0]  end_pending;
  logic [4:0]   trail_now;
  item_t        take_item;

  assign record       = head.records[record_index];
  assign record_tid   = head.tid;
  assign record_slot  = stream_slot[record_tid];
  assign record_dict  = slot_length[record_slot];
  // A record's end position is written to the table a cycle after its take,
  // and passed straight on to a record of the same stream taken in that cycle
  assign end_pending  = end_match_ok_q ? end_match_q : end_lits_q;
  assign record_start = (end_write_q & (end_tid_q == record_tid)) ? end_pending : position_q[record_tid];
  assign start_wide   = 20'(record_start);
  assign reach_wide   = {{3{record.reach[16]}}, record.reach};

  // A set position bit 16 stands for any position past 65,535, which every
  // comparison below treats as out of reach of a 16-bit offset
  assign from_window = $signed(start_wide - reach_wide) >= 0;
  assign dict_ok     = from_window | ($signed(start_wide + 20'(record_dict) - reach_wide) >= 0);
  assign near_ok     = record.offset_near | ($signed(reach_wide - start_wide - 20'(record.matlen)) >= 0);
  assign match_ok    = (record.matlen != 16'd0) & !record.offset_zero & dict_ok & near_ok;
  assign end_lits    = 18'(record_start) + 18'(record.litlen);
  assign end_match   = 18'(record_start) + 18'(record.total);

  always_comb begin
    take_item               = '0;
    take_item.valid         = prep_valid;
    take_item.kind          = prep_end ? ITEM_END : head.kind;
    take_item.entry         = prep_entry_q;
    take_item.tid           = head.tid;
    take_item.slot          = head_is_seq ? record_slot : head.slot;
    take_item.code          = head.code;
    take_item.event_pending = (head.kind == ENTRY_END) & head.has_event;
    take_item.lit_rem       = record.litlen - 16'(trail_now);
    take_item.mat_rem       = record.matlen;
    take_item.lit16         = (trail_now != 5'd0) ? (record.litlen[4:0] - trail_now) : sat16(record.litlen);
    take_item.lit_small     = (trail_now != 5'd0) | (record.litlen <= 16'd16);
    take_item.mat16         = sat16(record.matlen);
    take_item.mat_small     = record.matlen <= 16'd16;
    take_item.match_ok      = match_ok;
    take_item.bad_offset    = (record.matlen != 16'd0) & !match_ok;
    take_item.offset_short  = record.offset_small & !record.offset_low[4];
    take_item.offset_mid    = record.offset_small & record.offset_low[4];
    take_item.offset_low    = record.offset_low[3:0];
    take_item.source        = {from_window, record_start[11:0] - record.reach[11:0]};
    take_item.position      = record_start + 17'(trail_now);
    take_item.position[16]  = take_item.position[16] | record_start[16];
    take_item.last_in_entry = !record_later;
    take_item.entry_last    = head.last;
    take_item.lit_nonzero   = record.litlen != 16'd0;
    take_item.end_after     = !record_later & head_closed & head_end;
  end

  // ==========================================================================
  // Literal availability
  // ==========================================================================

  logic [1:0]  lit_index0;
  logic [1:0]  lit_index1;
  logic        lit_present0;
  logic        lit_present1;
  logic [6:0]  window_bytes;
  logic [7:0]  item_bound;
  logic [7:0]  next_bound;
  logic        item_closed;
  logic        partial_ok;

  assign lit_index0   = rd_entry_q[1:0];
  assign lit_index1   = rd_entry_q[1:0] + 2'd1;
  assign lit_present0 = rd_entry_q != lit_write_ptr;
  // A pick runs into the next entry only from a full beat, so the literal
  // read can join the two entries without a second shifter
  assign lit_present1 = lit_present0 & ((rd_entry_q + 3'd1) != lit_write_ptr)
                      & (lit_count[lit_index0] == 6'd32);

  always_comb begin
    window_bytes = 7'd0;
    if (lit_present0) begin
      window_bytes = 7'(lit_count[lit_index0]) - 7'(rd_byte_q);
      if (lit_present1) begin
        window_bytes = window_bytes + 7'(lit_count[lit_index1]);
      end
    end
  end

  assign item_closed = queue_closed[item_q.entry[1:0]];
  assign item_bound  = (item_closed ? queue_limit[item_q.entry[1:0]] : lit_write_pos) - rd_pos_q;
  assign next_bound  = (queue_closed[next_entry_q] ? queue_limit[next_entry_q] : lit_write_pos) - rd_pos_q;

  // Take fewer bytes than wanted only when waiting cannot bring more
  assign partial_ok = item_closed | (8'(window_bytes) < item_bound) | lit_full;

  // ==========================================================================
  // Issue
  // ==========================================================================

  step_t        issue;
  logic         fire;
  item_t        item_next;
  logic         item_done;
  logic         short_fire;
  logic         end_fire;
  logic [4:0]   lit_used;
  logic         lit_skip;
  logic         partial_q;
  logic [4:0]   partial_count_q;
  logic         partial_set;
  logic [4:0]   partial_count;

  logic [3:0]   lane;
  logic [4:0]   lanes;
  logic [4:0]   want;
  logic         lits_fit;
  logic         lits_ready;
  logic [4:0]   lit_space;
  logic [4:0]   lit_match;
  logic         lit_match_done;
  logic [4:0]   match_all;
  logic         match_fits;
  logic [4:0]   match_space;
  logic         trail_ready;
  logic [4:0]   trail_all;
  logic [4:0]   lead;
  logic [4:0]   mlen;
  logic [4:0]   trail;
  logic [4:0]   count;
  logic         data_step;
  logic         end_absorb;
  logic [3:0]   match_lane;
  logic         record_done;
  logic         known_final;
  logic         need_low;
  logic         need_high;
  logic [8:0]   source_next_line;
  logic [15:0]  lit_rest;
  logic [15:0]  mat_rest_lits;
  logic [15:0]  mat_rest;

  assign lane        = item_q.position[3:0];
  assign lanes       = 5'd16 - 5'(lane);
  assign source_next_line = item_q.source[12] ? {1'b1, item_q.source[11:4] + 8'd1}
                                             : item_q.source[12:4] + 9'd1;

  // Literal phase: take min(litlen, lanes) once that many bytes are here
  assign want           = min5(item_q.lit16, lanes);
  assign lits_fit       = item_q.lit_small & (item_q.lit16 <= lanes);
  assign lits_ready     = (8'(window_bytes) >= 8'(want)) & (item_bound >= 8'(want));
  assign lit_space      = lanes - item_q.lit16;
  assign lit_match      = (item_q.match_ok & lits_fit) ? min5(item_q.mat16, lit_space) : 5'd0;
  assign lit_match_done = item_q.mat_small & (item_q.mat16 <= lit_space);

  // Match phase, with the next record's literals behind a match that ends
  assign match_all   = min5(item_q.mat16, lanes);
  assign match_fits  = item_q.mat_small & (item_q.mat16 <= lanes);
  assign match_space = lanes - item_q.mat16;
  assign trail_ready = next_valid_q & !item_q.end_after
                     & (8'(window_bytes) >= 8'(next_want_q)) & (next_bound >= 8'(next_want_q));
  assign trail_all   = (match_fits & trail_ready) ? min5(next_want_q, match_space) : 5'd0;

  // Remainders, precomputed beside the step
  assign lit_rest      = item_q.lit_rem - 16'(lanes);
  assign mat_rest_lits = item_q.mat_rem - 16'(lit_space);
  assign mat_rest      = item_q.mat_rem - 16'(lanes);

  always_comb begin
    issue         = '0;
    issue.tid     = item_q.tid;
    issue.start   = lane;
    item_next     = item_q;
    item_done     = 1'b0;
    short_fire    = 1'b0;
    end_fire      = 1'b0;
    lit_skip      = 1'b0;
    partial_set   = 1'b0;
    partial_count = min5(sat16_byte(item_bound), sat16_byte(8'(window_bytes)));
    lead          = 5'd0;
    mlen          = 5'd0;
    trail         = 5'd0;
    record_done   = 1'b0;

    if (item_q.valid) begin
      case (item_q.kind)
        ITEM_EVENT: begin
          issue.valid       = 1'b1;
          issue.event_valid = 1'b1;
          issue.event_code  = item_q.code;
          issue.event_slot  = item_q.slot;
          item_done         = 1'b1;
        end
        ITEM_CLOSE: begin
          issue.valid       = 1'b1;
          issue.event_valid = 1'b1;
          issue.event_code  = item_q.code;
          issue.close_done  = 1'b1;
          item_done         = 1'b1;
        end
        ITEM_OPEN: begin
          issue.valid       = 1'b1;
          issue.kind        = STEP_PRELOAD;
          issue.read_low    = 8'h80;
          issue.word_low    = {1'b0, item_q.slot, 5'h1f};
          issue.event_valid = 1'b1;
          issue.event_code  = item_q.code;
          issue.event_slot  = item_q.slot;
          item_done         = 1'b1;
        end
        ITEM_END: begin
          issue.valid = 1'b1;
          if (item_q.event_pending) begin
            issue.event_valid       = 1'b1;
            issue.event_code        = item_q.code;
            item_next.event_pending = 1'b0;
          end else begin
            end_fire          = 1'b1;
            lit_skip          = 1'b1;
            issue.lit_release = 1'b1;
            issue.lit_free    = queue_limit_ptr[item_q.entry[1:0]];
            issue.event_valid = ((item_bound != 8'd0) | queue_excess[item_q.entry[1:0]]) & !dropping_q;
            issue.event_code  = EVT_LIT_EXCESS;
            if (produced_q & !tlast_sent_q) begin
              issue.kind   = STEP_DATA;
              issue.last   = 1'b1;
              issue.credit = 1'b1;
            end
            item_done = 1'b1;
          end
        end
        default: begin
          if (dropping_q) begin
            item_done = 1'b1;
          end else if (item_q.lit_rem != 16'd0) begin
            if (item_closed & (item_bound == 8'd0)) begin
              // Short record: close the packet output now and drop the rest
              issue.valid       = 1'b1;
              issue.event_valid = 1'b1;
              issue.event_code  = EVT_LIT_SHORT;
              if (produced_q) begin
                issue.kind   = STEP_DATA;
                issue.last   = 1'b1;
                issue.credit = 1'b1;
              end
              short_fire = 1'b1;
              item_done  = 1'b1;
            end else if (lits_ready) begin
              lead        = want;
              mlen        = lit_match;
              record_done = lits_fit & (!item_q.match_ok | lit_match_done);
              item_done   = record_done;
              issue.valid = 1'b1;
              issue.kind  = STEP_DATA;
              if (lits_fit & item_q.bad_offset) begin
                issue.event_valid = 1'b1;
                issue.event_code  = EVT_BAD_OFFSET;
              end
              item_next.lit_rem   = lits_fit ? 16'd0 : lit_rest;
              item_next.lit16     = lits_fit ? 5'd0 : sat16(lit_rest);
              item_next.lit_small = lits_fit | (lit_rest <= 16'd16);
              if (lit_match != 5'd0) begin
                item_next.mat_rem   = lit_match_done ? 16'd0 : mat_rest_lits;
                item_next.mat16     = lit_match_done ? 5'd0 : sat16(mat_rest_lits);
                item_next.mat_small = lit_match_done | (mat_rest_lits <= 16'd16);
                item_next.source    = source_add(item_q.source, lit_space);
              end
            end else if (partial_q) begin
              // Fewer bytes than wanted, decided a cycle earlier
              lead                = partial_count_q;
              issue.valid         = 1'b1;
              issue.kind          = STEP_DATA;
              item_next.lit_rem   = item_q.lit_rem - 16'(partial_count_q);
              item_next.lit16     = sat16(item_q.lit_rem - 16'(partial_count_q));
              item_next.lit_small = (item_q.lit_rem - 16'(partial_count_q)) <= 16'd16;
            end else begin
              partial_set = partial_ok & (partial_count != 5'd0);
            end
          end else if (item_q.match_ok & (item_q.mat_rem != 16'd0)) begin
            mlen                = match_all;
            trail               = trail_all;
            record_done         = match_fits;
            item_done           = match_fits;
            issue.valid         = 1'b1;
            issue.kind          = STEP_DATA;
            item_next.mat_rem   = match_fits ? 16'd0 : mat_rest;
            item_next.mat16     = match_fits ? 5'd0 : sat16(mat_rest);
            item_next.mat_small = match_fits | (mat_rest <= 16'd16);
            item_next.source    = source_add(item_q.source, lanes);
          end else begin
            issue.valid       = item_q.bad_offset;
            issue.event_valid = item_q.bad_offset;
            issue.event_code  = EVT_BAD_OFFSET;
            item_done         = 1'b1;
          end
        end
      endcase
    end

    // Data step fields, every one of which writes at least one byte
    data_step   = (item_q.kind == ITEM_REC) & (issue.kind == STEP_DATA) & !short_fire;
    count       = lead + mlen + trail;
    match_lane  = lane + lead[3:0];
    known_final = item_q.last_in_entry
                & (item_q.entry_last
                   | (item_q.lit_nonzero & queue_lit_end[item_q.entry[1:0]] & item_closed
                      & (item_bound == 8'(lead))));
    need_low    = (mlen != 5'd0) & !item_q.offset_short
                & !(item_q.offset_mid & (item_q.offset_low <= match_lane));
    need_high   = (mlen != 5'd0) & !item_q.offset_short
                & !(item_q.offset_mid & (item_q.offset_low > match_lane))
                & ((5'(item_q.source[3:0]) + mlen) > 5'd16);

    if (data_step) begin
      issue.lead        = lead;
      issue.match       = mlen;
      issue.trail       = trail;
      issue.credit      = 1'b1;
      issue.short_mode  = item_q.offset_short;
      issue.distance    = item_q.offset_low;
      issue.source_lane = item_q.source[3:0];
      issue.low_prev    = item_q.offset_mid & (item_q.offset_low <= match_lane);
      issue.high_prev   = item_q.offset_mid & (item_q.offset_low > match_lane);
      issue.read_low    = need_low ? (8'd1 << item_q.source[6:4]) : 8'd0;
      issue.read_high   = need_high ? (8'd1 << source_next_line[2:0]) : 8'd0;
      issue.word_low    = line_word(item_q.source[12:7], item_q.slot, item_q.tid);
      issue.word_high   = line_word(source_next_line[8:3], item_q.slot, item_q.tid);
      issue.complete    = count == lanes;
      issue.write_bank  = item_q.position[6:4];
      issue.write_word  = {1'b1, item_q.tid, item_q.position[10:7]};
      issue.last        = record_done & known_final;
      issue.lit_entry   = rd_entry_q[1:0];
      issue.lit_byte    = rd_byte_q;

      item_next.position = item_q.position + 17'(count);
      if (item_q.position[16]) begin
        item_next.position[16] = 1'b1;
      end
    end

    lit_used = lead + trail;

    // Packet end carried by the last record: taken in its last step when that
    // step sends tlast and leaves no literal byte, else run as an END item
    end_absorb = item_q.end_after & data_step & record_done & known_final
               & (item_bound == 8'(lead)) & !dropping_q & !queue_excess[item_q.entry[1:0]];
    if ((item_q.kind == ITEM_REC) & item_done & item_q.end_after & !end_absorb) begin
      item_done               = 1'b0;
      item_next.kind          = ITEM_END;
      item_next.event_pending = 1'b0;
    end
    if (end_absorb) begin
      end_fire = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_q       <= 1'b0;
      partial_count_q <= '0;
    end else if (fire) begin
      partial_q       <= partial_set;
      partial_count_q <= partial_count;
    end
  end

  // ==========================================================================
  // Literal read head
  // ==========================================================================

  logic [5:0]  byte_sum;
  logic [5:0]  byte_rest;
  logic [2:0]  rd_entry_next;
  logic [4:0]  rd_byte_next;

  assign byte_sum  = 6'(rd_byte_q) + 6'(lit_used);
  assign byte_rest = byte_sum - lit_count[lit_index0];

  always_comb begin
    rd_entry_next = rd_entry_q;
    rd_byte_next  = byte_sum[4:0];
    if ((lit_used != 5'd0) & (byte_sum >= lit_count[lit_index0])) begin
      if (lit_present1 & (byte_rest >= lit_count[lit_index1])) begin
        rd_entry_next = rd_entry_q + 3'd2;
        rd_byte_next  = 5'd0;
      end else begin
        rd_entry_next = rd_entry_q + 3'd1;
        rd_byte_next  = byte_rest[4:0];
      end
    end
    if (lit_skip) begin
      rd_entry_next = queue_limit_ptr[item_q.entry[1:0]];
      rd_byte_next  = 5'd0;
    end
  end

  // ==========================================================================
  // Commit
  // ==========================================================================

  logic  credit_ok;
  logic  issue_ready;
  logic  take;
  step_t issue_final;

  assign credit_ok   = egress_credit_q != 4'd0;
  assign issue_ready = !issue.credit | credit_ok;
  assign fire        = issue.valid ? (issue_ready & step_free) : 1'b1;
  assign take        = fire & (item_done | !item_q.valid) & prep_valid;
  assign trail_now   = (fire & item_done) ? trail : 5'd0;

  always_comb begin
    issue_final = issue;
    if (!lit_skip & (rd_entry_next != rd_entry_q)) begin
      issue_final.lit_release = 1'b1;
      issue_final.lit_free    = rd_entry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      item_q <= '0;
    end else if (fire) begin
      if (item_done | !item_q.valid) begin
        item_q <= prep_valid ? take_item : '0;
      end else begin
        item_q <= item_next;
      end
    end
  end

  // A stray beat's event takes a free step slot while the scheduler is at the
  // packet's open entry and has nothing else to issue
  step_t stray_step;

  assign stray_taken = step_free & !issue.valid & stray_pending & (queue_release_ptr[1:0] == stray_entry);

  always_comb begin
    stray_step             = '0;
    stray_step.valid       = 1'b1;
    stray_step.tid         = stray_tid;
    stray_step.event_valid = 1'b1;
    stray_step.event_code  = EVT_BAD_BEAT;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_q    <= '0;
      granted_q <= '0;
    end else begin
      if (step_free) begin
        if (fire & issue.valid) begin
          step_q <= issue_final;
        end else if (stray_taken) begin
          step_q <= stray_step;
        end else begin
          step_q <= '0;
        end
      end
      granted_q <= grant ? step_q : '0;
    end
  end

  assign granted = granted_q;

  // Queue position and stream positions
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prep_entry_q  <= '0;
      prep_record_q <= '0;
      prep_done_q   <= 1'b0;
    end else if (prep_skip) begin
      prep_entry_q  <= prep_entry_q + 3'd1;
      prep_record_q <= '0;
      prep_done_q   <= 1'b0;
    end else if (take) begin
      if (prep_record & record_later) begin
        prep_record_q <= record_index + 2'd1;
      end else if (prep_record & !head_closed) begin
        prep_done_q <= 1'b1;
      end else begin
        prep_entry_q  <= prep_entry_q + 3'd1;
        prep_record_q <= '0;
        prep_done_q   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    end_tid_q      <= record_tid;
    end_match_ok_q <= match_ok;
    end_lits_q     <= {|end_lits[17:16], end_lits[15:0]};
    end_match_q    <= {|end_match[17:16], end_match[15:0]};
    // Records of a packet that went short are dropped and keep no position
    if (!reset_n) begin
      end_write_q <= 1'b0;
    end else begin
      end_write_q <= take & prep_record & !(dropping_q & !end_fire) & !short_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position_q <= '0;
    end else begin
      if (end_write_q) begin
        position_q[end_tid_q] <= end_pending;
      end
      if (take & (head.kind == ENTRY_OPEN)) begin
        position_q[record_tid] <= '0;
      end
      if (fire & short_fire) begin
        position_q[item_q.tid] <= item_q.position;
      end
    end
  end

  // The next record may lend all its literals to the step ahead only when it
  // has a match and is not the last of its beat, so that a record that may end
  // the packet always writes its own last literal
  logic next_keep;

  assign next_keep = !record_later | (record.matlen == 16'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid_q  <= 1'b0;
      next_want_q   <= '0;
      next_entry_q  <= '0;
    end else begin
      next_valid_q  <= prep_record & !take & (record.litlen >= 16'(next_keep) + 16'd1) & (record.litlen <= 16'd16);
      next_want_q   <= record.litlen[4:0] - 5'(next_keep);
      next_entry_q  <= prep_entry_q[1:0];
    end
  end

  assign queue_release_ptr = item_q.valid ? item_q.entry : prep_entry_q;

  // Nothing to run until the ingress queues or closes an entry
  logic idle_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= !item_q.valid & !prep_valid & !prep_skip;
    end
  end

  assign sched_idle       = idle_q;
  assign sched_read_entry = rd_entry_q;

  // Literal head and packet state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_pos_q     <= '0;
      rd_entry_q   <= '0;
      rd_byte_q    <= '0;
      produced_q   <= 1'b0;
      tlast_sent_q <= 1'b0;
      dropping_q   <= 1'b0;
    end else if (fire) begin
      rd_entry_q <= rd_entry_next;
      rd_byte_q  <= rd_byte_next;
      if (lit_skip) begin
        rd_pos_q <= queue_limit[item_q.entry[1:0]];
      end else begin
        rd_pos_q <= rd_pos_q + 8'(lit_used);
      end
      if (data_step) begin
        produced_q <= 1'b1;
      end
      if (issue.valid & issue.last) begin
        tlast_sent_q <= 1'b1;
      end
      if (short_fire) begin
        dropping_q <= 1'b1;
      end
      if (end_fire) begin
        produced_q   <= 1'b0;
        tlast_sent_q <= 1'b0;
        dropping_q   <= 1'b0;
      end
    end
  end

  // Egress credits, taken at issue
  logic credit_take;

  assign credit_take = fire & issue.valid & issue.credit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      egress_credit_q <= EGRESS_CREDITS;
    end else begin
      egress_credit_q <= egress_credit_q
                       - {3'd0, credit_take}
                       + {3'd0, credit_return_beat}
                       + {3'd0, credit_return_step};
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  assign event_valid = granted_q.valid & granted_q.event_valid;
  assign event_code  = granted_q.event_code;
  assign event_tid   = granted_q.tid;
  assign event_slot  = granted_q.event_slot;

endmodule
