// ============================================================================
// dcmp_ingress.sv : ingress register, parse, sequence queue, literal buffer
// ============================================================================

module dcmp_ingress
  import dcmp_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                reset_early_n,
  input  logic                scan_en,

  // Ingress stream
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,
  input  logic [255:0]        s_axis_tdata,
  input  logic [31:0]         s_axis_tkeep,
  input  logic                s_axis_tlast,
  input  logic [2:0]          s_axis_tid,
  input  logic [1:0]          s_axis_tuser,

  // Command decisions
  output logic                cfg_commit,
  output logic [3:0]          cfg_opcode,
  output logic [1:0]          cfg_slot,
  output logic [12:0]         cfg_length,
  output logic [2:0]          cfg_tid,
  input  logic [3:0]          cfg_code,
  input  logic                cfg_wait,
  output logic                load_finish,
  output logic                load_good,
  input  logic [7:0]          stream_open,

  // Sequence queue
  output queue_entry_t [3:0]  queue_entries,
  output logic [3:0]          queue_closed,
  output logic [3:0][7:0]     queue_limit,
  output logic [3:0][2:0]     queue_limit_ptr,
  output logic [3:0]          queue_lit_end,
  output logic [3:0]          queue_end,
  output logic [3:0]          queue_excess,
  output logic [2:0]          queue_write_ptr,
  input  logic [2:0]          queue_release_ptr,

  // Stray beats of the open packet
  output logic                stray_pending,
  output logic [1:0]          stray_entry,
  output logic [2:0]          stray_tid,
  input  logic                stray_taken,

  // Literal buffer
  output logic [3:0][5:0]     lit_count,
  output logic [2:0]          lit_write_ptr,
  output logic [7:0]          lit_write_pos,
  output logic                lit_full,
  input  logic [1:0]          lit_read_entry,
  input  logic [4:0]          lit_read_byte,
  input  logic                lit_release,
  input  logic [2:0]          lit_free,
  output logic [127:0]        lit_run,
  input  logic                sched_idle,
  input  logic [2:0]          sched_read_entry,

  // Dictionary lines into the write buffers
  input  logic [7:0]          dict_room,
  output logic [7:0]          dict_take,
  output logic [7:0]          dict_word,
  output logic [127:0]        dict_low,
  output logic [127:0]        dict_high
);

  localparam logic [2:0] MODE_DATA     = 3'd0;
  localparam logic [2:0] MODE_LOAD     = 3'd1;
  localparam logic [2:0] MODE_CFG_DONE = 3'd2;
  localparam logic [2:0] MODE_DROP     = 3'd3;
  localparam logic [2:0] MODE_BAD      = 3'd4;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [2:0]   tid;
    logic [1:0]   user;
  } beat_t;

  // ==========================================================================
  // Ingress register with skid
  // ==========================================================================

  logic   ready_q;
  logic   head_valid_q;
  beat_t  head_q;
  logic   skid_valid_q;
  beat_t  skid_q;
  beat_t  in_beat;
  logic   accept;
  logic   consume;
  logic   skid_valid_next;

  assign in_beat.data = s_axis_tdata;
  assign in_beat.keep = s_axis_tkeep;
  assign in_beat.last = s_axis_tlast;
  assign in_beat.tid  = s_axis_tid;
  assign in_beat.user = s_axis_tuser;

  assign accept        = s_axis_tvalid & ready_q;
  assign s_axis_tready = ready_q;

  always_comb begin
    skid_valid_next = skid_valid_q;
    if (consume) begin
      skid_valid_next = 1'b0;
    end else if (accept & head_valid_q) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_early_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      head_valid_q <= (head_valid_q & !consume) | skid_valid_q | accept;
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid_q | consume) begin
      if (skid_valid_q) begin
        head_q <= skid_q;
      end else begin
        head_q <= in_beat;
      end
    end
    if (accept & head_valid_q & !consume) begin
      skid_q <= in_beat;
    end else if (consume & skid_valid_q) begin
      skid_q <= in_beat;
    end
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  logic        active_q;
  logic [2:0]  mode_q;
  logic [2:0]  packet_tid_q;
  logic        owner_valid_q;
  logic [1:0]  owner_ptr_q;
  logic [7:0]  load_beats_q;
  logic        load_bad_q;
  logic [1:0]  load_slot_q;

  // ==========================================================================
  // Queue and literal buffer state
  // ==========================================================================

  queue_entry_t [3:0] entries_q;
  logic [3:0]         closed_q;
  logic [3:0][7:0]    limit_q;
  logic [3:0][2:0]    limit_ptr_q;
  logic [3:0]         lit_end_q;
  logic [3:0]         end_q;
  logic [3:0]         excess_q;
  logic [2:0]         queue_write_q;
  logic [2:0]         queue_free_q;
  logic               queue_room;

  logic [3:0][255:0]  lit_data;
  logic [3:0][5:0]    lit_count_q;
  logic [2:0]         lit_write_q;
  logic [2:0]         lit_free_q;
  logic [7:0]         lit_pos_q;
  logic               lit_room;
  logic               lit_drop_q;
  logic               queue_touch_q;
  logic [1:0]         stray_count_q;

  logic               stage_valid_q;
  logic [1:0]         stage_pair_q;
  logic [6:0]         stage_word_q;
  logic [255:0]       stage_data_q;
  logic               stage_push;
  logic               stage_free;

  assign queue_room = (queue_write_q[1:0] != queue_free_q[1:0]) | (queue_write_q[2] == queue_free_q[2]);
  assign lit_room   = (lit_write_q[1:0] != lit_free_q[1:0]) | (lit_write_q[2] == lit_free_q[2]);

  // ==========================================================================
  // Parse state
  // ==========================================================================

  logic         start;
  logic [2:0]   beat_tid;
  logic [5:0]   beat_bytes;
  logic [3:0]   opcode;
  logic [1:0]   slot;
  logic [12:0]  length;
  logic         data_beat;
  logic         stall;

  logic         queue_push;
  queue_entry_t push_entry;
  logic         push_closed;
  logic         owner_last;
  logic         owner_end;
  logic         lit_push;
  logic         lit_discard;
  logic         stray_count;
  logic [7:0]   pos_after;
  logic [2:0]   ptr_after;
  logic         close_owner;
  logic         owner_lit_end;
  logic         take_owner;
  logic         dict_push;
  logic         cfg_beat;
  logic         load_end;

  logic         active_next;
  logic [2:0]   mode_next;
  logic         load_bad_next;

  // ==========================================================================
  // Record packing and offset reach
  // ==========================================================================

  logic [3:0]    record_valid;
  record_t [3:0] beat_records;
  logic [3:0]    packed_present;
  record_t [3:0] packed_records;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [15:0] litlen;
      logic [15:0] matlen;
      logic [15:0] offset;
      litlen = head_q.data[64*r +: 16];
      matlen = head_q.data[64*r+16 +: 16];
      offset = head_q.data[64*r+32 +: 16];
      record_valid[r]              = &head_q.keep[8*r +: 8];
      beat_records[r].litlen       = litlen;
      beat_records[r].matlen       = matlen;
      beat_records[r].reach        = 17'(offset) - 17'(litlen);
      beat_records[r].total        = 17'(litlen) + 17'(matlen);
      beat_records[r].offset_zero  = offset == 16'd0;
      beat_records[r].offset_near  = offset <= 16'd2048;
      beat_records[r].offset_small = offset < 16'd32;
      beat_records[r].offset_low   = offset[4:0];
    end
  end

  always_comb begin
    logic [2:0] fill;
    fill           = 3'd0;
    packed_present = '0;
    packed_records = '0;
    for (int r = 0; r < 4; r++) begin
      if (record_valid[r]) begin
        packed_present[fill[1:0]] = 1'b1;
        packed_records[fill[1:0]] = beat_records[r];
        fill = fill + 3'd1;
      end
    end
  end

  always_comb begin
    beat_bytes = '0;
    for (int i = 0; i < 32; i++) begin
      beat_bytes = beat_bytes + 6'(head_q.keep[i]);
    end
  end

  assign start    = !active_q;
  assign beat_tid = start ? head_q.tid : packet_tid_q;
  assign opcode   = head_q.data[3:0];
  assign slot     = head_q.data[9:8];
  assign length   = head_q.data[28:16];

  assign cfg_opcode = opcode;
  assign cfg_slot   = slot;
  assign cfg_length = length;
  assign cfg_tid    = head_q.tid;

  // ==========================================================================
  // Parse
  // ==========================================================================

  always_comb begin
    stall          = 1'b0;
    queue_push     = 1'b0;
    push_entry     = '0;
    push_closed    = 1'b1;
    owner_end      = 1'b0;
    lit_push       = 1'b0;
    lit_discard    = 1'b0;
    stray_count    = 1'b0;
    close_owner    = 1'b0;
    owner_lit_end  = 1'b0;
    take_owner     = 1'b0;
    dict_push      = 1'b0;
    cfg_beat       = 1'b0;
    load_end       = 1'b0;
    load_good      = 1'b0;
    data_beat      = 1'b0;
    mode_next      = mode_q;
    load_bad_next  = load_bad_q;

    push_entry.tid  = beat_tid;
    push_entry.last = head_q.last;

    // Start of packet
    if (start) begin
      case (head_q.user)
        BEAT_SEQ,
        BEAT_LIT: begin
          if (stream_open[head_q.tid]) begin
            mode_next = MODE_DATA;
            data_beat = 1'b1;
          end else begin
            mode_next       = MODE_DROP;
            queue_push      = 1'b1;
            push_entry.kind = ENTRY_EVENT;
            push_entry.code = EVT_NOT_OPEN;
          end
        end
        BEAT_CFG: begin
          mode_next       = MODE_CFG_DONE;
          queue_push      = 1'b1;
          push_entry.kind = ENTRY_EVENT;
          push_entry.code = cfg_code;
          push_entry.slot = slot;
          cfg_beat        = 1'b1;
          // An OPEN also waits for the last dictionary line to reach its
          // write buffer, where the bypass can see it
          stall           = cfg_wait | ((opcode == OP_OPEN) & stage_valid_q);
          case (cfg_code)
            EVT_LOAD_OK: begin
              mode_next     = MODE_LOAD;
              load_bad_next = length > 13'd4096;
              queue_push    = head_q.last;
              push_entry.code = EVT_LOAD_BAD;
            end
            EVT_LOAD_IN_USE: begin
              mode_next = MODE_DROP;
            end
            EVT_OPEN_OK: begin
              push_entry.kind = ENTRY_OPEN;
            end
            EVT_CLOSE_OK: begin
              push_entry.kind = ENTRY_CLOSE;
              push_entry.slot = 2'd0;
            end
            EVT_CLOSE_IDLE: begin
              push_entry.slot = 2'd0;
            end
            EVT_BAD_CMD: begin
              mode_next       = MODE_DROP;
              push_entry.slot = 2'd0;
            end
            default: begin
            end
          endcase
        end
        default: begin
          mode_next       = MODE_BAD;
          queue_push      = 1'b1;
          push_entry.kind = ENTRY_EVENT;
          push_entry.code = EVT_BAD_BEAT;
        end
      endcase
    end else begin
      case (mode_q)
        MODE_DATA: begin
          data_beat = 1'b1;
        end
        MODE_LOAD: begin
          if ((head_q.user == BEAT_DICT) & (load_beats_q < 8'd128)) begin
            dict_push = 1'b1;
          end else begin
            load_bad_next = 1'b1;
          end
          if (head_q.last) begin
            queue_push      = 1'b1;
            push_entry.kind = ENTRY_EVENT;
            push_entry.slot = load_slot_q;
            load_end        = 1'b1;
            load_good       = !load_bad_q & dict_push & (load_beats_q == 8'd127);
            push_entry.code = load_good ? EVT_LOAD_OK : EVT_LOAD_BAD;
          end
        end
        MODE_CFG_DONE,
        MODE_BAD: begin
          queue_push      = 1'b1;
          push_entry.kind = ENTRY_EVENT;
          push_entry.code = EVT_BAD_BEAT;
        end
        default: begin
        end
      endcase
    end

    // Data packet beats
    if (data_beat) begin
      case (head_q.user)
        BEAT_SEQ: begin
          queue_push      = 1'b1;
          push_entry.kind = ENTRY_SEQ;
          push_closed     = head_q.last;
          close_owner     = 1'b1;
          take_owner      = !head_q.last;
          push_entry.present = packed_present;
          push_entry.records = packed_records;
        end
        BEAT_LIT: begin
          // With the buffer full and every parsed record run, the four
          // buffered beats hold bytes that no parsed record takes. A further
          // beat can then hold only excess bytes, and so can the rest of the
          // packet, so they are dropped rather than waited for.
          lit_discard = (beat_bytes != 6'd0)
                      & (lit_drop_q | (!lit_room & sched_idle & !queue_touch_q & (sched_read_entry == lit_free_q)));
          lit_push    = (beat_bytes != 6'd0) & !lit_discard;
          if (head_q.last) begin
            close_owner   = 1'b1;
            owner_lit_end = lit_push;
            owner_end     = owner_last;
            if (!owner_last) begin
              queue_push      = 1'b1;
              push_entry.kind = ENTRY_END;
            end
          end
        end
        default: begin
          // Behind an open SEQ entry a stray beat is counted, not queued,
          // since that entry holds the queue until the packet goes on
          if (owner_valid_q & !head_q.last) begin
            stray_count = 1'b1;
          end else begin
            queue_push      = 1'b1;
            push_entry.kind = head_q.last ? ENTRY_END : ENTRY_EVENT;
            push_entry.code = EVT_BAD_BEAT;
            push_entry.has_event = 1'b1;
            close_owner     = head_q.last;
          end
        end
      endcase

      // Counted stray beats leave before the packet ends
      if ((stray_count & (stray_count_q == 2'd3)) | (head_q.last & (stray_count_q != 2'd0))) begin
        stall = 1'b1;
      end
    end

    // Room checks
    if (queue_push & !queue_room) begin
      stall = 1'b1;
    end
    if (lit_push & !lit_room) begin
      stall = 1'b1;
    end
    if (dict_push & !stage_free) begin
      stall = 1'b1;
    end

    active_next = !head_q.last;
  end

  // The packet end rides on its last SEQ entry unless an entry followed it
  assign owner_last  = owner_valid_q & (owner_ptr_q == (queue_write_q[1:0] - 2'd1));
  assign consume     = head_valid_q & !stall;
  assign cfg_commit  = consume & cfg_beat;
  assign load_finish = consume & load_end;
  assign pos_after = lit_pos_q + (lit_push ? 8'(beat_bytes) : 8'd0);
  assign ptr_after = lit_write_q + (lit_push ? 3'd1 : 3'd0);


  // ==========================================================================
  // Packet state update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q      <= 1'b0;
      mode_q        <= MODE_DATA;
      packet_tid_q  <= '0;
      owner_valid_q <= 1'b0;
      owner_ptr_q   <= '0;
      load_beats_q  <= '0;
      load_bad_q    <= 1'b0;
      load_slot_q   <= '0;
    end else if (consume) begin
      active_q <= active_next;
      mode_q   <= mode_next;
      load_bad_q <= load_bad_next;
      if (start) begin
        packet_tid_q <= head_q.tid;
        load_beats_q <= '0;
        load_slot_q  <= slot;
      end else if (dict_push) begin
        load_beats_q <= load_beats_q + 8'd1;
      end
      if (take_owner) begin
        owner_valid_q <= 1'b1;
        owner_ptr_q   <= queue_write_q[1:0];
      end else if (head_q.last) begin
        owner_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lit_drop_q    <= 1'b0;
      queue_touch_q <= 1'b0;
      stray_count_q <= '0;
    end else begin
      if (consume) begin
        lit_drop_q <= !head_q.last & (lit_drop_q | lit_discard);
      end
      queue_touch_q <= consume & (queue_push | (close_owner & owner_valid_q));
      stray_count_q <= stray_count_q + 2'(consume & stray_count) - 2'(stray_taken);
    end
  end

  assign stray_pending = owner_valid_q & (stray_count_q != 2'd0);
  assign stray_entry   = owner_ptr_q;
  assign stray_tid     = packet_tid_q;

  // ==========================================================================
  // Dictionary beat register
  // ==========================================================================

  // A DICT beat waits here for one credit in each of its two banks. The
  // credits it takes are known from registers, so the grant can see them in
  // the same cycle without a path through parse.
  assign stage_push = stage_valid_q & dict_room[{stage_pair_q, 1'b0}] & dict_room[{stage_pair_q, 1'b1}];
  assign stage_free = !stage_valid_q | stage_push;
  assign dict_word  = {1'b0, stage_word_q};
  assign dict_low   = stage_data_q[127:0];
  assign dict_high  = stage_data_q[255:128];

  always_comb begin
    dict_take = '0;
    if (stage_push) begin
      dict_take[{stage_pair_q, 1'b0}] = 1'b1;
      dict_take[{stage_pair_q, 1'b1}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= (stage_valid_q & !stage_push) | (consume & dict_push);
    end
  end

  always_ff @(posedge clk) begin
    if (consume & dict_push) begin
      stage_pair_q <= load_beats_q[1:0];
      stage_word_q <= {load_slot_q, load_beats_q[6:2]};
      stage_data_q <= head_q.data;
    end
  end

  // ==========================================================================
  // Sequence queue
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write_q <= '0;
      queue_free_q  <= '0;
      closed_q      <= '0;
    end else begin
      if (consume & queue_push) begin
        queue_write_q <= queue_write_q + 3'd1;
        closed_q[queue_write_q[1:0]] <= push_closed;
      end
      if (consume & close_owner & owner_valid_q) begin
        closed_q[owner_ptr_q] <= 1'b1;
      end
      if ((queue_free_q != queue_release_ptr) & closed_q[queue_free_q[1:0]]) begin
        queue_free_q <= queue_free_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume & queue_push) begin
      entries_q[queue_write_q[1:0]]   <= push_entry;
      limit_q[queue_write_q[1:0]]     <= pos_after;
      limit_ptr_q[queue_write_q[1:0]] <= ptr_after;
      lit_end_q[queue_write_q[1:0]]   <= 1'b0;
      end_q[queue_write_q[1:0]]       <= head_q.last;
      excess_q[queue_write_q[1:0]]    <= lit_drop_q | lit_discard;
    end
    if (consume & close_owner & owner_valid_q) begin
      limit_q[owner_ptr_q]     <= pos_after;
      limit_ptr_q[owner_ptr_q] <= ptr_after;
      lit_end_q[owner_ptr_q]   <= owner_lit_end;
      end_q[owner_ptr_q]       <= owner_end;
      excess_q[owner_ptr_q]    <= lit_drop_q | lit_discard;
    end
  end

  assign queue_entries   = entries_q;
  assign queue_closed    = closed_q;
  assign queue_limit     = limit_q;
  assign queue_limit_ptr = limit_ptr_q;
  assign queue_lit_end   = lit_end_q;
  assign queue_end       = end_q;
  assign queue_excess    = excess_q;
  assign queue_write_ptr = queue_write_q;

  // ==========================================================================
  // Literal buffer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lit_write_q <= '0;
      lit_free_q  <= '0;
      lit_pos_q   <= '0;
    end else begin
      if (consume & lit_push) begin
        lit_write_q <= lit_write_q + 3'd1;
        lit_pos_q   <= pos_after;
      end
      if (lit_release) begin
        lit_free_q <= lit_free;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume & lit_push) begin
      lit_count_q[lit_write_q[1:0]] <= beat_bytes;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_lit_entry
    logic       entry_clk;
    logic [255:0] entry_q;

    dcmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (consume & lit_push & (lit_write_q[1:0] == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= head_q.data;
    end

    assign lit_data[e] = entry_q;
  end

  assign lit_count     = lit_count_q;
  assign lit_write_ptr = lit_write_q;
  assign lit_write_pos = lit_pos_q;
  assign lit_full      = !lit_room;

  // ==========================================================================
  // Literal read, stage 5
  // ==========================================================================

  logic [511:0] lit_window;

  assign lit_window = {lit_data[lit_read_entry + 2'd1], lit_data[lit_read_entry]};

  always_ff @(posedge clk) begin
    lit_run <= 128'(lit_window >> {lit_read_byte, 3'b000});
  end

endmodule
