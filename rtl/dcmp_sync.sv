// ============================================================================
// dcmp_sync.sv : reset synchronizer and release register
// ============================================================================

module dcmp_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_early_n,
  output logic reset_n
);

  logic [1:0] stage_q;
  logic       release_q;

  // Two-stage synchronizer, asserted asynchronously
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // Release register for the block's synchronous reset. The ingress ready
  // flop takes the synchronizer output one cycle ahead of the rest, so that
  // it rises with the edge on which the block leaves reset.
  always_ff @(posedge clk) begin
    release_q <= stage_q[1];
  end

  assign reset_early_n = stage_q[1];
  assign reset_n       = release_q;

endmodule
