// ============================================================================
// dcmp_stim_pkg.sv : plaintext, record and packet generation for dcmp
// ============================================================================

package dcmp_stim_pkg;

  import dcmp_model_pkg::*;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a seed gives the same traffic in every simulator
  class dcmp_random;

    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_f491_4f6c_dd1d;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span = high - low + 1;
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [255:0] wide();
      bit [255:0] value;
      for (int word = 0; word < 8; word++) begin
        value[32 * word +: 32] = next();
      end
      return value;
    endfunction

  endclass

  // ==========================================================================
  // Records and plaintext
  // ==========================================================================

  class dcmp_record;
    int       litlen;
    int       matlen;
    int       offset;
    bit [7:0] literals[$];
  endclass

  // Cut marks an epoch that a reset ended, whose tail is never checked
  class dcmp_text;
    bit [7:0] bytes[$];
    bit       cut;
  endclass

  localparam int OFFSET_SHORT  = 0;
  localparam int OFFSET_WINDOW = 1;
  localparam int OFFSET_DICT   = 2;

  // ==========================================================================
  // Generator
  // ==========================================================================

  class dcmp_stim;

    dcmp_random draw;
    in_beat_t   beats[$];
    int         scattered_keep_percent = 0;
    int         cut_mode = 0;

    // Shadow of the slot table and streams, as the generator expects them
    bit [7:0] dict_image  [NUM_SLOTS][DICT_BYTES];
    int       dict_length [NUM_SLOTS];
    bit       dict_loaded [NUM_SLOTS];
    int       dict_users  [NUM_SLOTS];
    bit       stream_open [MAX_STREAMS];
    int       stream_slot [MAX_STREAMS];
    int       stream_epoch[MAX_STREAMS];
    dcmp_text texts[int];

    function new(int seed);
      draw = new(64'(seed));
      for (int stream = 0; stream < MAX_STREAMS; stream++) begin
        stream_epoch[stream] = 0;
      end
      reset();
    endfunction

    function void reset();
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        dict_loaded[slot] = 0;
        dict_users[slot] = 0;
        dict_length[slot] = 0;
      end
      for (int stream = 0; stream < MAX_STREAMS; stream++) begin
        stream_open[stream] = 0;
        stream_epoch[stream]++;
      end
      beats.delete();
    endfunction

    static function int text_key(int stream, int epoch);
      return stream * 65536 + epoch;
    endfunction

    function dcmp_text text(int stream);
      return texts[text_key(stream, stream_epoch[stream])];
    endfunction

    function int position(int stream);
      return text(stream).bytes.size();
    endfunction

    // ------------------------------------------------------------------------
    // Raw beats
    // ------------------------------------------------------------------------

    function void add_beat(bit [1:0] kind, bit [255:0] data, bit [31:0] keep, bit last, int tid);
      in_beat_t beat;
      beat.kind = kind;
      beat.data = data;
      beat.keep = keep;
      beat.last = last;
      beat.tid = 3'(tid);
      beats.push_back(beat);
    endfunction

    // Fields that a command ignores are filled at random
    function void cfg_beat(bit [3:0] opcode, int slot, int length, int tid, bit last);
      bit [255:0] data = draw.wide();
      data[3:0] = opcode;
      data[9:8] = 2'(slot);
      data[28:16] = 13'(length);
      add_beat(KIND_CFG, data, draw.next(), last, tid);
    endfunction

    function void dict_beat(int tid, bit last);
      add_beat(KIND_DICT, draw.wide(), draw.next(), last, tid);
    endfunction

    // ------------------------------------------------------------------------
    // Configuration packets
    // ------------------------------------------------------------------------

    function bit load(int slot, int length, int tid = 0);
      bit [7:0] image [DICT_BYTES];
      bit accepted = dict_users[slot] == 0 && length <= DICT_BYTES;

      for (int index = 0; index < DICT_BYTES; index++) begin
        image[index] = 8'(draw.next());
      end
      cfg_beat(OP_LOAD, slot, length, tid, 0);
      for (int beat = 0; beat < DICT_BEATS; beat++) begin
        bit [255:0] data;
        for (int lane = 0; lane < 32; lane++) begin
          data[8 * lane +: 8] = image[32 * beat + lane];
        end
        add_beat(KIND_DICT, data, draw.next(), beat == DICT_BEATS - 1, draw.range(0, 7));
      end

      if (dict_users[slot] == 0) begin
        dict_loaded[slot] = accepted;
        if (accepted) begin
          for (int index = 0; index < DICT_BYTES; index++) begin
            dict_image[slot][index] = image[index];
          end
          dict_length[slot] = length;
        end
      end
      return accepted;
    endfunction

    // A LOAD with the wrong number of DICT beats, or a stray beat of another kind
    function void load_malformed(int slot, int length, int dict_beats, int tid = 0, int stray = -1);
      cfg_beat(OP_LOAD, slot, length, tid, dict_beats == 0);
      for (int beat = 0; beat < dict_beats; beat++) begin
        if (beat == stray) begin
          add_beat(KIND_SEQ, draw.wide(), '1, beat == dict_beats - 1, tid);
        end else begin
          dict_beat(tid, beat == dict_beats - 1);
        end
      end
      if (dict_users[slot] == 0) begin
        dict_loaded[slot] = 0;
      end
    endfunction

    function bit open(int tid, int slot, bit last = 1);
      bit accepted = !stream_open[tid] && dict_loaded[slot];

      cfg_beat(OP_OPEN, slot, draw.range(0, 8191), tid, last);
      if (accepted) begin
        stream_open[tid] = 1;
        stream_slot[tid] = slot;
        dict_users[slot]++;
        stream_epoch[tid]++;
        texts[text_key(tid, stream_epoch[tid])] = new();
      end
      return accepted;
    endfunction

    function bit close(int tid, bit last = 1);
      bit accepted = stream_open[tid];

      cfg_beat(OP_CLOSE, draw.range(0, 3), draw.range(0, 8191), tid, last);
      if (accepted) begin
        stream_open[tid] = 0;
        dict_users[stream_slot[tid]]--;
      end
      return accepted;
    endfunction

    // ------------------------------------------------------------------------
    // Plaintext and records
    // ------------------------------------------------------------------------

    function bit [7:0] history(int stream, int index);
      if (index < 0) begin
        return dict_image[stream_slot[stream]][DICT_BYTES + index];
      end
      return text(stream).bytes[index];
    endfunction

    function bit offset_valid(int stream, int q, int matlen, int offset);
      int length = dict_length[stream_slot[stream]];
      if (offset < 1 || offset > 65535) begin
        return 0;
      end
      if (offset > q && offset - q > length) begin
        return 0;
      end
      if (offset > WINDOW_BYTES && q + matlen > offset) begin
        return 0;
      end
      return 1;
    endfunction

    // Offset of a class, or -1 where the history has none
    function int pick_offset(int stream, int litlen, int matlen, int kind);
      int q = position(stream) + litlen;
      int length = dict_length[stream_slot[stream]];

      case (kind)
        OFFSET_SHORT: begin
          int high = q + length < 31 ? q + length : 31;
          if (high < 1) begin
            return -1;
          end
          return draw.range(1, high);
        end
        OFFSET_WINDOW: begin
          int high = q < WINDOW_BYTES ? q : WINDOW_BYTES;
          if (high < 32) begin
            return -1;
          end
          return draw.range(32, high);
        end
        default: begin
          int shallow = WINDOW_BYTES - q < length ? WINDOW_BYTES - q : length;
          int deep_low = matlen > WINDOW_BYTES + 1 - q ? matlen : WINDOW_BYTES + 1 - q;
          int deep_high = 65535 - q < length ? 65535 - q : length;

          // Past the window the match must end inside the dictionary
          if (deep_low < 1) begin
            deep_low = 1;
          end
          if (shallow >= 1 && (deep_low > deep_high || draw.chance(50))) begin
            return q + draw.range(1, shallow);
          end
          if (deep_low > deep_high) begin
            return -1;
          end
          return q + draw.range(deep_low, deep_high);
        end
      endcase
    endfunction

    function void add_literals(int stream, dcmp_record item, int count);
      dcmp_text plain = text(stream);
      for (int index = 0; index < count; index++) begin
        bit [7:0] value = 8'(draw.next());
        item.literals.push_back(value);
        plain.bytes.push_back(value);
      end
    endfunction

    // The match is cut from the plaintext: its source is the history byte
    // that lies offset bytes back, read before the byte it produces is added.
    function dcmp_record plan(int stream, int litlen, int matlen, int offset);
      dcmp_record item = new();
      dcmp_text plain;
      int q;

      item.litlen = litlen;
      item.matlen = matlen;
      item.offset = offset;
      add_literals(stream, item, litlen);
      q = position(stream);
      if (matlen > 0 && !offset_valid(stream, q, matlen, offset)) begin
        $fatal(1, "generator: invalid offset %0d at %0d on stream %0d", offset, q, stream);
      end
      plain = text(stream);
      for (int index = 0; index < matlen; index++) begin
        plain.bytes.push_back(history(stream, q + index - offset));
      end
      return item;
    endfunction

    function dcmp_record plan_bad(int stream, int litlen, int matlen, int offset);
      dcmp_record item = new();

      item.litlen = litlen;
      item.matlen = matlen;
      item.offset = offset;
      add_literals(stream, item, litlen);
      if (offset_valid(stream, position(stream), matlen, offset)) begin
        $fatal(1, "generator: offset %0d is valid on stream %0d", offset, stream);
      end
      return item;
    endfunction

    // Short record, sent fewer literal bytes than its litlen
    function dcmp_record plan_short(int stream, int litlen, int sent);
      dcmp_record item = new();

      item.litlen = litlen;
      item.matlen = draw.range(0, 100);
      item.offset = draw.range(1, 65535);
      add_literals(stream, item, sent);
      return item;
    endfunction

    // Record behind a short one, never executed and sending no literals
    function dcmp_record plan_dropped();
      dcmp_record item = new();

      item.litlen = draw.range(0, 40);
      item.matlen = draw.range(0, 100);
      item.offset = draw.range(1, 65535);
      return item;
    endfunction

    // Record of a given class, falling back to literals where none fits
    function dcmp_record plan_random(int stream, int litlen, int matlen, int kind);
      int offset = pick_offset(stream, litlen, matlen, kind);

      for (int other = 0; offset < 0 && other < 3; other++) begin
        offset = pick_offset(stream, litlen, matlen, other);
      end
      if (offset < 0) begin
        return plan(stream, litlen + matlen, 0, 1);
      end
      return plan(stream, litlen, matlen, offset);
    endfunction

    // ------------------------------------------------------------------------
    // Data packets
    // ------------------------------------------------------------------------

    // Places that a record does not use get random data and an incomplete keep
    function in_beat_t seq_beat(dcmp_record group[$], bit scatter, int tid);
      in_beat_t beat;
      int place = 0;
      int free_places = 4 - group.size();

      beat.kind = KIND_SEQ;
      beat.data = draw.wide();
      beat.keep = '0;
      beat.tid = 3'(tid);
      beat.last = 0;
      for (int index = 0; index < group.size(); index++) begin
        while (scatter && free_places > 0 && draw.chance(40)) begin
          beat.keep[8 * place +: 8] = 8'(draw.range(0, 254));
          place++;
          free_places--;
        end
        beat.data[64 * place +: 16] = 16'(group[index].litlen);
        beat.data[64 * place + 16 +: 16] = 16'(group[index].matlen);
        beat.data[64 * place + 32 +: 16] = 16'(group[index].offset);
        beat.keep[8 * place +: 8] = 8'hff;
        place++;
      end
      for (; place < 4; place++) begin
        beat.keep[8 * place +: 8] = 8'(draw.range(0, 254));
      end
      return beat;
    endfunction

    // Literal beats after their SEQ beat may be cut short anywhere. Mode 1
    // gives one to eight bytes a beat, mode 2 full beats between beats of an
    // odd count, mode 3 any count.
    function int beat_size(bit cut);
      if (!cut || cut_mode == 0) begin
        return 32;
      end
      case (cut_mode)
        1:       return draw.range(1, 8);
        2:       return draw.chance(50) ? 32 : 2 * draw.range(0, 15) + 1;
        default: return draw.range(1, 32);
      endcase
    endfunction

    function void literal_beats(ref in_beat_t list[$], input bit [7:0] bytes[$], input int tid, input bit cut = 0);
      int count;
      for (int start = 0; start < bytes.size(); start += count) begin
        in_beat_t beat;
        count = beat_size(cut);
        if (count > bytes.size() - start) begin
          count = bytes.size() - start;
        end

        beat.kind = KIND_LIT;
        beat.data = draw.wide();
        beat.keep = '0;
        beat.tid = 3'(tid);
        beat.last = 0;
        for (int lane = 0; lane < count; lane++) begin
          beat.data[8 * lane +: 8] = bytes[start + lane];
          beat.keep[lane] = 1;
        end

        // Only the number of set bits counts
        if (draw.chance(scattered_keep_percent)) begin
          repeat (32) begin
            int first = draw.range(0, 31);
            int second = draw.range(0, 31);
            bit held = beat.keep[first];
            beat.keep[first] = beat.keep[second];
            beat.keep[second] = held;
          end
        end
        list.push_back(beat);
      end
    endfunction

    // Records are grouped per_beat to a SEQ beat (0 for a random count), the
    // literal bytes follow each SEQ beat or, when early, go before it.
    function void packet(int stream, dcmp_record records[$], int per_beat = 4, bit early = 0,
                         bit scatter = 0, int excess = 0);
      in_beat_t list[$];
      int index = 0;

      while (index < records.size()) begin
        dcmp_record group[$];
        bit [7:0] bytes[$];
        int count = per_beat;

        if (count == 0) begin
          count = draw.range(1, 4);
        end
        if (count > records.size() - index) begin
          count = records.size() - index;
        end
        for (int member = 0; member < count; member++) begin
          group.push_back(records[index + member]);
          for (int byte_index = 0; byte_index < records[index + member].literals.size(); byte_index++) begin
            bytes.push_back(records[index + member].literals[byte_index]);
          end
        end
        index += count;
        if (index == records.size()) begin
          repeat (excess) begin
            bytes.push_back(8'(draw.next()));
          end
        end

        // At most four literal beats go ahead of their SEQ beat, because the
        // literal buffer holds four. The block discards a fifth as excess.
        if (early) begin
          bit [7:0] ahead[$];
          while (bytes.size() != 0 && ahead.size() < 4 * 32) begin
            ahead.push_back(bytes.pop_front());
          end
          literal_beats(list, ahead, stream);
          list.push_back(seq_beat(group, scatter, stream));
          literal_beats(list, bytes, stream, 1);
        end else begin
          list.push_back(seq_beat(group, scatter, stream));
          literal_beats(list, bytes, stream, 1);
        end
      end

      if (list.size() == 0) begin
        list.push_back(seq_beat(records, 0, stream));
      end
      list[list.size() - 1].last = 1;
      foreach (list[beat]) begin
        beats.push_back(list[beat]);
      end
    endfunction

    // Literal-only record that moves a stream to an output alignment
    function dcmp_record align(int stream, int lane, int minimum = 0);
      int count = (lane - position(stream) % LINE_BYTES + LINE_BYTES) % LINE_BYTES;
      if (count < minimum) begin
        count += LINE_BYTES;
      end
      return plan(stream, count, 0, 1);
    endfunction

    // ------------------------------------------------------------------------
    // Single beats of a directed packet
    // ------------------------------------------------------------------------

    // SEQ beat with the record in place 0 and the other places invalid
    function void record_beat(dcmp_record item, int tid, bit last = 0);
      dcmp_record group[$];
      in_beat_t beat;

      group.push_back(item);
      beat = seq_beat(group, 0, tid);
      beat.last = last;
      beats.push_back(beat);
    endfunction

    // LIT beat with its bytes in lanes 0 up
    function void literal_beat(bit [7:0] bytes[$], int tid, bit last = 0);
      bit [255:0] data = draw.wide();
      bit [31:0] keep = '0;

      foreach (bytes[lane]) begin
        data[8 * lane +: 8] = bytes[lane];
        keep[lane] = 1;
      end
      add_beat(KIND_LIT, data, keep, last, tid);
    endfunction

    // LIT beat of bytes that no record takes, kept out of the plaintext
    function void spare_literals(int count, int tid, bit last = 0);
      bit [7:0] bytes[$];

      repeat (count) begin
        bytes.push_back(8'(draw.next()));
      end
      literal_beat(bytes, tid, last);
    endfunction

    function in_beat_t take();
      return beats.pop_front();
    endfunction

  endclass

  // ==========================================================================
  // Plaintext check of the model's output
  // ==========================================================================

  // Every expected beat must put its stream's plaintext back in place, so a
  // fault of the model shows before any beat of the design is compared.
  class dcmp_text_check;

    dcmp_stim stim;
    int       epoch[MAX_STREAMS];
    int       pos[MAX_STREAMS];
    int       checked_bytes;
    string    errors[$];

    function new(dcmp_stim stim);
      this.stim = stim;
      checked_bytes = 0;
      resync();
    endfunction

    function void resync();
      for (int stream = 0; stream < MAX_STREAMS; stream++) begin
        int key = dcmp_stim::text_key(stream, epoch[stream]);
        if (stim.texts.exists(key)) begin
          stim.texts[key].cut = 1;
        end
        epoch[stream] = stim.stream_epoch[stream];
        pos[stream] = 0;
      end
    endfunction

    function void opened(int stream);
      epoch[stream]++;
      pos[stream] = 0;
    endfunction

    function void complete(int stream);
      int key = dcmp_stim::text_key(stream, epoch[stream]);
      if (stim.texts.exists(key) && !stim.texts[key].cut && pos[stream] != stim.texts[key].bytes.size()) begin
        errors.push_back($sformatf("stream %0d epoch %0d: model gave %0d bytes, plaintext has %0d",
                                   stream, epoch[stream], pos[stream], stim.texts[key].bytes.size()));
      end
    endfunction

    function void beat(out_beat_t item);
      int stream = int'(item.tid);
      int key = dcmp_stim::text_key(stream, epoch[stream]);
      int lane = pos[stream] % LINE_BYTES;
      int line_start = pos[stream] - lane;
      dcmp_text plain;

      if (!stim.texts.exists(key)) begin
        return;
      end
      plain = stim.texts[key];
      if (item.keep == 0) begin
        if (!item.last) begin
          errors.push_back($sformatf("stream %0d: empty beat without tlast", stream));
        end
        return;
      end
      for (int index = 0; index < LINE_BYTES; index++) begin
        if (item.keep[index] && index != lane) begin
          errors.push_back($sformatf("stream %0d at %0d: keep %04h is not contiguous from lane %0d",
                                     stream, pos[stream], item.keep, pos[stream] % LINE_BYTES));
          return;
        end
        if (item.keep[index]) begin
          if (line_start + index >= plain.bytes.size()) begin
            errors.push_back($sformatf("stream %0d: model byte %0d beyond the plaintext", stream,
                                       line_start + index));
            return;
          end
          if (item.data[8 * index +: 8] != plain.bytes[line_start + index]) begin
            errors.push_back($sformatf("stream %0d byte %0d: model %02h, plaintext %02h", stream,
                                       line_start + index, item.data[8 * index +: 8],
                                       plain.bytes[line_start + index]));
            return;
          end
          lane++;
          pos[stream]++;
          checked_bytes++;
        end
      end
      if (pos[stream] % LINE_BYTES != 0 && !item.last) begin
        errors.push_back($sformatf("stream %0d: partial line at %0d without tlast", stream, pos[stream]));
      end
    endfunction

  endclass

endpackage
