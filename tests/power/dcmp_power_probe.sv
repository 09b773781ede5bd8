// ============================================================================
// dcmp_power_probe.sv : cycle counts of load enables and bank enables
// ============================================================================

module dcmp_power_probe (
  input  logic       clk,
  input  logic       rst_n,

  // Ingress
  input  logic       accept,
  input  logic       consume,
  input  logic       head_valid_q,
  input  logic       skid_valid_q,
  input  logic       queue_push,
  input  logic       dict_push,
  input  logic [2:0] queue_write_q,
  input  logic       s_axis_tvalid,

  // Egress
  input  logic       fifo_push,
  input  logic [3:0] fifo_write_q,
  input  logic       m_axis_tready,

  // Banks
  input  logic [7:0] bank_enable_q
);

  longint cycles;
  longint unknown;
  longint reset_cycles;
  longint entry_loads [4];
  longint skid_loads;
  longint skid_accept_loads;
  longint skid_consume_loads;
  longint stage_loads;
  longint fifo_loads [8];
  longint bank_enabled [8];
  longint tvalid_high;
  longint tready_high;

  logic   entry_load;
  logic   skid_accept_load;
  logic   skid_consume_load;
  logic   skid_load;
  logic   stage_load;

  assign entry_load        = consume & queue_push;
  assign skid_accept_load  = accept & head_valid_q & !consume;
  assign skid_consume_load = consume & skid_valid_q;
  assign skid_load         = skid_accept_load | skid_consume_load;
  assign stage_load        = consume & dict_push;

  initial begin
    cycles             = 0;
    unknown            = 0;
    reset_cycles       = 0;
    skid_loads         = 0;
    skid_accept_loads  = 0;
    skid_consume_loads = 0;
    stage_loads        = 0;
    tvalid_high        = 0;
    tready_high        = 0;
    foreach (entry_loads[e]) entry_loads[e] = 0;
    foreach (fifo_loads[e]) fifo_loads[e] = 0;
    foreach (bank_enabled[b]) bank_enabled[b] = 0;
  end

  // Values before each rising edge
  always @(posedge clk) begin
    cycles++;
    if (rst_n !== 1'b1) begin
      reset_cycles++;
    end
    if ($isunknown({entry_load, skid_load, stage_load, fifo_push, queue_write_q, fifo_write_q, bank_enable_q})) begin
      unknown++;
    end
    for (int e = 0; e < 4; e++) begin
      entry_loads[e] += (entry_load === 1'b1 && queue_write_q[1:0] === 2'(e));
    end
    for (int e = 0; e < 8; e++) begin
      fifo_loads[e] += (fifo_push === 1'b1 && fifo_write_q[2:0] === 3'(e));
    end
    for (int b = 0; b < 8; b++) begin
      bank_enabled[b] += (bank_enable_q[b] === 1'b1);
    end
    skid_loads         += (skid_load === 1'b1);
    skid_accept_loads  += (skid_accept_load === 1'b1);
    skid_consume_loads += (skid_consume_load === 1'b1);
    stage_loads        += (stage_load === 1'b1);
    tvalid_high        += (s_axis_tvalid === 1'b1);
    tready_high        += (m_axis_tready === 1'b1);
  end

  // Counts for the duty table
  final begin
    $display("DUTY cycles %0d %0d", cycles, cycles);
    $display("DUTY reset %0d %0d", reset_cycles, cycles);
    $display("DUTY unknown %0d %0d", unknown, cycles);
    for (int e = 0; e < 4; e++) begin
      $display("DUTY u_ingress.entries_q[%0d] %0d %0d", e, entry_loads[e], cycles);
    end
    $display("DUTY u_ingress.skid_q %0d %0d", skid_loads, cycles);
    $display("DUTY u_ingress.skid_q.on_accept %0d %0d", skid_accept_loads, cycles);
    $display("DUTY u_ingress.skid_q.on_consume %0d %0d", skid_consume_loads, cycles);
    $display("DUTY u_ingress.stage_data_q %0d %0d", stage_loads, cycles);
    for (int e = 0; e < 8; e++) begin
      $display("DUTY u_egress.fifo_q[%0d] %0d %0d", e, fifo_loads[e], cycles);
    end
    for (int b = 0; b < 8; b++) begin
      $display("DUTY g_bank[%0d].u_bank.enable_q %0d %0d", b, bank_enabled[b], cycles);
    end
    $display("DUTY s_axis_tvalid %0d %0d", tvalid_high, cycles);
    $display("DUTY m_axis_tready %0d %0d", tready_high, cycles);
  end

endmodule

// Bound into every instance of the design top, with the ingress and egress
// terms read where they are computed
bind dcmp dcmp_power_probe u_power_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .accept        (u_ingress.accept),
  .consume       (u_ingress.consume),
  .head_valid_q  (u_ingress.head_valid_q),
  .skid_valid_q  (u_ingress.skid_valid_q),
  .queue_push    (u_ingress.queue_push),
  .dict_push     (u_ingress.dict_push),
  .queue_write_q (u_ingress.queue_write_q),
  .s_axis_tvalid (s_axis_tvalid),
  .fifo_push     (u_egress.fifo_push),
  .fifo_write_q  (u_egress.write_q),
  .m_axis_tready (m_axis_tready),
  .bank_enable_q ({g_bank[7].u_bank.enable_q, g_bank[6].u_bank.enable_q, g_bank[5].u_bank.enable_q,
                   g_bank[4].u_bank.enable_q, g_bank[3].u_bank.enable_q, g_bank[2].u_bank.enable_q,
                   g_bank[1].u_bank.enable_q, g_bank[0].u_bank.enable_q})
);
