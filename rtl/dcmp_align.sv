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

  // Source lines from the banks or the bypass
  input  logic [127:0]           bank_low,
  input  logic [127:0]           bank_high,

  // Literal bytes of the step
  input  logic [127:0]           lit_run,

  // Context of the aligned step's stream
  input  logic [127:0]           context_partial,
  input  logic [127:0]           context_prev,

  output logic [2:0]             next_tid,
  output aligned_t               aligned,
  output logic [127:0]           merged
);

  // ==========================================================================
  // Lane masks, stage 5
  // ==========================================================================

  logic [4:0]  match_start;
  logic [4:0]  trail_start;
  logic [4:0]  trail_end;
  logic [15:0] lead_mask;
  logic [15:0] match_mask;
  logic [15:0] trail_mask;

  assign match_start = 5'(granted.start) + granted.lead;
  assign trail_start = match_start + granted.match;
  assign trail_end   = trail_start + granted.trail;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      lead_mask[j]  = (5'(j) >= 5'(granted.start)) & (5'(j) < match_start);
      match_mask[j] = (5'(j) >= match_start) & (5'(j) < trail_start);
      trail_mask[j] = (5'(j) >= trail_start) & (5'(j) < trail_end);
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
    logic [3:0]       match_lane;
    logic [3:0]       distance;
    logic [3:0]       source_lane;
    logic [3:0]       lead_shift;
    logic [3:0]       trail_shift;
    logic             short_mode;
    logic             low_prev;
    logic             high_prev;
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
    access_q.match_lane  <= match_start[3:0];
    access_q.distance    <= granted.distance;
    access_q.source_lane <= granted.source_lane;
    access_q.lead_shift  <= 4'd0 - granted.start;
    access_q.trail_shift <= 4'd0 - granted.start - granted.match[3:0];
    access_q.short_mode  <= granted.short_mode;
    access_q.low_prev    <= granted.low_prev | granted.short_mode;
    access_q.high_prev   <= granted.high_prev;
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

  assign next_tid = access_q.tid;

  // ==========================================================================
  // Source indices, stage 6
  // ==========================================================================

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

  logic [15:0][4:0] index;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [3:0] phase;
      phase = 4'(j) - access_q.match_lane;
      if (access_q.short_mode) begin
        index[j] = 5'd16 + 5'(access_q.match_lane) - 5'(access_q.distance) + 5'(MODULO[{phase, access_q.distance}]);
      end else begin
        index[j] = 5'(access_q.source_lane) + 5'(phase);
      end
    end
  end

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
    aligned.index      <= index;
    aligned.short_mode <= access_q.short_mode;
    aligned.low_prev   <= access_q.low_prev;
    aligned.high_prev  <= access_q.high_prev;
    aligned.complete   <= access_q.complete;
    aligned.write_bank <= access_q.write_bank;
    aligned.write_word <= access_q.write_word;
    aligned.last       <= access_q.last;
    aligned.credit     <= access_q.credit;
    aligned.low_line   <= bank_low;
    aligned.high_line  <= bank_high;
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
