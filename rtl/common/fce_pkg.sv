// ============================================================================
// fce_pkg.sv  Shared constants and arithmetic helpers
// ============================================================================

package fce_pkg;

  // Not every unit uses every constant
  /* verilator lint_off UNUSEDPARAM */

  // Rates and sizes
  localparam int PORTS            = 4;
  localparam int TAPS             = 6;
  localparam int COEFS            = 96;      // 24 j + 6 i + l
  localparam int DP_CYCLES        = 5;       // per sample
  localparam int SAMPLES_PER_UPD  = 250;
  localparam int DELAY_MAX        = 2048;
  localparam int COUNT_MAX        = 2049;
  localparam int SWITCH_LEAD      = 8;       // P, updates
  localparam int KEEP_LEAD        = 3;       // P of a continuing switch
  localparam int OSCILLATORS      = 1536;
  localparam int REANCHOR_PERIOD  = 16;      // K
  localparam int SLOPE_CONSTANT   = 67109;   // 2^24 / 250
  localparam int CS_OFFSET_SCALE  = 51472;   // 2 pi / 8 at 2^16

  localparam logic [63:0] SEED_C0 = 64'h9E3779B97F4A7C15;

  // Coefficient request commands
  localparam logic [2:0] CMD_NORMAL  = 3'd0;
  localparam logic [2:0] CMD_PREPARE = 3'd1;
  localparam logic [2:0] CMD_SWITCH  = 3'd2;
  localparam logic [2:0] CMD_LOAD    = 3'd3;
  localparam logic [2:0] CMD_KEEP    = 3'd4;

  // Profile word addresses
  localparam logic [7:0] PW_AMPLITUDE = 8'h00;
  localparam logic [7:0] PW_DOPPLER   = 8'h08;
  localparam logic [7:0] PW_RRX       = 8'h10;
  localparam logic [7:0] PW_RTX       = 8'h30;
  localparam logic [7:0] PW_GAIN      = 8'h50;
  localparam logic [7:0] PW_NOISE     = 8'h54;
  localparam logic [7:0] PW_SEED      = 8'h58;
  localparam logic [7:0] PW_LOS       = 8'h60;
  localparam logic [7:0] PW_DELAY     = 8'h80;

  // Seeded generator
  function automatic logic [63:0] xorshift64(input logic [63:0] x);
    logic [63:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 7);
    y = y ^ (y << 17);
    return y;
  endfunction

  function automatic logic [63:0] seed_or_c0(input logic [63:0] seed);
    return (seed == 64'd0) ? SEED_C0 : seed;
  endfunction

  function automatic logic [63:0] noise_seed(input logic [63:0] seed, input int output_index);
    logic [63:0] mixed;
    mixed = seed ^ (SEED_C0 * 64'(output_index + 1));
    return seed_or_c0(mixed);
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
