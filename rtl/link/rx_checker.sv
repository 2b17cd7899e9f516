// ============================================================================
// rx_checker.sv  Data-lane pattern checker and bit-error counter
// ============================================================================

module rx_checker (
  input  logic        clk,
  input  logic [1:0]  pattern,       // 1 fixed word, 2 ramp, 3 PRBS-15
  input  logic [15:0] fixed_word,
  input  logic        complement,    // data_q: PRBS arrives inverted
  input  logic        active,        // framed word
  input  logic [1:0]  position,      // nibble of the sample, 0 most significant
  input  logic [3:0]  nibble,        // most significant bit in bit 3
  input  logic        restart,
  input  logic        count,
  input  logic        clear,
  output logic        locked,
  output logic        pass,          // eight matching samples while locked
  output logic [31:0] errors
);

  localparam logic [1:0] FIXED = 2'd1;
  localparam logic [1:0] RAMP  = 2'd2;
  localparam logic [1:0] PRBS  = 2'd3;

  // ==========================================================================
  // Prediction
  // ==========================================================================

  // PRBS-15 runs in the last fifteen bits of the lane, newest in bit 0, fed
  // with the received bits while unlocked and with its own x^15 + x^14 + 1
  // bits once locked. A fixed word is compared directly. A ramp is only
  // followed by its least significant bit, which changes in every sample.
  logic [14:0] generator = '0;
  logic [3:0]  received;
  logic [3:0]  predicted;
  logic [3:0]  expected;
  logic        sample_end;
  logic        word_error;
  logic        lsb_last = 1'b0;

  assign received   = nibble ^ {4{complement && pattern == PRBS}};
  assign predicted  = {generator[13] ^ generator[14], generator[12] ^ generator[13],
                       generator[11] ^ generator[12], generator[10] ^ generator[11]};
  assign expected   = (pattern == FIXED) ? fixed_word[4'd15 - {position, 2'b00} -: 4] : predicted;
  assign sample_end = active && position == 2'd3;
  assign word_error = (pattern == RAMP) ? (sample_end && nibble[0] == lsb_last) : (received != expected);

  always_ff @(posedge clk) begin
    if (active) generator <= {generator[10:0], locked ? predicted : received};
    if (sample_end) lsb_last <= nibble[0];
  end

  // ==========================================================================
  // Lock
  // ==========================================================================

  logic       sample_error;
  logic       sample_zero;
  logic [3:0] error_run;
  logic [3:0] clean_run;

  initial locked = 1'b0;

  always_ff @(posedge clk) begin
    // The sample in which a restart falls is partial, so it counts as bad,
    // and the pattern may change on the same edge
    if (restart) begin
      locked       <= 1'b0;
      sample_error <= 1'b1;
      sample_zero  <= 1'b1;
      error_run    <= '0;
      clean_run    <= '0;
    end else if (active) begin
      sample_error <= (sample_error || word_error) && !sample_end;
      sample_zero  <= (sample_zero && received == '0) || sample_end;
      if (sample_end) begin
        if (pattern != PRBS) begin
          locked <= (pattern == FIXED) || !word_error;
        end else if (!locked) begin
          locked <= !(sample_error || word_error) && !(sample_zero && received == '0);
        end else if (sample_error || word_error) begin
          error_run <= error_run + 4'd1;
          if (error_run == 4'd15) begin
            locked    <= 1'b0;
            error_run <= '0;
          end
        end else begin
          error_run <= '0;
        end
        if (!locked || sample_error || word_error) clean_run <= '0;
        else if (clean_run != 4'd8)                clean_run <= clean_run + 4'd1;
      end
    end
  end

  assign pass = (clean_run == 4'd8);

  // ==========================================================================
  // Bit-error count
  // ==========================================================================

  // The weight is registered before the add. An add that would pass all
  // ones is dropped, which holds the count within three of the top without a
  // set path.
  function automatic logic [2:0] ones(input logic [3:0] bits);
    case (bits)
      4'h0:                   return 3'd0;
      4'h1, 4'h2, 4'h4, 4'h8: return 3'd1;
      4'h7, 4'hB, 4'hD, 4'hE: return 3'd3;
      4'hF:                   return 3'd4;
      default:                return 3'd2;
    endcase
  endfunction

  logic [2:0]  weight;
  logic [32:0] sum;
  logic [31:0] total = '0;

  always_ff @(posedge clk)
    weight <= (active && locked && count && pattern != RAMP) ? ones(received ^ expected) : 3'd0;

  assign sum = {1'b0, total} + {30'd0, weight};

  always_ff @(posedge clk) begin
    if (clear)         total <= '0;
    else if (!sum[32]) total <= sum[31:0];
  end

  assign errors = total;

endmodule
