// ============================================================================
// dcmp_model_pkg.sv : reference model of the dcmp streams and events
// ============================================================================

package dcmp_model_pkg;

  // ==========================================================================
  // Beat kinds, opcodes and event codes
  // ==========================================================================

  localparam bit [1:0] KIND_SEQ  = 2'd0;
  localparam bit [1:0] KIND_LIT  = 2'd1;
  localparam bit [1:0] KIND_CFG  = 2'd2;
  localparam bit [1:0] KIND_DICT = 2'd3;

  localparam bit [3:0] OP_LOAD  = 4'd1;
  localparam bit [3:0] OP_OPEN  = 4'd2;
  localparam bit [3:0] OP_CLOSE = 4'd3;

  localparam bit [3:0] EVT_LOAD_OK      = 4'd0;
  localparam bit [3:0] EVT_OPEN_OK      = 4'd1;
  localparam bit [3:0] EVT_CLOSE_OK     = 4'd2;
  localparam bit [3:0] EVT_LOAD_IN_USE  = 4'd3;
  localparam bit [3:0] EVT_OPEN_IS_OPEN = 4'd4;
  localparam bit [3:0] EVT_OPEN_NO_DICT = 4'd5;
  localparam bit [3:0] EVT_CLOSE_IDLE   = 4'd6;
  localparam bit [3:0] EVT_BAD_CMD      = 4'd7;
  localparam bit [3:0] EVT_NOT_OPEN     = 4'd8;
  localparam bit [3:0] EVT_BAD_OFFSET   = 4'd9;
  localparam bit [3:0] EVT_LIT_SHORT    = 4'd10;
  localparam bit [3:0] EVT_LIT_EXCESS   = 4'd11;
  localparam bit [3:0] EVT_LOAD_BAD     = 4'd12;
  localparam bit [3:0] EVT_BAD_BEAT     = 4'd13;

  localparam int MAX_STREAMS  = 8;
  localparam int NUM_SLOTS    = 4;
  localparam int DICT_BYTES   = 4096;
  localparam int DICT_BEATS   = 128;
  localparam int WINDOW_BYTES = 2048;
  localparam int LINE_BYTES   = 16;

  // ==========================================================================
  // Beats and events
  // ==========================================================================

  typedef struct {
    bit [1:0]   kind;
    bit [255:0] data;
    bit [31:0]  keep;
    bit         last;
    bit [2:0]   tid;
  } in_beat_t;

  // Record numbers are counted over the whole run, for latency figures.
  // Lanes marked earlier hold bytes that the line delivered before.
  typedef struct {
    bit [2:0]   tid;
    bit [127:0] data;
    bit [15:0]  keep;
    bit [15:0]  earlier;
    bit         last;
    int         first_record;
    int         last_record;
  } out_beat_t;

  // Events of one data packet carry its number as their group, -1 elsewhere.
  // Within a group a BAD_BEAT and a record event may leave in either order.
  typedef struct {
    bit [3:0] code;
    bit [2:0] tid;
    bit [1:0] slot;
    int       group;
    bit       record_event;
  } event_t;

  typedef struct {
    int litlen;
    int matlen;
    int offset;
    int id;
    bit first_in_beat;
    bit last_in_beat;
    bit beat_last;
  } record_t;

  typedef enum {
    PACKET_IDLE,
    PACKET_DATA,
    PACKET_DROP,
    PACKET_LOAD,
    PACKET_CFG_TAIL,
    PACKET_DICT_TAIL
  } packet_state_e;

  function automatic string event_name(bit [3:0] code);
    case (code)
      EVT_LOAD_OK:      return "LOAD_OK";
      EVT_OPEN_OK:      return "OPEN_OK";
      EVT_CLOSE_OK:     return "CLOSE_OK";
      EVT_LOAD_IN_USE:  return "LOAD_IN_USE";
      EVT_OPEN_IS_OPEN: return "OPEN_IS_OPEN";
      EVT_OPEN_NO_DICT: return "OPEN_NO_DICT";
      EVT_CLOSE_IDLE:   return "CLOSE_IDLE";
      EVT_BAD_CMD:      return "BAD_CMD";
      EVT_NOT_OPEN:     return "NOT_OPEN";
      EVT_BAD_OFFSET:   return "BAD_OFFSET";
      EVT_LIT_SHORT:    return "LIT_SHORT";
      EVT_LIT_EXCESS:   return "LIT_EXCESS";
      EVT_LOAD_BAD:     return "LOAD_BAD";
      EVT_BAD_BEAT:     return "BAD_BEAT";
      default:          return $sformatf("CODE_%0d", code);
    endcase
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class dcmp_model;

    int num_streams;

    out_beat_t beats[$];
    event_t    events[$];

    int beat_count;
    int record_count;
    int record_ready_beat[int];
    bit record_first_in_beat[int];
    string record_text[int];

    // Slot table
    bit       slot_loaded [NUM_SLOTS];
    int       slot_length [NUM_SLOTS];
    int       slot_users  [NUM_SLOTS];
    bit [7:0] slot_image  [NUM_SLOTS][DICT_BYTES];

    // Stream contexts
    bit       stream_open   [MAX_STREAMS];
    int       stream_slot   [MAX_STREAMS];
    int       stream_pos    [MAX_STREAMS];
    int       stream_sent   [MAX_STREAMS];
    int       stream_record [MAX_STREAMS];
    int       stream_latest [MAX_STREAMS];
    bit [7:0] stream_line   [MAX_STREAMS][LINE_BYTES];
    bit [7:0] stream_window [MAX_STREAMS][WINDOW_BYTES];

    // Packet in progress
    packet_state_e packet_state;
    bit [2:0]      packet_tid;
    int            data_packets;

    // Data packet
    record_t  pending[$];
    bit [7:0] literals[$];
    int       literals_taken;
    bit       produced;
    bit       tail_has_last;
    bit       halted;

    // LOAD packet
    int       load_slot;
    int       load_length;
    int       load_beats;
    bit       load_in_use;
    bit       load_malformed;
    bit [7:0] load_image [DICT_BYTES];

    function new(int num_streams = MAX_STREAMS);
      this.num_streams = num_streams;
      record_count = 0;
      beat_count = 0;
      data_packets = 0;
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Reset of the slot table, contexts and packet
    // ------------------------------------------------------------------------

    function void reset();
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        slot_loaded[slot] = 0;
        slot_length[slot] = 0;
        slot_users[slot] = 0;
      end
      for (int stream = 0; stream < MAX_STREAMS; stream++) begin
        stream_open[stream] = 0;
        stream_slot[stream] = 0;
        stream_pos[stream] = 0;
        stream_sent[stream] = 0;
      end
      packet_state = PACKET_IDLE;
      pending.delete();
      literals.delete();
      beats.delete();
      events.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Ingress beat, in handshake order
    // ------------------------------------------------------------------------

    function void push(in_beat_t beat);
      beat_count++;
      case (packet_state)
        PACKET_IDLE:      start_packet(beat);
        PACKET_DATA:      data_beat(beat);
        PACKET_LOAD:      load_beat(beat);
        PACKET_CFG_TAIL:  add_event(EVT_BAD_BEAT, packet_tid, 0);
        PACKET_DICT_TAIL: add_event(EVT_BAD_BEAT, packet_tid, 0);
        default:          ;
      endcase
      if (beat.last) begin
        end_packet();
      end
    endfunction

    function void add_event(bit [3:0] code, bit [2:0] tid, bit [1:0] slot);
      event_t item;
      item.code = code;
      item.tid = tid;
      item.slot = slot;
      item.group = -1;
      item.record_event = 0;
      events.push_back(item);
    endfunction

    // Event of the data packet in progress
    function void packet_event(bit [3:0] code, bit record_event);
      add_event(code, packet_tid, 0);
      events[events.size() - 1].group = data_packets;
      events[events.size() - 1].record_event = record_event;
    endfunction

    function void start_packet(in_beat_t beat);
      packet_tid = beat.tid;
      case (beat.kind)
        KIND_CFG:  command(beat);
        KIND_DICT: begin
          add_event(EVT_BAD_BEAT, packet_tid, 0);
          packet_state = PACKET_DICT_TAIL;
        end
        default: begin
          if (int'(beat.tid) < num_streams && stream_open[beat.tid]) begin
            packet_state = PACKET_DATA;
            data_packets++;
            pending.delete();
            literals.delete();
            literals_taken = 0;
            produced = 0;
            tail_has_last = 0;
            halted = 0;
            data_beat(beat);
          end else begin
            add_event(EVT_NOT_OPEN, packet_tid, 0);
            packet_state = PACKET_DROP;
          end
        end
      endcase
    endfunction

    function void end_packet();
      case (packet_state)
        PACKET_DATA: finish_data();
        PACKET_LOAD: finish_load();
        default:     ;
      endcase
      packet_state = PACKET_IDLE;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    function void command(in_beat_t beat);
      bit [3:0] opcode = beat.data[3:0];
      bit [1:0] slot = beat.data[9:8];
      int length = int'(beat.data[28:16]);
      bit [2:0] tid = beat.tid;

      case (opcode)
        OP_LOAD: begin
          load_slot = int'(slot);
          load_length = length;
          load_beats = 0;
          load_in_use = slot_users[slot] != 0;
          load_malformed = length > DICT_BYTES;
          packet_state = PACKET_LOAD;

          // A refusal for a slot in use does not wait for the DICT beats
          if (load_in_use) begin
            add_event(EVT_LOAD_IN_USE, tid, slot);
          end
        end
        OP_OPEN: begin
          packet_state = PACKET_CFG_TAIL;
          if (int'(tid) >= num_streams) begin
            add_event(EVT_BAD_CMD, tid, 0);
            packet_state = PACKET_DROP;
          end else if (stream_open[tid]) begin
            add_event(EVT_OPEN_IS_OPEN, tid, slot);
          end else if (!slot_loaded[slot]) begin
            add_event(EVT_OPEN_NO_DICT, tid, slot);
          end else begin
            stream_open[tid] = 1;
            stream_slot[tid] = int'(slot);
            stream_pos[tid] = 0;
            stream_sent[tid] = 0;
            slot_users[slot]++;
            add_event(EVT_OPEN_OK, tid, slot);
          end
        end
        OP_CLOSE: begin
          packet_state = PACKET_CFG_TAIL;
          if (int'(tid) < num_streams && stream_open[tid]) begin
            stream_open[tid] = 0;
            slot_users[stream_slot[tid]]--;
            add_event(EVT_CLOSE_OK, tid, 0);
          end else begin
            add_event(EVT_CLOSE_IDLE, tid, 0);
          end
        end
        default: begin
          add_event(EVT_BAD_CMD, tid, 0);
          packet_state = PACKET_DROP;
        end
      endcase
    endfunction

    function void load_beat(in_beat_t beat);
      if (beat.kind != KIND_DICT || load_beats >= DICT_BEATS) begin
        load_malformed = 1;
        return;
      end
      for (int lane = 0; lane < 32; lane++) begin
        load_image[32 * load_beats + lane] = beat.data[8 * lane +: 8];
      end
      load_beats++;
    endfunction

    function void finish_load();
      if (load_beats != DICT_BEATS) begin
        load_malformed = 1;
      end
      if (load_in_use) begin
        return;
      end
      if (load_malformed) begin
        slot_loaded[load_slot] = 0;
        add_event(EVT_LOAD_BAD, packet_tid, 2'(load_slot));
      end else begin
        for (int index = 0; index < DICT_BYTES; index++) begin
          slot_image[load_slot][index] = load_image[index];
        end
        slot_length[load_slot] = load_length;
        slot_loaded[load_slot] = 1;
        add_event(EVT_LOAD_OK, packet_tid, 2'(load_slot));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Data packets
    // ------------------------------------------------------------------------

    // A CFG or DICT beat gives its BAD_BEAT even after a literal fault
    function void data_beat(in_beat_t beat);
      if (beat.kind == KIND_CFG || beat.kind == KIND_DICT) begin
        packet_event(EVT_BAD_BEAT, 0);
        return;
      end
      if (halted) begin
        return;
      end
      case (beat.kind)
        KIND_SEQ: begin
          int last_place = -1;
          bit first = 1;

          if (pending.size() != 0) begin
            short_record();
            return;
          end
          for (int place = 0; place < 4; place++) begin
            if (&beat.keep[8 * place +: 8]) begin
              last_place = place;
            end
          end
          for (int place = 0; place < 4; place++) begin
            if (&beat.keep[8 * place +: 8]) begin
              record_t item;
              item.litlen = int'(beat.data[64 * place +: 16]);
              item.matlen = int'(beat.data[64 * place + 16 +: 16]);
              item.offset = int'(beat.data[64 * place + 32 +: 16]);
              item.id = record_count++;
              item.first_in_beat = first;
              item.last_in_beat = place == last_place;
              item.beat_last = beat.last;
              record_first_in_beat[item.id] = first;
              first = 0;
              pending.push_back(item);
            end
          end
          run(0);
        end
        KIND_LIT: begin
          int count = $countones(beat.keep);
          for (int lane = 0; lane < count; lane++) begin
            literals.push_back(beat.data[8 * lane +: 8]);
          end
          run(beat.last && count != 0);
        end
      endcase
    endfunction

    function void finish_data();
      if (halted) begin
        return;
      end
      if (pending.size() != 0) begin
        short_record();
        return;
      end
      if (literals.size() != 0) begin
        packet_event(EVT_LIT_EXCESS, 1);
        literals.delete();
      end
      close_output();
    endfunction

    // The literal bytes of a short record were written as they arrived
    function void short_record();
      packet_event(EVT_LIT_SHORT, 1);
      pending.delete();
      literals.delete();
      halted = 1;
      close_output();
    endfunction

    // Records run as soon as their literals are there, byte by byte
    function void run(bit literal_beat_last);
      int stream = int'(packet_tid);

      while (pending.size() != 0) begin
        record_t item = pending[0];
        bit known_last;
        bit wrote;

        while (literals_taken < item.litlen && literals.size() != 0) begin
          put_byte(stream, literals.pop_front(), item.id);
          literals_taken++;
        end
        if (literals_taken < item.litlen) begin
          return;
        end
        void'(pending.pop_front());
        literals_taken = 0;
        record_ready_beat[item.id] = beat_count;
        record_text[item.id] = $sformatf("record %0d of stream %0d at byte %0d: litlen %0d matlen %0d offset %0d",
                                         item.id, stream, stream_pos[stream] - item.litlen, item.litlen,
                                         item.matlen, item.offset);

        // The record is known to be the packet's last
        known_last = item.last_in_beat &&
                     (item.beat_last ||
                      (item.litlen > 0 && literal_beat_last && literals.size() == 0));
        wrote = item.litlen > 0;

        if (item.matlen > 0) begin
          if (offset_valid(stream, item)) begin
            copy(stream, item);
            wrote = 1;
          end else begin
            packet_event(EVT_BAD_OFFSET, 1);
          end
        end

        if (known_last && wrote && stream_pos[stream] % LINE_BYTES == 0) begin
          beats[beats.size() - 1].last = 1;
          tail_has_last = 1;
        end
      end
    endfunction

    function bit offset_valid(int stream, record_t item);
      int q = stream_pos[stream];
      int length = slot_length[stream_slot[stream]];

      if (item.offset < 1) begin
        return 0;
      end
      if (item.offset > q && item.offset - q > length) begin
        return 0;
      end
      if (item.offset > WINDOW_BYTES && q + item.matlen > item.offset) begin
        return 0;
      end
      return 1;
    endfunction

    function void copy(int stream, record_t item);
      int q = stream_pos[stream];
      int slot = stream_slot[stream];

      for (int i = 0; i < item.matlen; i++) begin
        int source = q + i - item.offset;
        bit [7:0] value;

        if (source < 0) begin
          value = slot_image[slot][DICT_BYTES + source];
        end else begin
          value = stream_window[stream][source % WINDOW_BYTES];
        end
        put_byte(stream, value, item.id);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Output lines
    // ------------------------------------------------------------------------

    function void put_byte(int stream, bit [7:0] value, int id);
      int pos = stream_pos[stream];

      if (pos == stream_sent[stream]) begin
        stream_record[stream] = id;
      end
      stream_latest[stream] = id;
      stream_window[stream][pos % WINDOW_BYTES] = value;
      stream_line[stream][pos % LINE_BYTES] = value;
      stream_pos[stream] = pos + 1;
      produced = 1;
      if ((pos + 1) % LINE_BYTES == 0) begin
        emit_line(stream, 0, id);
      end
    endfunction

    function void emit_line(int stream, bit last, int id);
      int pos = stream_pos[stream];
      int line_start = ((pos - 1) / LINE_BYTES) * LINE_BYTES;
      int first_lane = stream_sent[stream] > line_start ? stream_sent[stream] - line_start : 0;
      out_beat_t beat;

      beat.tid = 3'(stream);
      beat.last = last;
      beat.keep = '0;
      beat.earlier = '0;
      for (int lane = 0; lane < LINE_BYTES; lane++) begin
        beat.data[8 * lane +: 8] = stream_line[stream][lane];
        if (lane >= first_lane && lane < pos - line_start) begin
          beat.keep[lane] = 1;
        end
        if (lane < first_lane) begin
          beat.earlier[lane] = 1;
        end
      end
      beat.first_record = stream_record[stream];
      beat.last_record = id;
      stream_sent[stream] = pos;
      beats.push_back(beat);
    endfunction

    // Closing beat of a packet that produced bytes
    function void close_output();
      int stream = int'(packet_tid);

      if (!produced) begin
        return;
      end
      if (stream_pos[stream] % LINE_BYTES != 0) begin
        emit_line(stream, 1, stream_latest[stream]);
      end else if (!tail_has_last) begin
        out_beat_t beat;
        beat.tid = 3'(stream);
        beat.data = '0;
        beat.keep = '0;
        beat.earlier = '0;
        beat.last = 1;
        beat.first_record = -1;
        beat.last_record = -1;
        beats.push_back(beat);
      end
    endfunction

  endclass

endpackage
