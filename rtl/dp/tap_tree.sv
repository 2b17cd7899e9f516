// ============================================================================
// tap_tree.sv  Delay lines, tap multiply and adder tree for one output
// ============================================================================

module tap_tree #(
  parameter int SUM_VALID = 21
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               tick,
  input  logic [3:0][31:0]   in_sample,
  input  logic [3:0][11:0]   in_count,
  input  logic [23:0][11:0]  delay,      // 6 i + l
  input  logic [4:0][33:0]   coef_stream,  // multiplier m, slot c in cycle 7 + c
  output logic signed [17:0] sum_i,
  output logic signed [17:0] sum_q
);

  // --------------------------------------------------------------------------
  // Schedule, in cycles after tick n
  // --------------------------------------------------------------------------
  // The inputs of tick n are registered in cycle 1. Read k (0 to 3) forms its
  // address in cycle 2 + k and the memory latches it in cycle 3 + k. The
  // write of x[n] is latched in cycle 7, the last cycle of this sample's
  // memory slot, so every read of the slot sees the word before it is
  // overwritten. Read data reach the raw registers in cycle 7 + k, and
  // multiplier slot c (0 to 4) takes its operands in cycle 8 + c.
  localparam int CAPTURE_IN    = 1;
  localparam int WRITE_SETUP   = 6;
  localparam int SAMPLE_DELAY  = 6;
  localparam int HOLD_LOAD     = 9;
  localparam int OPERAND_FIRST = 7;
  localparam int ACCUMULATE    = 15;
  localparam int SUM_LOAD      = 20;

  if (SUM_LOAD + 1 != SUM_VALID) begin : timing_check
    $error("tap sum timing differs from the caller's");
  end

  // Every group below keeps its own copy of the tick delay line. The copies
  // are marked keep, because synthesis would otherwise merge them into one
  // register whose fanout spans the whole tree.
  localparam int TREE_DEPTH = SUM_LOAD;

  logic [TREE_DEPTH:1] tick_line;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) tick_line <= '0;
    else     tick_line <= {tick_line[TREE_DEPTH-1:1], tick};
  end

  // --------------------------------------------------------------------------
  // Sample capture and memory slot
  // --------------------------------------------------------------------------
  // The tick-only inputs pass a free-running register first, so that the
  // tick itself drives no wide enable.
  logic [3:0][31:0] sample_in;
  logic [3:0][11:0] count_in;
  logic [3:0][31:0] sample_reg;
  logic [3:0][31:0] sample_delayed;
  logic [3:0][11:0] count_reg;
  logic [10:0]      slot;

  always_ff @(posedge clk) begin
    sample_in <= in_sample;
    count_in  <= in_count;
    if (tick_line[CAPTURE_IN]) begin
      sample_reg <= sample_in;
      count_reg  <= count_in;
    end
    if (tick_line[SAMPLE_DELAY]) sample_delayed <= sample_reg;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                         slot <= '0;
    else if (tick_line[CAPTURE_IN])  slot <= slot + 11'd1;
  end

  // --------------------------------------------------------------------------
  // Delay line copies
  // --------------------------------------------------------------------------
  // Port A reads taps 0 to 3 in reads 0 to 3 and writes the sample. Port B
  // reads tap 5 in read i and tap 4 in read 3, except on input 3, whose tap 4
  // is read in read 2 and kept in a hold register.
  typedef struct packed {
    logic        enable;
    logic        zero;
    logic [31:0] data;
  } entry_t;

  entry_t [3:0] raw_a;
  entry_t [3:0] raw_b;

  for (genvar i = 0; i < 4; i++) begin : copy
    localparam int TAP5_READ = i;
    localparam int TAP4_READ = (i == 3) ? 2 : 3;

    logic [WRITE_SETUP:1] line;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) line <= '0;
      else     line <= {line[WRITE_SETUP-1:1], tick};
    end

    logic read_window;
    assign read_window = |line[CAPTURE_IN+4:CAPTURE_IN+1];

    // Read order
    logic [3:0][11:0] chain_a;
    logic [3:0][12:0] chain_b;     // {read, delay}

    always_ff @(posedge clk) begin
      if (line[CAPTURE_IN]) begin
        for (int k = 0; k < 4; k++) begin
          chain_a[k] <= delay[6*i + k];
          if (k == TAP5_READ)      chain_b[k] <= {1'b1, delay[6*i + 5]};
          else if (k == TAP4_READ) chain_b[k] <= {1'b1, delay[6*i + 4]};
          else                     chain_b[k] <= '0;
        end
      end else begin
        chain_a[2:0] <= chain_a[3:1];
        chain_b[2:0] <= chain_b[3:1];
      end
    end

    // Address and tap gating
    logic [11:0] head_a;
    logic [11:0] head_b;
    logic [10:0] address_a;
    logic [10:0] address_b;
    logic        read_a;
    logic        read_b;
    logic        write_a;
    logic        enable_a;
    logic        enable_b;
    logic        zero_a;
    logic        zero_b;

    assign head_a = chain_a[0];
    assign head_b = chain_b[0][11:0];

    always_ff @(posedge clk) begin
      if (line[WRITE_SETUP]) begin
        address_a <= slot;
        write_a   <= 1'b1;
        read_a    <= 1'b0;
      end else begin
        address_a <= slot - head_a[10:0];
        write_a   <= 1'b0;
        read_a    <= read_window;
      end
      address_b <= slot - head_b[10:0];
      read_b    <= read_window & chain_b[0][12];
      enable_a  <= count_reg[i] > head_a;
      enable_b  <= count_reg[i] > head_b;
      zero_a    <= head_a == 12'd0;
      zero_b    <= head_b == 12'd0;
    end

    // Write data, kept apart from the delay-0 operand copy so that each can
    // be placed beside its own readers
    logic [31:0] write_data;

    (* keep *)
    always_ff @(posedge clk) begin
      if (line[SAMPLE_DELAY]) write_data <= sample_reg[i];
    end

    // Memory
    logic [31:0] data_a;
    logic [31:0] data_b;

    delay_line history (
      .clk         (clk),
      .address_a   (address_a),
      .read_a      (read_a),
      .write_a     (write_a),
      .write_data  (write_data),
      .read_data_a (data_a),
      .address_b   (address_b),
      .read_b      (read_b),
      .read_data_b (data_b)
    );

    // Read data with its gating
    logic [2:0][2:0] meta_a;
    logic [2:0][2:0] meta_b;

    always_ff @(posedge clk) begin
      meta_a <= {meta_a[1:0], read_a, enable_a, zero_a};
      meta_b <= {meta_b[1:0], read_b, enable_b, zero_b};
      if (meta_a[2][2]) raw_a[i] <= {meta_a[2][1:0], data_a};
      if (meta_b[2][2]) raw_b[i] <= {meta_b[2][1:0], data_b};
    end
  end

  entry_t hold;

  always_ff @(posedge clk) begin
    if (tick_line[HOLD_LOAD]) hold <= raw_b[3];
  end

  // --------------------------------------------------------------------------
  // Multiplier operands
  // --------------------------------------------------------------------------
  // Multiplier m (0 to 3) takes taps 0 to 4 of input m in slots 0 to 4.
  // Multiplier 4 takes tap 5 of input c in slot c and is idle in slot 4.
  // A tap with delay 0 takes the sample itself instead of the memory.
  function automatic logic [31:0] gate(input entry_t entry, input logic [31:0] current);
    if (!entry.enable)   return '0;
    else if (entry.zero) return current;
    else                 return entry.data;
  endfunction

  localparam int OPERAND_LAST = OPERAND_FIRST + 4;

  logic [4:0][31:0] operand;
  logic [4:0][33:0] coef_operand;

  for (genvar m = 0; m < 5; m++) begin : slot_feed
    logic [OPERAND_LAST:1] line;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) line <= '0;
      else     line <= {line[OPERAND_LAST-1:1], tick};
    end

    // Operand
    if (m < 4) begin : own_input
      entry_t tap4;

      if (m == 3) begin : held
        assign tap4 = hold;
      end else begin : direct
        assign tap4 = raw_b[m];
      end

      always_ff @(posedge clk) begin
        operand[m] <= gate(line[OPERAND_LAST] ? tap4 : raw_a[m], sample_delayed[m]);
      end
    end else begin : shared
      always_ff @(posedge clk) begin
        if (line[OPERAND_FIRST])        operand[m] <= gate(raw_b[0], sample_delayed[0]);
        else if (line[OPERAND_FIRST+1]) operand[m] <= gate(raw_b[1], sample_delayed[1]);
        else if (line[OPERAND_FIRST+2]) operand[m] <= gate(raw_b[2], sample_delayed[2]);
        else if (line[OPERAND_FIRST+3]) operand[m] <= gate(raw_b[3], sample_delayed[3]);
        else                            operand[m] <= '0;
      end
    end

    // Coefficient of slot c, streamed by the interpolators in cycle 7 + c
    always_ff @(posedge clk) begin
      coef_operand[m] <= coef_stream[m];
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------
  logic signed [33:0] product_re [5];
  logic signed [33:0] product_im [5];

  for (genvar m = 0; m < 5; m++) begin : multiplier
    complex_mult3 product (
      .clk         (clk),
      .sample      (operand[m]),
      .coefficient (coef_operand[m]),
      .product_re  (product_re[m]),
      .product_im  (product_im[m])
    );
  end

  // --------------------------------------------------------------------------
  // Adder tree and accumulator
  // --------------------------------------------------------------------------
  logic signed [34:0] pair_re [2];
  logic signed [34:0] pair_im [2];
  logic signed [33:0] last_re;
  logic signed [33:0] last_im;
  logic signed [35:0] quad_re;
  logic signed [35:0] quad_im;
  logic signed [33:0] last_re_delayed;
  logic signed [33:0] last_im_delayed;
  logic signed [36:0] slot_re;
  logic signed [36:0] slot_im;
  logic signed [37:0] total_re;
  logic signed [37:0] total_im;

  // The rounding constant of rnd(sum, 15) enters with the first slot
  localparam logic signed [37:0] HALF = 38'sd16384;

  always_ff @(posedge clk) begin
    pair_re[0] <= 35'(product_re[0]) + 35'(product_re[1]);
    pair_re[1] <= 35'(product_re[2]) + 35'(product_re[3]);
    pair_im[0] <= 35'(product_im[0]) + 35'(product_im[1]);
    pair_im[1] <= 35'(product_im[2]) + 35'(product_im[3]);
    last_re    <= product_re[4];
    last_im    <= product_im[4];

    quad_re         <= 36'(pair_re[0]) + 36'(pair_re[1]);
    quad_im         <= 36'(pair_im[0]) + 36'(pair_im[1]);
    last_re_delayed <= last_re;
    last_im_delayed <= last_im;

    slot_re <= 37'(quad_re) + 37'(last_re_delayed);
    slot_im <= 37'(quad_im) + 37'(last_im_delayed);

    if (tick_line[ACCUMULATE]) begin
      total_re <= HALF + 38'(slot_re);
      total_im <= HALF + 38'(slot_im);
    end else begin
      total_re <= total_re + 38'(slot_re);
      total_im <= total_im + 38'(slot_im);
    end
  end

  // --------------------------------------------------------------------------
  // Rounded and saturated sum
  // --------------------------------------------------------------------------
  function automatic logic signed [17:0] saturate18(input logic signed [37:0] total);
    logic signed [22:0] shifted;
    shifted = 23'(total >>> 15);
    if (shifted > 23'sd131071)       return 18'sd131071;
    else if (shifted < -23'sd131072) return -18'sd131072;
    else                             return 18'(shifted);
  endfunction

  always_ff @(posedge clk) begin
    if (tick_line[SUM_LOAD]) begin
      sum_i <= saturate18(total_re);
      sum_q <= saturate18(total_im);
    end
  end

endmodule
