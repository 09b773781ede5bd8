// ============================================================================
// scan_shift_tb.sv : flush test of every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS      = 8;
  localparam int MIN_COMPARE = 64;
  localparam int MAX_CYCLES  = 8192;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk = 0;
  logic         rst_n = 1;
  logic         scan_en = 1;
  logic [7:0]   scan_in = '0;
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

  dcmp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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

  // ==========================================================================
  // Pattern and capture
  // ==========================================================================

  bit   shifted  [CHAINS][MAX_CYCLES];
  logic captured [CHAINS][MAX_CYCLES];

  // One 32-bit Galois LFSR per chain, each from its own seed, so that data
  // arriving from a neighbouring chain does not match.
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA300_0001 : 32'h0);
  endfunction

  // The chain is found where the output repeats the input, either way up,
  // in every cycle from its first one. Each SDFH flop inverts, so the data
  // must arrive inverted when the length is odd and true when it is even.
  function automatic void find_chain(int chain, int cycles, output int length, output bit inverted);
    length = -1;
    inverted = 0;
    for (int delay = 1; delay <= cycles - MIN_COMPARE; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          if (captured[chain][cycle] !== (shifted[chain][cycle - delay] ^ polarity[0])) begin
            match = 0;
          end
        end
        if (match) begin
          length = delay;
          inverted = polarity[0];
          return;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Flush
  // ==========================================================================

  initial begin
    int scan_flops;
    int scan_chains;
    int shortest;
    int longest;
    int cycles;
    int total;
    int broken;
    logic [31:0] state [CHAINS];

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $fatal(1, "scan_shift FAIL: +scan_flops=N is not given");
    end
    if (!$value$plusargs("scan_chains=%d", scan_chains) || scan_chains != CHAINS) begin
      $fatal(1, "scan_shift FAIL: +scan_chains must be %0d", CHAINS);
    end
    shortest = scan_flops / CHAINS;
    longest  = (scan_flops + CHAINS - 1) / CHAINS;
    cycles   = 2 * longest + 2 * MIN_COMPARE;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift FAIL: %0d flops need %0d cycles, more than %0d", scan_flops, cycles, MAX_CYCLES);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 + 32'h0101_0101 * (chain + 1);
    end

    // Shift clock low when the pins are driven, so the clock gates' latches
    // take scan_en before the first rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        shifted[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
        state[chain] = lfsr_step(state[chain]);
      end
      #5 clk = 1;
      #5 clk = 0;
    end

    // Lengths and polarity
    total = 0;
    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      find_chain(chain, cycles, length, inverted);
      if (length < 0) begin
        $display("scan_shift FAIL: chain %0d, the pattern from scan_in[%0d] never reaches scan_out[%0d] in %0d cycles",
                 chain, chain, chain, cycles);
        broken++;
        continue;
      end
      total += length;
      if (length < shortest || length > longest) begin
        $display("scan_shift FAIL: chain %0d has %0d flops, expected %0d to %0d", chain, length, shortest, longest);
        broken++;
      end else if (inverted != length[0]) begin
        $display("scan_shift FAIL: chain %0d has %0d flops but its data arrives %0s",
                 chain, length, inverted ? "inverted" : "true");
        broken++;
      end else begin
        $display("scan_shift chain %0d: %0d flops, data %0s", chain, length, inverted ? "inverted" : "true");
      end
    end
    if (broken > 0) begin
      $fatal(1, "scan_shift FAIL: %0d of %0d chains broken", broken, CHAINS);
    end
    if (total != scan_flops) begin
      $fatal(1, "scan_shift FAIL: chains hold %0d flops of %0d", total, scan_flops);
    end
    $display("scan_shift PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, total, cycles);
    $finish;
  end

endmodule
