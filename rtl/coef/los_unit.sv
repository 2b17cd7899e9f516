// ============================================================================
// los_unit.sv  Line-of-sight L words for the correlation product
// ============================================================================

module los_unit (
  input  logic              clk,
  input  logic              rst,

  // Profile banks
  input  logic              shadow_load,
  input  logic              shadow_bank_in,
  input  logic              switch_load,

  // Fill of one tap, started with its A segment
  input  logic              fill_begin,
  input  logic [2:0]        fill_tap,

  // LOS memory read port, {bank, tap, row, column, part}
  output logic [8:0]        lm_addr,
  input  logic [17:0]       lm_data,

  // Entries (row, 2 c) and (row, 2 c + 1), {re, im}
  input  logic [3:0]        word_addr,               // {tap parity, row, c}
  output logic [1:0][35:0]  word_data
);

  // LOS memory bank of the shadow and the running profile
  logic shadow_bank, running_bank;

  always_ff @(posedge clk) begin
    if (shadow_load)   shadow_bank  <= shadow_bank_in;
    if (switch_load)   running_bank <= shadow_bank;
  end

  // ==========================================================================
  // Fill
  // ==========================================================================

  // The 32 words of a tap are read in memory order, one a cycle, and each
  // entry is written when its imaginary part arrives.
  logic        filling, arrived;
  logic [4:0]  fill_count;
  logic [2:0]  tap_held;
  logic [4:0]  arrived_count;
  logic [17:0] real_part;

  assign lm_addr = {running_bank, tap_held, fill_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= 1'b0;
      arrived <= 1'b0;
    end else begin
      arrived       <= filling;
      arrived_count <= fill_count;
      if (fill_begin) begin
        filling    <= 1'b1;
        fill_count <= 5'd0;
        tap_held   <= fill_tap;
      end else if (filling) begin
        fill_count <= fill_count + 5'd1;
        if (fill_count == 5'd31) filling <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrived && !arrived_count[0]) real_part <= lm_data;
  end

  // ==========================================================================
  // Word memories by column parity, two taps deep
  // ==========================================================================

  for (genvar j = 0; j < 2; j++) begin : parities
    (* no_rw_check *) logic [35:0] words [16];

    always_ff @(posedge clk) begin
      if (arrived && arrived_count[0] && arrived_count[1] == 1'(j))
        words[{tap_held[0], arrived_count[4:3], arrived_count[2]}] <= {real_part, lm_data};
    end

    assign word_data[j] = words[word_addr];
  end

endmodule
