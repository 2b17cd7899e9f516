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
  output logic        counted,       // errors added in this cycle
  output logic [31:0] errors
);

  localparam logic [1:0] FIXED = 2'd1;
  localparam logic [1:0] RAMP  = 2'd2;
  localparam logic [1:0] PRBS  = 2'd3;

  // The checker is a pipeline of four registered stages: input, compare,
  // sample and lock. Every input passes the same stages as the nibble, so the
  // checker acts exactly as one without them, three cycles later. The clear
  // alone keeps its own time, so that the count reads zero as early as
  // before. It is held over the next three adds instead, which belong to
  // nibbles older than the clear.

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic [3:0] in_nibble;
  logic [3:0] in_fixed;
  logic [2:0] in_mode      = '0;             // {PRBS, ramp, fixed}
  logic       in_active    = 1'b0;
  logic       in_end       = 1'b0;
  logic       in_restart   = 1'b1;
  logic       in_count     = 1'b0;

  always_ff @(posedge clk) begin
    in_nibble  <= nibble;
    in_fixed   <= fixed_word[4'd15 - {position, 2'b00} -: 4];
    in_mode    <= {pattern == PRBS, pattern == RAMP, pattern == FIXED};
    in_active  <= active;
    in_end     <= active && position == 2'd3;
    in_restart <= restart;
    in_count   <= count;
  end

  // ==========================================================================
  // Compare stage
  // ==========================================================================

  // PRBS-15 runs in a generator that is fed two stages later, at the lock
  // stage, with the received bits while unlocked and with its own
  // x^15 + x^14 + 1 bits once locked. It therefore lags the compare by two
  // nibbles, which the prediction allows because it uses only the bits 11 to
  // 15 places back. A fixed word is compared directly. A ramp is only
  // followed by its least significant bit, which changes in every sample.
  logic [6:0] generator = '0;
  logic [3:0] received;
  logic [3:0] predicted;
  logic [3:0] expected;
  logic       lsb_last  = 1'b0;

  assign received  = in_nibble ^ {4{complement && in_mode[2]}};
  assign predicted = {generator[5] ^ generator[6], generator[4] ^ generator[5],
                      generator[3] ^ generator[4], generator[2] ^ generator[3]};
  assign expected  = in_mode[0] ? in_fixed : predicted;

  logic [3:0] compare_diff;
  logic [3:0] compare_received;
  logic [3:0] compare_predicted;
  logic       compare_same;
  logic       compare_zero;
  logic [2:0] compare_mode    = '0;
  logic       compare_active  = 1'b0;
  logic       compare_end     = 1'b0;
  logic       compare_restart = 1'b1;
  logic       compare_count   = 1'b0;
  logic       compare_clear   = 1'b0;

  always_ff @(posedge clk) begin
    compare_diff      <= received ^ expected;
    compare_received  <= received;
    compare_predicted <= predicted;
    compare_same      <= in_end && in_nibble[0] == lsb_last;
    compare_zero      <= received == '0;
    compare_mode      <= in_mode;
    compare_active    <= in_active;
    compare_end       <= in_end;
    compare_restart   <= in_restart;
    compare_count     <= in_count;
    compare_clear     <= clear;
    if (in_end) lsb_last <= in_nibble[0];
  end

  // ==========================================================================
  // Sample stage
  // ==========================================================================

  // The sample in which a restart falls is partial, so it counts as bad
  logic       nibble_error;
  logic       sample_error = 1'b1;
  logic       sample_zero  = 1'b1;
  logic       done         = 1'b0;
  logic       done_error;                    // last nibble, for the ramp
  logic       done_bad;
  logic       done_zero;
  logic [3:0] lock_diff;
  logic [3:0] lock_received;
  logic [3:0] lock_predicted;
  logic [2:0] lock_mode    = '0;
  logic       lock_active  = 1'b0;
  logic       lock_restart = 1'b1;
  logic       lock_count   = 1'b0;
  logic       lock_clear   = 1'b0;

  assign nibble_error = compare_mode[1] ? compare_same : (compare_diff != '0);

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (compare_restart) begin
      sample_error <= 1'b1;
      sample_zero  <= 1'b1;
    end else if (compare_active) begin
      sample_error <= (sample_error || nibble_error) && !compare_end;
      sample_zero  <= (sample_zero && compare_zero) || compare_end;
      done         <= compare_end;
    end
    done_error     <= nibble_error;
    done_bad       <= sample_error || nibble_error;
    done_zero      <= sample_zero && compare_zero;
    lock_diff      <= compare_diff;
    lock_received  <= compare_received;
    lock_predicted <= compare_predicted;
    lock_mode      <= compare_mode;
    lock_active    <= compare_active;
    lock_restart   <= compare_restart;
    lock_count     <= compare_count;
    lock_clear     <= compare_clear;
  end

  // ==========================================================================
  // Lock stage
  // ==========================================================================

  logic [3:0] error_run;
  logic [3:0] clean_run;

  initial locked = 1'b0;

  always_ff @(posedge clk) begin
    if (lock_active) generator <= {generator[2:0], locked ? lock_predicted : lock_received};

    if (lock_restart) begin
      locked    <= 1'b0;
      error_run <= '0;
      clean_run <= '0;
    end else if (done) begin
      if (!lock_mode[2]) begin
        locked <= lock_mode[0] || !done_error;
      end else if (!locked) begin
        locked <= !done_bad && !done_zero;
      end else if (done_bad) begin
        error_run <= error_run + 4'd1;
        if (error_run == 4'd15) begin
          locked    <= 1'b0;
          error_run <= '0;
        end
      end else begin
        error_run <= '0;
      end
      if (!locked || done_bad) clean_run <= '0;
      else if (clean_run != 4'd8) clean_run <= clean_run + 4'd1;
    end
  end

  // A pass is held off while a restart runs down the stages, so that a D5
  // candidate never takes the run of the one before it
  assign pass = (clean_run == 4'd8) && !restart && !in_restart && !compare_restart && !lock_restart;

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
  logic        weight_clear = 1'b0;
  logic        clearing;
  logic [32:0] sum;
  logic [31:0] total = '0;

  always_ff @(posedge clk) begin
    weight       <= (lock_active && locked && lock_count && !lock_mode[1]) ? ones(lock_diff) : 3'd0;
    weight_clear <= lock_clear;
  end

  assign clearing = clear || compare_clear || lock_clear || weight_clear;
  assign sum      = {1'b0, total} + {30'd0, weight};

  always_ff @(posedge clk) begin
    if (clearing)      total <= '0;
    else if (!sum[32]) total <= sum[31:0];
  end

  assign errors  = total;
  assign counted = (weight != '0) && !clearing;

endmodule
