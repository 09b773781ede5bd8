// ============================================================================
// dcmp_stage.sv : stream contexts, line completion and write buffers
// ============================================================================

module dcmp_stage
  import dcmp_pkg::*;
#(
  parameter int NUM_STREAMS = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // Aligned step and its merged line, stage 7
  input  aligned_t               aligned,
  input  logic [2:0]             next_tid,
  input  logic [127:0]           merged,
  output logic [127:0]           context_partial,
  output logic [127:0]           context_prev,

  // Dictionary lines from the ingress
  input  logic [7:0]             dict_take,
  input  logic [7:0]             dict_word,
  input  logic [127:0]           dict_low,
  input  logic [127:0]           dict_high,

  // Write buffers
  input  logic [7:0]             wb_pop,
  output logic [7:0]             wb_full,
  output logic [7:0]             wb_nonempty,
  output logic [7:0][7:0]        wb_head_word,
  output logic [7:0][127:0]      wb_head_data,

  // Bank reads of the granted step and their source lines
  input  logic [7:0]             read_low,
  input  logic [7:0]             read_high,
  input  logic [7:0]             word_low,
  input  logic [7:0]             word_high,
  input  logic [7:0][127:0]      bank_read_data,
  output logic [127:0]           bank_low,
  output logic [127:0]           bank_high,

  // Egress beat
  output logic                   beat_valid,
  output logic [127:0]           beat_data,
  output logic [15:0]            beat_keep,
  output logic                   beat_last,
  output logic [2:0]             beat_tid,
  output logic                   credit_return,
  output logic                   close_done
);

  // ==========================================================================
  // Stream contexts
  // ==========================================================================

  logic                         data_step;
  logic                         preload_step;
  logic                         emit;
  logic [15:0]                  new_mask;
  logic [15:0]                  context_unsent;
  logic [NUM_STREAMS-1:0][127:0] partial;
  logic [NUM_STREAMS-1:0][127:0] prev;
  logic [NUM_STREAMS-1:0][15:0]  unsent;

  assign data_step    = aligned.valid & (aligned.kind == STEP_DATA);
  assign preload_step = aligned.valid & (aligned.kind == STEP_PRELOAD);
  assign emit         = data_step & (aligned.complete | aligned.last);
  assign new_mask     = aligned.lead_mask | aligned.match_mask | aligned.trail_mask;

  for (genvar w = 0; w < NUM_STREAMS; w++) begin : g_context
    logic         context_clk;
    logic [127:0] partial_q;
    logic [127:0] prev_q;
    logic [15:0]  unsent_q;

    dcmp_clock_gate u_gate (
      .clk       (clk),
      .enable    ((data_step | preload_step) & aligned.stream[w]),
      .scan_en   (scan_en),
      .gated_clk (context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (preload_step | aligned.complete) begin
        prev_q    <= merged;
        partial_q <= '0;
        unsent_q  <= '0;
      end else begin
        partial_q <= merged;
        unsent_q  <= emit ? 16'd0 : (unsent_q | new_mask);
      end
    end

    assign partial[w] = partial_q;
    assign prev[w]    = prev_q;
    assign unsent[w]  = unsent_q;
  end

  // Context of the next step's stream, selected a cycle ahead
  // This keeps the 8:1 select out of the merge loop. When the step merging
  // now belongs to the same stream, its result is taken instead of the
  // context registers, which it has not yet written.
  logic [7:0]   next_stream;
  logic         follow;
  logic [127:0] select_partial;
  logic [127:0] select_prev;
  logic [15:0]  select_unsent;
  logic [127:0] context_partial_q;
  logic [127:0] context_prev_q;
  logic [15:0]  context_unsent_q;

  assign next_stream = 8'd1 << next_tid;
  assign follow      = (data_step | preload_step) & |(aligned.stream[NUM_STREAMS-1:0] & next_stream[NUM_STREAMS-1:0]);

  always_comb begin
    select_partial = '0;
    select_prev    = '0;
    select_unsent  = '0;
    for (int w = 0; w < NUM_STREAMS; w++) begin
      if (next_stream[w]) begin
        select_partial = select_partial | partial[w];
        select_prev    = select_prev | prev[w];
        select_unsent  = select_unsent | unsent[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (follow & (preload_step | aligned.complete)) begin
      context_prev_q    <= merged;
      context_partial_q <= '0;
      context_unsent_q  <= '0;
    end else if (follow) begin
      context_partial_q <= merged;
      context_unsent_q  <= emit ? 16'd0 : (context_unsent_q | new_mask);
    end else begin
      context_partial_q <= select_partial;
      context_prev_q    <= select_prev;
      context_unsent_q  <= select_unsent;
    end
  end

  assign context_partial = context_partial_q;
  assign context_prev    = context_prev_q;
  assign context_unsent  = context_unsent_q;

  // ==========================================================================
  // Egress beat and returns
  // ==========================================================================

  assign beat_valid    = emit;
  assign beat_data     = merged;
  assign beat_keep     = context_unsent | new_mask;
  assign beat_last     = aligned.last;
  assign beat_tid      = aligned.tid;
  assign credit_return = data_step & aligned.credit & !emit;
  assign close_done    = aligned.valid & aligned.close_done;

  // ==========================================================================
  // Completed line register
  // ==========================================================================

  logic         line_valid;
  logic [2:0]   line_bank;
  logic [7:0]   line_word;
  logic [127:0] line_data;

  always_ff @(posedge clk) begin
    line_bank <= aligned.write_bank;
    line_word <= aligned.write_word;
    line_data <= merged;
    if (!reset_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= data_step & aligned.complete;
    end
  end

  // ==========================================================================
  // Write buffers, two entries in a ring per bank
  // ==========================================================================

  // Line register hits of the granted step, a cycle ahead
  logic line_next;
  logic line_low;
  logic line_high;
  logic line_low_q;
  logic line_high_q;

  assign line_next = data_step & aligned.complete;
  assign line_low  = line_next & read_low[aligned.write_bank] & (aligned.write_word == word_low);
  assign line_high = line_next & read_high[aligned.write_bank] & (aligned.write_word == word_high);

  always_ff @(posedge clk) begin
    line_low_q  <= line_low;
    line_high_q <= line_high;
  end

  logic [7:0][127:0] bank_line;
  logic [7:0]        serve_low;
  logic [7:0]        serve_high;

  for (genvar b = 0; b < 8; b++) begin : g_buffer
    logic              buffer_clk;
    logic              line_push;
    logic              dict_push;
    logic              pop;
    logic [127:0]      dict_data;
    logic [1:0]        line_entry;
    logic [1:0]        dict_entry;
    logic              head_q;
    logic              tail_q;
    logic [1:0]        count_q;
    logic [1:0][7:0]   word_q;
    logic [1:0][127:0] data_q;

    assign line_push  = line_valid & (line_bank == 3'(b));
    assign dict_push  = dict_take[b];
    assign pop        = wb_pop[b];
    assign dict_data  = ((b % 2) == 1) ? dict_high : dict_low;

    // A completed line and a dictionary line can arrive in the same cycle,
    // each on its own credit, and the completed line is placed first.
    assign line_entry = line_push ? (2'b01 << tail_q) : 2'b00;
    assign dict_entry = dict_push ? (2'b01 << (tail_q ^ line_push)) : 2'b00;

    dcmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (line_push | dict_push),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      for (int e = 0; e < 2; e++) begin
        if (line_entry[e]) begin
          word_q[e] <= line_word;
          data_q[e] <= line_data;
        end else if (dict_entry[e]) begin
          word_q[e] <= dict_word;
          data_q[e] <= dict_data;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_q  <= 1'b0;
        tail_q  <= 1'b0;
        count_q <= '0;
      end else begin
        head_q  <= head_q ^ pop;
        tail_q  <= tail_q ^ (line_push ^ dict_push);
        count_q <= count_q - 2'(pop) + 2'(line_push) + 2'(dict_push);
      end
    end

    assign wb_full[b]      = count_q == 2'd2;
    assign wb_nonempty[b]  = count_q != 2'd0;
    assign wb_head_word[b] = word_q[head_q];
    assign wb_head_data[b] = data_q[head_q];

    // ------------------------------------------------------------------------
    // Bypass select, a cycle ahead of the bank data
    // ------------------------------------------------------------------------

    // An entry drained in this cycle keeps its line through the next one,
    // because the credits allow no push into it before then. Every entry
    // found here therefore still holds its line when the bank data arrives.
    // The entry after the head is the younger one.
    logic       reads;
    logic [7:0] read_word;
    logic [1:0] pending;
    logic [1:0] found;
    logic [1:0] pick_entry;
    logic       line_hit;
    logic [1:0] pick_entry_q;
    logic       pick_bank_q;
    logic       serve_low_q;
    logic       serve_high_q;

    // A bank serves at most one of the two lines of a step
    assign reads     = read_low[b] | read_high[b];
    assign read_word = read_low[b] ? word_low : word_high;
    assign pending   = (count_q == 2'd2) ? 2'b11 : (count_q == 2'd1) ? (2'b01 << head_q) : 2'b00;
    assign line_hit  = (read_low[b] & line_low) | (read_high[b] & line_high);

    always_comb begin
      for (int e = 0; e < 2; e++) begin
        found[e] = (pending[e] & (word_q[e] == read_word))
                 | (line_entry[e] & (line_word == read_word))
                 | (dict_entry[e] & (dict_word == read_word));
      end
      pick_entry = found[!head_q] ? (2'b01 << !head_q) : (found & (2'b01 << head_q));
    end

    always_ff @(posedge clk) begin
      serve_low_q  <= read_low[b];
      serve_high_q <= read_high[b];
      pick_entry_q <= (reads & !line_hit) ? pick_entry : 2'b00;
      pick_bank_q  <= reads & !line_hit & !(|found);
    end

    // Source line of this bank
    always_comb begin
      bank_line[b] = pick_bank_q ? bank_read_data[b] : '0;
      for (int e = 0; e < 2; e++) begin
        if (pick_entry_q[e]) begin
          bank_line[b] = bank_line[b] | data_q[e];
        end
      end
    end

    assign serve_low[b]  = serve_low_q;
    assign serve_high[b] = serve_high_q;
  end

  // ==========================================================================
  // Source lines
  // ==========================================================================

  always_comb begin
    bank_low  = line_low_q ? line_data : '0;
    bank_high = line_high_q ? line_data : '0;
    for (int b = 0; b < 8; b++) begin
      if (serve_low[b]) begin
        bank_low = bank_low | bank_line[b];
      end
      if (serve_high[b]) begin
        bank_high = bank_high | bank_line[b];
      end
    end
  end

endmodule
