// ============================================================================
// dcmp_bank.sv : one SRAM bank with its input registers
// ============================================================================

module dcmp_bank (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         enable_q;
  logic         we_q;
  logic [7:0]   address_q;
  logic [127:0] write_data_q;

  // Input registers beside the macro
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      we_q     <= 1'b0;
    end else begin
      enable_q <= enable;
      we_q     <= write;
    end
  end

  always_ff @(posedge clk) begin
    address_q    <= address;
    write_data_q <= write_data;
  end

  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (address_q),
    .we_in   (we_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (enable_q)
  );

endmodule
