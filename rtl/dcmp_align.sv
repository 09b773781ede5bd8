// ============================================================================
// dcmp_align.sv : bank select, bypass, rotation and literal merge
// ============================================================================

module dcmp_align
  import dcmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // Granted step, stage 5
  input  step_t                  granted,

  // Bank outputs and input registers
  input  logic [7:0][127:0]      bank_read_data,
  input  logic [7:0]             bank_write_q,
  input  logic [7:0][7:0]        bank_address_q,
  input  logic [7:0][127:0]      bank_write_data_q,

  // Write buffers and the completed line register
  input  logic [7:0][1:0]        wb_valid,
  input  logic [7:0][1:0][7:0]   wb_word,
  input  logic [7:0][1:0][127:0] wb_data,
  input  logic                   line_valid,
  input  logic [2:0]             line_bank,
  input  logic [7:0]             line_word,
  input  logic [127:0]           line_data,

  // Literal bytes of the step
  input  logic [127:0]           lit_run,

  // Context of the aligned step's stream
  input  logic [127:0]           context_partial,
  input  logic [127:0]           context_prev,

  output aligned_t               aligned,
  output logic [127:0]           merged
);

  // ==========================================================================
  // Lane masks and source indices, stage 5
  // ==========================================================================

  // Worked out during the SRAM access, which leaves stage 6 to the bank data
  logic [4:0]       match_start;
  logic [4:0]       trail_start;
  logic [4:0]       trail_end;
  logic [15:0]      lead_mask;
  logic [15:0]      match_mask;
  logic [15:0]      trail_mask;
  logic [15:0][4:0] index;

  assign match_start = 5'(granted.start) + granted.lead;
  assign trail_start = match_start + granted.match;
  assign trail_end   = trail_start + granted.trail;

  // Lane phase modulo the distance, as a table of 256 entries indexed by
  // {phase, distance}, which maps to far fewer gate levels than a divider
  function automatic logic [255:0][3:0] modulo_table();
    logic [255:0][3:0] table_value;
    for (int value = 0; value < 16; value++) begin
      for (int divisor = 0; divisor < 16; divisor++) begin
        table_value[16*value+divisor] = (divisor == 0) ? 4'd0 : 4'(value % divisor);
      end
    end
    return table_value;
  endfunction

  localparam logic [255:0][3:0] MODULO = modulo_table();

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [3:0] phase;
      lead_mask[j]  = (5'(j) >= 5'(granted.start)) & (5'(j) < match_start);
      match_mask[j] = (5'(j) >= match_start) & (5'(j) < trail_start);
      trail_mask[j] = (5'(j) >= trail_start) & (5'(j) < trail_end);
      phase         = 4'(j) - match_start[3:0];
      if (granted.short_mode) begin
        index[j] = 5'd16 + 5'(match_start[3:0]) - 5'(granted.distance) + 5'(MODULO[{phase, granted.distance}]);
      end else begin
        index[j] = 5'(granted.source_lane) + 5'(phase);
      end
    end
  end

  // ==========================================================================
  // Stage 5 register
  // ==========================================================================

  typedef struct packed {
    logic             valid;
    logic [1:0]       kind;
    logic [2:0]       tid;
    logic [15:0]      lead_mask;
    logic [15:0]      match_mask;
    logic [15:0]      trail_mask;
    logic [15:0][4:0] index;
    logic [3:0]       lead_shift;
    logic [3:0]       trail_shift;
    logic             short_mode;
    logic             low_prev;
    logic             high_prev;
    logic [7:0]       read_low;
    logic [7:0]       read_high;
    logic [7:0]       word_low;
    logic [7:0]       word_high;
    logic             complete;
    logic [2:0]       write_bank;
    logic [7:0]       write_word;
    logic             last;
    logic             credit;
    logic             close_done;
  } access_t;

  access_t access_q;

  always_ff @(posedge clk) begin
    access_q.tid         <= granted.tid;
    access_q.lead_mask   <= lead_mask;
    access_q.match_mask  <= match_mask;
    access_q.trail_mask  <= trail_mask;
    access_q.index       <= index;
    access_q.lead_shift  <= 4'd0 - granted.start;
    access_q.trail_shift <= 4'd0 - granted.start - granted.match[3:0];
    access_q.short_mode  <= granted.short_mode;
    access_q.low_prev    <= granted.low_prev | granted.short_mode;
    access_q.high_prev   <= granted.high_prev;
    access_q.read_low    <= granted.read_low;
    access_q.read_high   <= granted.read_high;
    access_q.word_low    <= granted.word_low;
    access_q.word_high   <= granted.word_high;
    access_q.complete    <= granted.complete;
    access_q.write_bank  <= granted.write_bank;
    access_q.write_word  <= granted.write_word;
    access_q.last        <= granted.last;
    access_q.credit      <= granted.credit;
    access_q.close_done  <= granted.close_done;
    if (!reset_n) begin
      access_q.valid <= 1'b0;
      access_q.kind  <= STEP_NONE;
    end else begin
      access_q.valid <= granted.valid;
      access_q.kind  <= granted.kind;
    end
  end

  // ==========================================================================
  // Source lines, stage 6
  // ==========================================================================

  // Youngest copy wins: completed line register, newer buffer slot, older
  // buffer slot, bank input register, then the macro
  function automatic logic [127:0] pick_line(
      input logic [7:0]             bank,
      input logic [7:0]             word,
      input logic [7:0][127:0]      read_data,
      input logic [7:0]             write_q,
      input logic [7:0][7:0]        address_q,
      input logic [7:0][127:0]      write_data_q,
      input logic [7:0][1:0]        buffer_valid,
      input logic [7:0][1:0][7:0]   buffer_word,
      input logic [7:0][1:0][127:0] buffer_data,
      input logic                   held_valid,
      input logic [2:0]             held_bank,
      input logic [7:0]             held_word,
      input logic [127:0]           held_data);
    logic [127:0] macro_data;
    logic [127:0] input_data;
    logic [127:0] newer_data;
    logic [127:0] older_data;
    logic         input_hit;
    logic         newer_hit;
    logic         older_hit;
    logic         held_hit;
    macro_data = '0;
    input_data = '0;
    newer_data = '0;
    older_data = '0;
    input_hit  = 1'b0;
    newer_hit  = 1'b0;
    older_hit  = 1'b0;
    for (int b = 0; b < 8; b++) begin
      if (bank[b]) begin
        macro_data = macro_data | read_data[b];
        input_data = input_data | write_data_q[b];
        newer_data = newer_data | buffer_data[b][1];
        older_data = older_data | buffer_data[b][0];
        input_hit  = input_hit | (write_q[b] & (address_q[b] == word));
        newer_hit  = newer_hit | (buffer_valid[b][1] & (buffer_word[b][1] == word));
        older_hit  = older_hit | (buffer_valid[b][0] & (buffer_word[b][0] == word));
      end
    end
    held_hit = held_valid & bank[held_bank] & (held_word == word);
    if (held_hit) begin
      return held_data;
    end
    if (newer_hit) begin
      return newer_data;
    end
    if (older_hit) begin
      return older_data;
    end
    if (input_hit) begin
      return input_data;
    end
    return macro_data;
  endfunction

  logic [127:0] low_line;
  logic [127:0] high_line;

  assign low_line = pick_line(access_q.read_low, access_q.word_low, bank_read_data, bank_write_q,
                              bank_address_q, bank_write_data_q, wb_valid, wb_word, wb_data,
                              line_valid, line_bank, line_word, line_data);
  assign high_line = pick_line(access_q.read_high, access_q.word_high, bank_read_data, bank_write_q,
                               bank_address_q, bank_write_data_q, wb_valid, wb_word, wb_data,
                               line_valid, line_bank, line_word, line_data);

  // ==========================================================================
  // Literal bytes to destination lanes
  // ==========================================================================

  logic [255:0] run_twice;
  logic [127:0] lead_bytes;
  logic [127:0] trail_bytes;
  logic [127:0] lit_line;

  assign run_twice   = {lit_run, lit_run};
  assign lead_bytes  = 128'(run_twice >> {access_q.lead_shift, 3'b000});
  assign trail_bytes = 128'(run_twice >> {access_q.trail_shift, 3'b000});

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      lit_line[8*j +: 8] = access_q.lead_mask[j] ? lead_bytes[8*j +: 8] : trail_bytes[8*j +: 8];
    end
  end

  // ==========================================================================
  // Stage 6 register
  // ==========================================================================

  always_ff @(posedge clk) begin
    aligned.tid        <= access_q.tid;
    aligned.stream     <= 8'd1 << access_q.tid;
    aligned.lead_mask  <= access_q.lead_mask;
    aligned.match_mask <= access_q.match_mask;
    aligned.trail_mask <= access_q.trail_mask;
    aligned.index      <= access_q.index;
    aligned.short_mode <= access_q.short_mode;
    aligned.low_prev   <= access_q.low_prev;
    aligned.high_prev  <= access_q.high_prev;
    aligned.complete   <= access_q.complete;
    aligned.write_bank <= access_q.write_bank;
    aligned.write_word <= access_q.write_word;
    aligned.last       <= access_q.last;
    aligned.credit     <= access_q.credit;
    aligned.low_line   <= low_line;
    aligned.high_line  <= high_line;
    aligned.lit_line   <= lit_line;
    if (!reset_n) begin
      aligned.valid      <= 1'b0;
      aligned.kind       <= STEP_NONE;
      aligned.close_done <= 1'b0;
    end else begin
      aligned.valid      <= access_q.valid;
      aligned.kind       <= access_q.kind;
      aligned.close_done <= access_q.valid & access_q.close_done;
    end
  end

  // ==========================================================================
  // Merge into the context line, stage 7
  // ==========================================================================

  logic [127:0] current;
  logic [127:0] source_low;
  logic [127:0] source_high;
  logic [255:0] source_pair;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      current[8*j +: 8] = aligned.lead_mask[j] ? aligned.lit_line[8*j +: 8] : context_partial[8*j +: 8];
    end
  end

  assign source_low  = aligned.low_prev ? context_prev : aligned.low_line;
  assign source_high = aligned.short_mode ? current : (aligned.high_prev ? context_prev : aligned.high_line);
  assign source_pair = {source_high, source_low};

  always_comb begin
    merged = current;
    if (aligned.kind == STEP_PRELOAD) begin
      merged = aligned.low_line;
    end else begin
      for (int j = 0; j < 16; j++) begin
        if (aligned.match_mask[j]) begin
          merged[8*j +: 8] = source_pair[8*aligned.index[j] +: 8];
        end else if (aligned.trail_mask[j]) begin
          merged[8*j +: 8] = aligned.lit_line[8*j +: 8];
        end
      end
    end
  end

endmodule
