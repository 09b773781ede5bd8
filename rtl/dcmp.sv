// ============================================================================
// dcmp.sv : dictionary-primed LZ decompression engine, top level
// ============================================================================

module dcmp
  import dcmp_pkg::*;
#(
  parameter int NUM_STREAMS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tid,
  input  logic [1:0]   s_axis_tuser,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tid,

  output logic         evt_valid,
  output logic [3:0]   evt_code,
  output logic [2:0]   evt_tid,
  output logic [1:0]   evt_slot
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  logic                   reset_early_n;
  logic                   reset_n;

  logic                   cfg_commit;
  logic [3:0]             cfg_opcode;
  logic [1:0]             cfg_slot;
  logic [12:0]            cfg_length;
  logic [2:0]             cfg_tid;
  logic [3:0]             cfg_code;
  logic                   cfg_wait;
  logic                   load_finish;
  logic                   load_good;
  logic [7:0]             stream_open;
  logic [7:0][1:0]        stream_slot;
  logic [3:0][12:0]       slot_length;

  queue_entry_t [3:0]     queue_entries;
  logic [3:0]             queue_closed;
  logic [3:0][7:0]        queue_limit;
  logic [3:0][2:0]        queue_limit_ptr;
  logic [3:0]             queue_lit_end;
  logic [3:0]             queue_end;
  logic [3:0]             queue_excess;
  logic [2:0]             queue_write_ptr;
  logic [2:0]             queue_release_ptr;

  logic                   stray_pending;
  logic [1:0]             stray_entry;
  logic [2:0]             stray_tid;
  logic                   stray_taken;

  logic [3:0][5:0]        lit_count;
  logic [2:0]             lit_write_ptr;
  logic [7:0]             lit_write_pos;
  logic                   lit_full;
  logic [127:0]           lit_run;
  logic                   sched_idle;
  logic [2:0]             sched_read_entry;

  logic [7:0]             dict_room;
  logic [7:0]             dict_take;
  logic [7:0]             dict_word;
  logic [127:0]           dict_low;
  logic [127:0]           dict_high;

  logic [7:0]             wb_pop;
  logic [7:0]             wb_full;
  logic [7:0]             wb_nonempty;
  logic [7:0][7:0]        wb_head_word;
  logic [7:0][127:0]      wb_head_data;

  logic [7:0]             bank_enable;
  logic [7:0]             bank_write;
  logic [7:0][7:0]        bank_address;
  logic [7:0][127:0]      bank_read_data;
  logic [127:0]           bank_low;
  logic [127:0]           bank_high;

  step_t                  granted;
  logic [2:0]             next_tid;
  aligned_t               aligned;
  logic [127:0]           merged;
  logic [127:0]           context_partial;
  logic [127:0]           context_prev;

  logic                   beat_valid;
  logic [127:0]           beat_data;
  logic [15:0]            beat_keep;
  logic                   beat_last;
  logic [2:0]             beat_tid;
  logic                   credit_return_beat;
  logic                   credit_return_step;
  logic                   close_done;

  logic                   event_valid;
  logic [3:0]             event_code;
  logic [2:0]             event_tid;
  logic [1:0]             event_slot;

  // Scan chains are stitched in the layout flow
  assign scan_out = 8'd0;

  // ==========================================================================
  // Units
  // ==========================================================================

  dcmp_sync u_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset_early_n (reset_early_n),
    .reset_n       (reset_n)
  );

  dcmp_ingress u_ingress (
    .clk               (clk),
    .reset_n           (reset_n),
    .reset_early_n     (reset_early_n),
    .scan_en           (scan_en),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tid        (s_axis_tid),
    .s_axis_tuser      (s_axis_tuser),
    .cfg_commit        (cfg_commit),
    .cfg_opcode        (cfg_opcode),
    .cfg_slot          (cfg_slot),
    .cfg_length        (cfg_length),
    .cfg_tid           (cfg_tid),
    .cfg_code          (cfg_code),
    .cfg_wait          (cfg_wait),
    .load_finish       (load_finish),
    .load_good         (load_good),
    .stream_open       (stream_open),
    .queue_entries     (queue_entries),
    .queue_closed      (queue_closed),
    .queue_limit       (queue_limit),
    .queue_limit_ptr   (queue_limit_ptr),
    .queue_lit_end     (queue_lit_end),
    .queue_end         (queue_end),
    .queue_excess      (queue_excess),
    .queue_write_ptr   (queue_write_ptr),
    .queue_release_ptr (queue_release_ptr),
    .stray_pending     (stray_pending),
    .stray_entry       (stray_entry),
    .stray_tid         (stray_tid),
    .stray_taken       (stray_taken),
    .lit_count         (lit_count),
    .lit_write_ptr     (lit_write_ptr),
    .lit_write_pos     (lit_write_pos),
    .lit_full          (lit_full),
    .lit_read_entry    (granted.lit_entry),
    .lit_read_byte     (granted.lit_byte),
    .lit_release       (granted.lit_release),
    .lit_free          (granted.lit_free),
    .lit_run           (lit_run),
    .sched_idle        (sched_idle),
    .sched_read_entry  (sched_read_entry),
    .dict_room         (dict_room),
    .dict_take         (dict_take),
    .dict_word         (dict_word),
    .dict_low          (dict_low),
    .dict_high         (dict_high)
  );

  dcmp_dict #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_dict (
    .clk         (clk),
    .reset_n     (reset_n),
    .cfg_commit  (cfg_commit),
    .cfg_opcode  (cfg_opcode),
    .cfg_slot    (cfg_slot),
    .cfg_length  (cfg_length),
    .cfg_tid     (cfg_tid),
    .cfg_code    (cfg_code),
    .cfg_wait    (cfg_wait),
    .load_finish (load_finish),
    .load_good   (load_good),
    .close_done  (close_done),
    .stream_open (stream_open),
    .stream_slot (stream_slot),
    .slot_length (slot_length)
  );

  dcmp_sched #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_sched (
    .clk                (clk),
    .reset_n            (reset_n),
    .queue_entries      (queue_entries),
    .queue_closed       (queue_closed),
    .queue_limit        (queue_limit),
    .queue_limit_ptr    (queue_limit_ptr),
    .queue_lit_end      (queue_lit_end),
    .queue_end          (queue_end),
    .queue_excess       (queue_excess),
    .queue_write_ptr    (queue_write_ptr),
    .queue_release_ptr  (queue_release_ptr),
    .stray_pending      (stray_pending),
    .stray_entry        (stray_entry),
    .stray_tid          (stray_tid),
    .stray_taken        (stray_taken),
    .lit_count          (lit_count),
    .lit_write_ptr      (lit_write_ptr),
    .lit_write_pos      (lit_write_pos),
    .lit_full           (lit_full),
    .sched_idle         (sched_idle),
    .sched_read_entry   (sched_read_entry),
    .stream_slot        (stream_slot),
    .slot_length        (slot_length),
    .wb_full            (wb_full),
    .wb_nonempty        (wb_nonempty),
    .wb_head_word       (wb_head_word),
    .dict_take          (dict_take),
    .dict_room          (dict_room),
    .wb_pop             (wb_pop),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .credit_return_beat (credit_return_beat),
    .credit_return_step (credit_return_step),
    .event_valid        (event_valid),
    .event_code         (event_code),
    .event_tid          (event_tid),
    .event_slot         (event_slot),
    .granted            (granted)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    dcmp_bank u_bank (
      .clk          (clk),
      .reset_n      (reset_n),
      .enable       (bank_enable[b]),
      .write        (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (wb_head_data[b]),
      .read_data    (bank_read_data[b])
    );
  end

  dcmp_align u_align (
    .clk             (clk),
    .reset_n         (reset_n),
    .granted         (granted),
    .bank_low        (bank_low),
    .bank_high       (bank_high),
    .lit_run         (lit_run),
    .context_partial (context_partial),
    .context_prev    (context_prev),
    .next_tid        (next_tid),
    .aligned         (aligned),
    .merged          (merged)
  );

  dcmp_stage #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_stage (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .aligned         (aligned),
    .next_tid        (next_tid),
    .merged          (merged),
    .context_partial (context_partial),
    .context_prev    (context_prev),
    .dict_take       (dict_take),
    .dict_word       (dict_word),
    .dict_low        (dict_low),
    .dict_high       (dict_high),
    .wb_pop          (wb_pop),
    .wb_full         (wb_full),
    .wb_nonempty     (wb_nonempty),
    .wb_head_word    (wb_head_word),
    .wb_head_data    (wb_head_data),
    .read_low        (granted.read_low),
    .read_high       (granted.read_high),
    .word_low        (granted.word_low),
    .word_high       (granted.word_high),
    .bank_read_data  (bank_read_data),
    .bank_low        (bank_low),
    .bank_high       (bank_high),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_last       (beat_last),
    .beat_tid        (beat_tid),
    .credit_return   (credit_return_step),
    .close_done      (close_done)
  );

  dcmp_egress u_egress (
    .clk           (clk),
    .reset_n       (reset_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_tid      (beat_tid),
    .credit_return (credit_return_beat),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .event_valid   (event_valid),
    .event_code    (event_code),
    .event_tid     (event_tid),
    .event_slot    (event_slot),
    .evt_valid     (evt_valid),
    .evt_code      (evt_code),
    .evt_tid       (evt_tid),
    .evt_slot      (evt_slot)
  );

endmodule
