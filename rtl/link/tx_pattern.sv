// ============================================================================
// tx_pattern.sv  Transmit test pattern of one output port
// ============================================================================

module tx_pattern (
  input  logic        clk,
  input  logic        aligned,         // cleared by every reset
  input  logic [1:0]  frame_cycle,
  input  logic [1:0]  next_pattern,  // settled host setting
  input  logic [31:0] next_word,
  input  logic [3:0]  traffic_i,
  input  logic [3:0]  traffic_q,
  output logic [3:0]  nibble_i,
  output logic [3:0]  nibble_q
);

  localparam logic [1:0]  FIXED      = 2'd1;
  localparam logic [1:0]  RAMP       = 2'd2;
  localparam logic [1:0]  PRBS       = 2'd3;
  localparam logic [15:0] PRBS_START = 16'hFFFE;   // s[0] to s[14] ones, s[15] = s[1] xor s[0]

  // ==========================================================================
  // Pattern in use
  // ==========================================================================

  // The setting is taken as the last nibble of a frame goes out, so every
  // sample is all traffic or all pattern, and a new pattern starts from its
  // beginning. Until the frame is aligned the port sends traffic. The
  // domain reset is left out, because it clears aligned, and its fanout
  // lengthened the slip count's paths.
  logic [1:0]  pattern;
  logic [31:0] fixed_word;
  logic        frame_end;
  logic        restart;

  assign frame_end = (frame_cycle == 2'd3);
  assign restart   = frame_end && next_pattern != pattern;

  always_ff @(posedge clk) begin
    if (!aligned) begin
      pattern <= '0;
    end else if (frame_end) begin
      pattern    <= next_pattern;
      fixed_word <= next_word;
    end
  end

  // ==========================================================================
  // Generator
  // ==========================================================================

  // The next sixteen bits to send, first bit in bit 15. The ramp rotates
  // through them and adds one after its last nibble, PRBS-15 shifts in
  // s[k+16] = s[k+2] xor s[k+1].
  logic [15:0] upcoming;
  logic [3:0]  following;

  always_comb begin
    if (pattern == PRBS)
      following = {upcoming[13] ^ upcoming[14], upcoming[12] ^ upcoming[13],
                   upcoming[11] ^ upcoming[12], upcoming[10] ^ upcoming[11]};
    else
      following = upcoming[15:12];
  end

  always_ff @(posedge clk) begin
    if (restart) upcoming <= (next_pattern == PRBS) ? PRBS_START : '0;
    else         upcoming <= {upcoming[11:0], following} + 16'(pattern == RAMP && frame_end);
  end

  // ==========================================================================
  // Nibbles
  // ==========================================================================

  always_comb begin
    case (pattern)
      FIXED: begin
        nibble_i = fixed_word[4'd15 - {frame_cycle, 2'b00} -: 4];
        nibble_q = fixed_word[5'd31 - {1'b0, frame_cycle, 2'b00} -: 4];
      end
      RAMP, PRBS: begin
        nibble_i = upcoming[15:12];
        nibble_q = ~upcoming[15:12];
      end
      default: begin
        nibble_i = traffic_i;
        nibble_q = traffic_q;
      end
    endcase
  end

endmodule
