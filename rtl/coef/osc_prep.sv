// ============================================================================
// osc_prep.sv  Oscillator preparation into the shadow parameters
// ============================================================================

module osc_prep
  import fce_pkg::*;
#(
  parameter TABLE_FILE = "rtl/tables/sine_quarter.mem"
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic               load,
  input  logic               bank,
  input  logic               shadow_half,
  output logic               busy,
  output logic               finished,

  output logic [8:0]         pm_rd_addr,
  input  logic [31:0]        pm_rd_data,

  output logic [3:0]         param_wr_en,
  output logic [9:0]         param_wr_addr,
  output logic [67:0]        param_wr_data,

  output logic [15:0][35:0]  rrx,
  output logic [15:0][35:0]  rtx,
  output logic [5:0][17:0]   amplitude
);

  typedef enum logic [2:0] {IDLE, LOAD, SEED, RUN, DRAIN} state_t;

  // The last {Delta, r} write leaves fifteen cycles after the last issue,
  // and the last line-of-sight increment seventeen
  localparam int DRAIN_TIME = 17;
  localparam int READS      = 96;

  state_t      state;
  logic        bank_held, half_held;
  logic        reading, load_only;
  logic [6:0]  position;
  logic [10:0] count;
  logic        odd;
  logic [4:0]  drain;

  // Control
  // The seed and the Doppler words are read first, and the oscillators start
  // while the remaining words are read.
  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      busy      <= 1'b0;
      finished  <= 1'b0;
      bank_held <= 1'b0;
      reading   <= 1'b0;
      load_only <= 1'b0;
      position  <= 7'd0;
    end else begin
      finished <= 1'b0;
      if (start) begin
        state     <= LOAD;
        busy      <= 1'b1;
        bank_held <= bank;
        half_held <= shadow_half;
        reading   <= 1'b1;
        load_only <= 1'b0;
        position  <= 7'd0;
      end else if (load) begin
        // Amplitudes and matrices only, with no oscillator run
        bank_held <= bank;
        reading   <= 1'b1;
        load_only <= 1'b1;
        position  <= 7'd8;
      end else begin
        if (reading) begin
          position <= position + 7'd1;
          if (position == 7'(READS - 1)) reading <= 1'b0;
        end
        case (state)
          LOAD: if (position == 7'd7) state <= SEED;
          SEED: begin
            state <= RUN;
            count <= 11'd0;
            odd   <= 1'b0;
          end
          RUN: begin
            odd <= !odd;
            if (odd) begin
              count <= count + 11'd1;
              if (count == 11'(OSCILLATORS - 1)) begin
                state <= DRAIN;
                drain <= 5'd0;
              end
            end
          end
          DRAIN: begin
            odd   <= !odd;
            drain <= drain + 5'd1;
            if (drain == 5'(DRAIN_TIME)) begin
              state    <= IDLE;
              busy     <= 1'b0;
              finished <= 1'b1;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // Profile words
  // Order: seed low and high, D of taps 0 to 5, words 0x00 to 0x57. The
  // line-of-sight increments 0x60 to 0x65 are read in the drain.
  logic [7:0]       word;
  logic [2:0]       increment_tap;
  logic             capture;
  logic [7:0]       captured_word;
  logic [5:0][25:0] doppler;
  logic [31:0]      seed_low, seed_high;

  always_comb begin
    if (position < 7'd2)      word = PW_SEED + 8'(position);
    else if (position < 7'd8) word = PW_DOPPLER + 8'(position - 7'd2);
    else if (position < 7'd96) word = 8'(position - 7'd8);
    else                      word = PW_LOS + 8'(increment_tap);
  end

  assign pm_rd_addr = {bank_held, word};

  always_ff @(posedge clk) begin
    capture       <= reading && !start && !load && !rst;
    captured_word <= word;
  end

  logic [17:0] rrx_part [32], rtx_part [32];

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int l = 0; l < 6; l++) begin
        if (captured_word == PW_AMPLITUDE + 8'(l)) amplitude[l] <= pm_rd_data[17:0];
        if (captured_word == PW_DOPPLER + 8'(l) && !load_only) doppler[l] <= pm_rd_data[25:0];
      end
      for (int w = 0; w < 32; w++) begin
        if (captured_word == PW_RRX + 8'(w)) rrx_part[w] <= pm_rd_data[17:0];
        if (captured_word == PW_RTX + 8'(w)) rtx_part[w] <= pm_rd_data[17:0];
      end
      if (captured_word == PW_SEED)        seed_low  <= pm_rd_data;
      if (captured_word == PW_SEED + 8'd1) seed_high <= pm_rd_data;
    end
  end

  // Entries {re, im}
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      rrx[e] = {rrx_part[2*e], rrx_part[2*e + 1]};
      rtx[e] = {rtx_part[2*e], rtx_part[2*e + 1]};
    end
  end

  // Oscillator generator
  // One draw per oscillator, phi from bits 63:32 and theta from bits 31:0.
  // The six line-of-sight phases psi follow on the even drain cycles 0 to 10.
  logic [63:0] generator, drawn;
  logic [31:0] phi, phi_before;
  logic [3:0]  member;
  logic        issue, los_issue;

  assign member    = count[3:0];
  assign issue     = (state == RUN) && !odd;
  assign los_issue = (state == DRAIN) && !odd && (drain < 5'd12);
  assign drawn     = xorshift64(generator);
  assign phi       = drawn[63:32];

  always_ff @(posedge clk) begin
    if (state == SEED) begin
      generator <= seed_or_c0({seed_high, seed_low});
    end else if (issue || los_issue) begin
      generator  <= drawn;
      phi_before <= phi;
    end
  end

  // Shared table path
  // Even cycles take alpha of the oscillator being issued, odd cycles take
  // Delta of the oscillator issued nine cycles earlier.
  logic [31:0]        alpha, delta_in;
  logic signed [17:0] mul_offset, mul_sine, mul_cosine, cosine, sine;
  logic signed [35:0] product_sine, product_cosine;

  assign alpha = {member, drawn[31:4]};

  cs_unit #(.TABLE_FILE(TABLE_FILE)) table_path (
    .clk(clk), .phase(odd ? delta_in : alpha),
    .mul_offset(mul_offset), .mul_sine(mul_sine), .mul_cosine(mul_cosine),
    .product_sine(product_sine), .product_cosine(product_cosine),
    .cosine(cosine), .sine(sine)
  );

  always_ff @(posedge clk) begin
    product_sine   <= mul_offset * mul_sine;
    product_cosine <= mul_offset * mul_cosine;
  end

  // Oscillator tags
  logic        tag_valid [16];
  logic [10:0] tag       [16];

  always_ff @(posedge clk) begin
    tag_valid[0] <= issue;
    tag[0]       <= count;
    for (int s = 1; s < 16; s++) begin
      tag_valid[s] <= tag_valid[s-1];
      tag[s]       <= tag[s-1];
    end
  end

  // Delta = rnd(D * ca, 16), D split at bit 17
  logic [25:0]        doppler_now;
  logic signed [35:0] product_low, product_high;
  logic signed [47:0] delta_sum;
  logic [31:0]        delta_d [8:15];

  assign doppler_now = doppler[tag[5][10:8]];
  assign delta_sum   = (48'(product_high) <<< 17) + 48'(product_low) + 48'sd32768;
  assign delta_in    = delta_d[9];

  always_ff @(posedge clk) begin
    product_low  <= cosine * $signed({1'b0, doppler_now[16:0]});
    product_high <= cosine * $signed({9'b0, doppler_now[25:17]});
    delta_d[8]   <= 32'(delta_sum >>> 16);
    for (int s = 9; s <= 15; s++) delta_d[s] <= delta_d[s-1];
  end

  // Shadow parameter writes
  // Phase pairs leave on odd cycles and {Delta, r} words on even cycles, so
  // the two never meet on the write port.
  logic [10:0] done_tag;
  logic [7:0]  pair;

  assign done_tag = tag[14];
  assign pair     = {count[10:8], count[5:4], count[3:1]};

  // Line-of-sight words of lane 0
  // The phases psi_l of the new profile go in pairs to pairs 252 to 254,
  // where the step-zero update reads them, and each increment Phi_l to pair
  // 192 + 8 half + l. Both take even drain cycles, which the {Delta, r}
  // words of the last oscillators leave free: the pairs on cycles 2, 6 and
  // 10, the increments on cycles 0, 4, 8, 12, 14 and 16.
  logic psi_pair, increment_write;

  assign psi_pair        = los_issue && drain[1];
  assign increment_write = (state == DRAIN) && !odd && !(drain < 5'd12 && drain[1]) && increment_tap != 3'd6;

  always_ff @(posedge clk) begin
    if (start)                increment_tap <= 3'd0;
    else if (increment_write) increment_tap <= increment_tap + 3'd1;
  end

  always_ff @(posedge clk) begin
    param_wr_en <= 4'b0;
    if (issue && member[0]) begin
      param_wr_en[count[7:6]] <= 1'b1;
      param_wr_addr <= {pair[7], 2'b11, pair[6:0]};
      param_wr_data <= {4'b0, phi, phi_before};
    end else if (tag_valid[14] && (state == RUN || state == DRAIN)) begin
      param_wr_en[done_tag[7:6]] <= 1'b1;
      param_wr_addr <= {half_held, done_tag[10:8], done_tag[5:4], done_tag[3:0]};
      param_wr_data <= {delta_d[15], cosine, sine};
    end else if (psi_pair) begin
      param_wr_en[0] <= 1'b1;
      param_wr_addr  <= {8'b11111111, 2'(drain >> 2)};
      param_wr_data  <= {4'b0, phi, phi_before};
    end else if (increment_write) begin
      param_wr_en[0] <= 1'b1;
      param_wr_addr  <= {6'b111100, half_held, increment_tap};
      param_wr_data  <= {{5{pm_rd_data[26]}}, pm_rd_data[26:0], 36'b0};
    end
  end

endmodule
