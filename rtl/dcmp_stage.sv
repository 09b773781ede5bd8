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
  output logic [7:0][1:0]        wb_valid,
  output logic [7:0][1:0][7:0]   wb_word,
  output logic [7:0][1:0][127:0] wb_data,

  // Completed line register, stage 8
  output logic                   line_valid,
  output logic [2:0]             line_bank,
  output logic [7:0]             line_word,
  output logic [127:0]           line_data,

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

  always_comb begin
    context_partial = '0;
    context_prev    = '0;
    context_unsent  = '0;
    for (int w = 0; w < NUM_STREAMS; w++) begin
      if (aligned.stream[w]) begin
        context_partial = context_partial | partial[w];
        context_prev    = context_prev | prev[w];
        context_unsent  = context_unsent | unsent[w];
      end
    end
  end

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
  // Write buffers, two lines per bank, oldest in slot 0
  // ==========================================================================

  // A completed line and a dictionary line can arrive in the same cycle, each
  // on its own credit, so a buffer takes up to two lines at once
  for (genvar b = 0; b < 8; b++) begin : g_buffer
    logic         buffer_clk;
    logic [1:0]   count_q;
    logic         line_push;
    logic         dict_push;
    logic         pop;
    logic [1:0]   kept;
    logic [7:0]   first_word;
    logic [127:0] first_data;
    logic [127:0] dict_data;
    logic [7:0]   word0_q;
    logic [7:0]   word1_q;
    logic [127:0] data0_q;
    logic [127:0] data1_q;

    assign line_push  = line_valid & (line_bank == 3'(b));
    assign dict_push  = dict_take[b];
    assign pop        = wb_pop[b];
    assign kept       = count_q - 2'(pop);
    assign dict_data  = ((b % 2) == 1) ? dict_high : dict_low;
    assign first_word = line_push ? line_word : dict_word;
    assign first_data = line_push ? line_data : dict_data;

    dcmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (line_push | dict_push | pop),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      if (pop) begin
        word0_q <= word1_q;
        data0_q <= data1_q;
      end
      if (kept == 2'd0) begin
        if (line_push | dict_push) begin
          word0_q <= first_word;
          data0_q <= first_data;
        end
        if (line_push & dict_push) begin
          word1_q <= dict_word;
          data1_q <= dict_data;
        end
      end else if (line_push | dict_push) begin
        word1_q <= first_word;
        data1_q <= first_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count_q <= '0;
      end else begin
        count_q <= kept + 2'(line_push) + 2'(dict_push);
      end
    end

    assign wb_full[b]      = count_q == 2'd2;
    assign wb_nonempty[b]  = count_q != 2'd0;
    assign wb_head_word[b] = word0_q;
    assign wb_head_data[b] = data0_q;
    assign wb_valid[b]     = {count_q == 2'd2, count_q != 2'd0};
    assign wb_word[b]      = {word1_q, word0_q};
    assign wb_data[b]      = {data1_q, data0_q};
  end

endmodule
