// ============================================================================
// param_regs.sv  Active and next profile parameters for the datapath
// ============================================================================

module param_regs
  import fce_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               load_start,
  input  logic               load_bank,
  input  logic               apply_early,
  output logic [8:0]         pm_rd_addr,
  input  logic [31:0]        pm_rd_data,
  output logic [95:0][11:0]  delay,
  output logic [3:0][17:0]   gain,
  output logic [3:0][17:0]   noise_level,
  output logic [63:0]        seed
);

  localparam int         PAIRS      = COEFS / TAPS;
  localparam int         WORDS      = COEFS + 2 * PORTS + 2;
  localparam logic [6:0] LAST_STEP  = 7'(WORDS - 1);
  localparam logic [6:0] GAIN_STEP  = 7'(COEFS);
  localparam logic [6:0] NOISE_STEP = 7'(COEFS + PORTS);
  localparam logic [6:0] SEED_STEP  = 7'(COEFS + 2 * PORTS);

  // Read sequence
  logic       loading       = 1'b0;
  logic       bank          = 1'b0;
  logic [6:0] step          = '0;
  logic [3:0] pair          = '0;
  logic [2:0] tap           = '0;
  logic [7:0] word;
  logic       captured      = 1'b0;
  logic       applying      = 1'b0;
  logic [6:0] captured_step = '0;
  logic       read_delay    = 1'b0;
  logic [3:0] read_pair     = '0;
  logic       read_last     = 1'b0;

  always_comb begin
    if (step < GAIN_STEP)       word = PW_DELAY + {1'b0, pair, tap};
    else if (step < NOISE_STEP) word = PW_GAIN  + 8'(step - GAIN_STEP);
    else if (step < SEED_STEP)  word = PW_NOISE + 8'(step - NOISE_STEP);
    else                        word = PW_SEED  + 8'(step - SEED_STEP);
  end

  assign pm_rd_addr = {bank, word};

  always_ff @(posedge clk) begin
    if (reset) begin
      loading    <= 1'b0;
      captured   <= 1'b0;
      applying   <= 1'b0;
      read_delay <= 1'b0;
    end else begin
      captured      <= loading;
      applying      <= apply_early;
      captured_step <= step;
      read_delay    <= loading && (step < GAIN_STEP);
      read_pair     <= pair;
      read_last     <= (tap == 3'(TAPS - 1));

      if (load_start) begin
        loading <= 1'b1;
        bank    <= load_bank;
        step    <= '0;
        pair    <= '0;
        tap     <= '0;
      end else if (loading) begin
        step <= step + 7'd1;
        if (tap == 3'(TAPS - 1)) begin
          tap  <= '0;
          pair <= pair + 4'd1;
        end else begin
          tap <= tap + 3'd1;
        end
        if (step == LAST_STEP) loading <= 1'b0;
      end
    end
  end

  // Next copy. Each port pair shifts in its own six delays and is marked
  // loaded, so no enable spans the whole delay array.
  logic [95:0][11:0]  next_delay = '0;
  logic [3:0][17:0]   next_gain  = '0;
  logic [3:0][17:0]   next_noise = '0;
  logic [63:0]        next_seed  = '0;
  logic [11:0]        delay_word = '0;
  logic [PAIRS-1:0]   shifting   = '0;
  logic               shift_last = 1'b0;
  logic [PAIRS-1:0]   loaded     = '0;

  always_ff @(posedge clk) begin
    delay_word <= pm_rd_data[11:0];
    shift_last <= read_last;

    for (int g = 0; g < PAIRS; g++) shifting[g] <= read_delay && (read_pair == 4'(g)) && !reset;

    if (reset || load_start) loaded <= '0;
    else if (shift_last)     loaded <= loaded | shifting;
  end

  for (genvar g = 0; g < PAIRS; g++) begin : pair_copy
    always_ff @(posedge clk) begin
      if (shifting[g]) next_delay[TAPS*g +: TAPS] <= {delay_word, next_delay[TAPS*g+1 +: TAPS-1]};
    end
  end

  // The other words pass one more register, because the block RAM's
  // clock-to-output leaves too little of the cycle for the decode.
  logic        word_valid = 1'b0;
  logic [6:0]  word_step  = '0;
  logic [31:0] data_word  = '0;

  always_ff @(posedge clk) begin
    word_valid <= captured && !read_delay;
    word_step  <= captured_step;
    data_word  <= pm_rd_data;

    if (word_valid) begin
      if (word_step < NOISE_STEP) begin
        next_gain[2'(word_step - GAIN_STEP)] <= data_word[17:0];
      end else if (word_step < SEED_STEP) begin
        next_noise[2'(word_step - NOISE_STEP)] <= data_word[17:0];
      end else if (word_step == SEED_STEP) begin
        next_seed[31:0] <= data_word;
      end else begin
        next_seed[63:32] <= data_word;
      end
    end
  end

  // Active copy, switched at the profile start. A pair takes only delays it
  // has finished loading, and its own enable keeps the fanout to one pair.
  logic [PAIRS-1:0] applying_pair = '0;

  initial begin
    delay       = '0;
    gain        = '0;
    noise_level = '0;
    seed        = '0;
  end

  always_ff @(posedge clk) begin
    applying_pair <= reset ? '0 : ({PAIRS{apply_early}} & loaded);

    if (applying) begin
      gain        <= next_gain;
      noise_level <= next_noise;
      seed        <= next_seed;
    end
  end

  for (genvar g = 0; g < PAIRS; g++) begin : pair_active
    always_ff @(posedge clk) begin
      if (applying_pair[g]) delay[TAPS*g +: TAPS] <= next_delay[TAPS*g +: TAPS];
    end
  end

endmodule
