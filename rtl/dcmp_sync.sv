// ============================================================================
// dcmp_sync.sv : two-stage reset synchronizer
// ============================================================================

module dcmp_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_early_n,
  output logic reset_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // The first stage lets the ingress ready flop rise with the release edge
  assign reset_early_n = stage_q[0];
  assign reset_n       = stage_q[1];

endmodule
