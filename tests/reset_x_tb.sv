// ============================================================================
// reset_x_tb.sv : control outputs known through and after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE       = 3;
  localparam int AFTER_CYCLES = 64;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk = 0;
  logic         rst_n = 1'bx;
  logic [7:0]   scan_out;

  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tid;
  logic         evt_valid;
  logic [3:0]   evt_code;
  logic [2:0]   evt_tid;
  logic [1:0]   evt_slot;

  // Idle inputs, with the egress sink ready
  dcmp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (256'd0),
    .s_axis_tkeep  (32'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tid    (3'd0),
    .s_axis_tuser  (2'd0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .evt_valid     (evt_valid),
    .evt_code      (evt_code),
    .evt_tid       (evt_tid),
    .evt_slot      (evt_slot)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Checks
  // ==========================================================================

  int unknown = 0;

  task automatic check_outputs(string phase, int cycle);
    string names [4] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "evt_valid"};
    logic  values [4] = '{s_axis_tready, m_axis_tvalid, m_axis_tlast, evt_valid};
    for (int index = 0; index < 4; index++) begin
      if ($isunknown(values[index])) begin
        if (unknown < 16) begin
          $display("reset_x FAIL: %0s is %b in cycle %0d %0s reset", names[index], values[index], cycle, phase);
        end
        unknown++;
      end
    end
  endtask

  // Synchronous resets act only on the edges after the synchronizer output
  // falls, so the first cycles of reset are not checked.
  initial begin
    repeat (2) @(negedge clk);
    rst_n = 0;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= SETTLE) begin
        check_outputs("in", cycle);
      end
    end
    rst_n = 1;
    for (int cycle = 0; cycle < AFTER_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs("after", cycle);
    end

    if (unknown > 0) begin
      $fatal(1, "reset_x FAIL: %0d unknown control outputs", unknown);
    end
    $display("reset_x PASS: control outputs known from cycle %0d of reset to %0d cycles after it", SETTLE, AFTER_CYCLES);
    $finish;
  end

endmodule
