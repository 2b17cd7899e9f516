// ============================================================================
// los_mem.sv  LOS matrices of both profile banks
// ============================================================================

module los_mem (
  // Host port, {bank, word[7:0]} of words 0x100 to 0x1BF
  input  logic        host_clk,
  input  logic        host_write,
  input  logic [8:0]  host_address,
  input  logic [17:0] host_write_data,
  output logic [17:0] host_read_data,

  // Coefficient domain read port
  input  logic        coef_clk,
  input  logic [8:0]  coef_address,
  output logic [17:0] coef_read_data
);

  // One DP16KD for both banks, zero from configuration and never cleared by
  // a reset
  logic [17:0] words [512];

  initial begin
    for (int i = 0; i < 512; i++) words[i] = '0;
  end

  always_ff @(posedge host_clk) begin
    if (host_write) words[host_address] <= host_write_data;
    host_read_data <= words[host_address];
  end

  always_ff @(posedge coef_clk) coef_read_data <= words[coef_address];

endmodule
