// ============================================================================
// dcmp_lockstep.sv : C1 and D0 compared port by port each cycle
// ============================================================================

`define LOCKSTEP_COMPARE(port) \
  if (c1_``port !== d0_``port) begin \
    $error("LOCKSTEP DIFFERENCE cycle=%0d port=%s c1=%h d0=%h", cycle, `"port`", c1_``port, d0_``port); \
    differences++; \
  end

`define LOCKSTEP_KNOWN(port) \
  if ($isunknown(c1_``port) || $isunknown(d0_``port)) begin \
    $error("LOCKSTEP UNKNOWN cycle=%0d port=%s c1=%b d0=%b", cycle, `"port`", c1_``port, d0_``port); \
    differences++; \
  end

module dcmp #(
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
  // Outputs of both copies
  // ==========================================================================

  logic [7:0]   c1_scan_out,      d0_scan_out;
  logic         c1_s_axis_tready, d0_s_axis_tready;
  logic         c1_m_axis_tvalid, d0_m_axis_tvalid;
  logic [127:0] c1_m_axis_tdata,  d0_m_axis_tdata;
  logic [15:0]  c1_m_axis_tkeep,  d0_m_axis_tkeep;
  logic         c1_m_axis_tlast,  d0_m_axis_tlast;
  logic [2:0]   c1_m_axis_tid,    d0_m_axis_tid;
  logic         c1_evt_valid,     d0_evt_valid;
  logic [3:0]   c1_evt_code,      d0_evt_code;
  logic [2:0]   c1_evt_tid,       d0_evt_tid;
  logic [1:0]   c1_evt_slot,      d0_evt_slot;

  // ==========================================================================
  // Reference and candidate
  // ==========================================================================

  c1_dcmp #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_c1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (c1_scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (c1_s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (c1_m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (c1_m_axis_tdata),
    .m_axis_tkeep  (c1_m_axis_tkeep),
    .m_axis_tlast  (c1_m_axis_tlast),
    .m_axis_tid    (c1_m_axis_tid),
    .evt_valid     (c1_evt_valid),
    .evt_code      (c1_evt_code),
    .evt_tid       (c1_evt_tid),
    .evt_slot      (c1_evt_slot)
  );

  d0_dcmp #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_d0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (d0_scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (d0_s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (d0_m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (d0_m_axis_tdata),
    .m_axis_tkeep  (d0_m_axis_tkeep),
    .m_axis_tlast  (d0_m_axis_tlast),
    .m_axis_tid    (d0_m_axis_tid),
    .evt_valid     (d0_evt_valid),
    .evt_code      (d0_evt_code),
    .evt_tid       (d0_evt_tid),
    .evt_slot      (d0_evt_slot)
  );

  // D0 drives the bench
  assign scan_out      = d0_scan_out;
  assign s_axis_tready = d0_s_axis_tready;
  assign m_axis_tvalid = d0_m_axis_tvalid;
  assign m_axis_tdata  = d0_m_axis_tdata;
  assign m_axis_tkeep  = d0_m_axis_tkeep;
  assign m_axis_tlast  = d0_m_axis_tlast;
  assign m_axis_tid    = d0_m_axis_tid;
  assign evt_valid     = d0_evt_valid;
  assign evt_code      = d0_evt_code;
  assign evt_tid       = d0_evt_tid;
  assign evt_slot      = d0_evt_slot;

  // ==========================================================================
  // Comparison
  // ==========================================================================

  localparam int RELEASE_EDGES = 3;

  longint cycle = 0;
  longint compared = 0;
  int     differences = 0;
  bit     reset_seen = 0;
  bit     released = 0;
  int     high_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Ports are sampled at the rising edge, before any register of either copy
  // moves, as the bench samples them, from the first edge with rst_n low.
  // Equal X bits match, because the egress data ports stay X in both copies
  // for some hundred cycles after reset, until the FIFO entries are first
  // written. Once the block has left its first reset, the handshake and
  // valid ports must also be 0 or 1 in both copies, since an X there would
  // match itself and hide a stalled interface.
  always @(posedge clk) begin : compare
    if (!rst_n) begin
      reset_seen = 1;
      high_edges = 0;
    end else if (reset_seen && high_edges < RELEASE_EDGES) begin
      high_edges++;
      if (high_edges == RELEASE_EDGES) begin
        released = 1;
      end
    end

    if (reset_seen) begin
      compared++;
      `LOCKSTEP_COMPARE(scan_out)
      `LOCKSTEP_COMPARE(s_axis_tready)
      `LOCKSTEP_COMPARE(m_axis_tvalid)
      `LOCKSTEP_COMPARE(m_axis_tdata)
      `LOCKSTEP_COMPARE(m_axis_tkeep)
      `LOCKSTEP_COMPARE(m_axis_tlast)
      `LOCKSTEP_COMPARE(m_axis_tid)
      `LOCKSTEP_COMPARE(evt_valid)
      `LOCKSTEP_COMPARE(evt_code)
      `LOCKSTEP_COMPARE(evt_tid)
      `LOCKSTEP_COMPARE(evt_slot)
    end

    if (released) begin
      `LOCKSTEP_KNOWN(s_axis_tready)
      `LOCKSTEP_KNOWN(m_axis_tvalid)
      `LOCKSTEP_KNOWN(evt_valid)
    end

    if (differences != 0) begin
      $finish;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  final begin
    if (differences != 0) begin
      $display("LOCKSTEP FAIL %0d differences at cycle %0d", differences, cycle);
    end else if (!released) begin
      $display("LOCKSTEP FAIL the block never left reset in %0d cycles", cycle);
    end else begin
      $display("LOCKSTEP PASS %0d cycles compared", compared);
    end
  end

endmodule

`undef LOCKSTEP_COMPARE
`undef LOCKSTEP_KNOWN
