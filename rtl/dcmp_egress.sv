// ============================================================================
// dcmp_egress.sv : egress FIFO, output registers and event port
// ============================================================================

module dcmp_egress
  import dcmp_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  // Beat from the context merge
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_keep,
  input  logic         beat_last,
  input  logic [2:0]   beat_tid,
  output logic         credit_return,

  // Egress stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tid,

  // Events from the grant stage
  input  logic         event_valid,
  input  logic [3:0]   event_code,
  input  logic [2:0]   event_tid,
  input  logic [1:0]   event_slot,
  output logic         evt_valid,
  output logic [3:0]   evt_code,
  output logic [2:0]   evt_tid,
  output logic [1:0]   evt_slot
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [2:0]   tid;
  } beat_t;

  // ==========================================================================
  // FIFO
  // ==========================================================================

  beat_t [DEPTH-1:0] fifo_q;
  logic  [3:0]       write_q;
  logic  [3:0]       read_q;
  logic              fifo_empty;
  beat_t             in_beat;
  beat_t             out_q;
  logic              out_valid_q;
  logic              out_free;
  logic              to_output;
  logic              fifo_push;
  logic              fifo_pop;

  assign in_beat.data = beat_data;
  assign in_beat.keep = beat_keep;
  assign in_beat.last = beat_last;
  assign in_beat.tid  = beat_tid;

  assign fifo_empty = write_q == read_q;
  assign out_free   = !out_valid_q | m_axis_tready;
  assign to_output  = out_free & fifo_empty & beat_valid;
  assign fifo_push  = beat_valid & !to_output;
  assign fifo_pop   = out_free & !fifo_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q <= '0;
      read_q  <= '0;
    end else begin
      if (fifo_push) begin
        write_q <= write_q + 4'd1;
      end
      if (fifo_pop) begin
        read_q <= read_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_q[write_q[2:0]] <= in_beat;
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q   <= 1'b0;
      out_q.keep    <= '0;
      out_q.last    <= 1'b0;
      out_q.tid     <= '0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= out_valid_q & m_axis_tready;
      if (out_free) begin
        out_valid_q <= fifo_pop | to_output;
        if (fifo_pop) begin
          out_q <= fifo_q[read_q[2:0]];
        end else if (to_output) begin
          out_q <= in_beat;
        end
      end
    end
  end

  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tdata  = out_q.data;
  assign m_axis_tkeep  = out_q.keep;
  assign m_axis_tlast  = out_q.last;
  assign m_axis_tid    = out_q.tid;

  // ==========================================================================
  // Event port
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evt_valid <= 1'b0;
      evt_code  <= '0;
      evt_tid   <= '0;
      evt_slot  <= '0;
    end else begin
      evt_valid <= event_valid;
      evt_code  <= event_code;
      evt_tid   <= event_tid;
      evt_slot  <= event_slot;
    end
  end

endmodule
