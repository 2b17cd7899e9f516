// ============================================================================
// corr_product.sv  Two-sided correlation product, slopes and set writes
// ============================================================================

module corr_product (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic               switch_mode,
  input  logic               kept_valid,
  input  logic               set_half,
  output logic               finished,

  input  logic [3:0]         gain_valid,
  input  logic [3:0][4:0]    gain_index,
  input  logic [3:0][17:0]   gain_re,
  input  logic [3:0][17:0]   gain_im,

  input  logic               matrix_load,
  input  logic [15:0][35:0]  rrx_shadow,
  input  logic [15:0][35:0]  rtx_shadow,
  input  logic [5:0][17:0]   amplitude_shadow,

  output logic               cm_wr_en,
  output logic [7:0]         cm_wr_addr,
  output logic [75:0]        cm_wr_data,
  output logic [3:0]         clamp_count,

  // Line-of-sight phasors from engine 0, lane 0
  input  logic               phasor_valid,
  input  logic [2:0]         phasor_tap,
  input  logic [17:0]        phasor_cosine,
  input  logic [17:0]        phasor_sine,

  // L words, filled one tap ahead
  output logic               los_fill,
  output logic [2:0]         los_fill_tap,
  output logic [3:0]         los_word_addr,
  input  logic [1:0][35:0]   los_word_data
);

  localparam logic signed [17:0] SLOPE_SCALE = 18'sd67109;

  // ==========================================================================
  // Active matrices
  // ==========================================================================

  logic [15:0][35:0] rrx, rtx;
  logic [5:0][17:0]  amplitude;

  always_ff @(posedge clk) begin
    if (matrix_load) begin
      rrx       <= rrx_shadow;
      rtx       <= rtx_shadow;
      amplitude <= amplitude_shadow;
    end
  end

  // ==========================================================================
  // Gain memory
  // ==========================================================================

  // The four rows arrive together once per column and are written over the
  // next four cycles. Words 128 to 133 hold the LOS phasors of the update,
  // which take the write port first, so a column may wait up to six cycles.
  logic [3:0]        gain_pending;
  logic [3:0][40:0]  gain_held;
  logic              gain_wr_en, gain_written;
  logic [7:0]        gain_wr_addr;
  logic [35:0]       gain_wr_data;
  logic [6:0]        gain_count;
  logic [7:0]        gain_rd_addr;
  logic [35:0]       gain_word;

  always_ff @(posedge clk) begin
    gain_wr_en   <= 1'b0;
    gain_written <= 1'b0;
    if (rst || start) begin
      gain_pending <= 4'b0;
    end else if (gain_valid != 4'b0) begin
      gain_pending <= gain_valid;
      for (int r = 0; r < 4; r++) gain_held[r] <= {gain_index[r], gain_re[r], gain_im[r]};
    end else if (!phasor_valid) begin
      for (int r = 3; r >= 0; r--) begin
        if (gain_pending[r]) begin
          gain_wr_en   <= 1'b1;
          gain_written <= 1'b1;
          gain_wr_addr <= {1'b0, 3'(gain_held[r] >> 38), 2'(r), 2'(gain_held[r] >> 36)};
          gain_wr_data <= 36'(gain_held[r]);
        end
      end
      gain_pending <= gain_pending & (gain_pending - 4'd1);
    end
    if (phasor_valid && !rst && !start) begin
      gain_wr_en   <= 1'b1;
      gain_wr_addr <= {5'b10000, phasor_tap};
      gain_wr_data <= {phasor_cosine, phasor_sine};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start)      gain_count <= 7'd0;
    else if (gain_written) gain_count <= gain_count + 7'd1;
  end

  coef_ram #(.WIDTH(36), .DEPTH(256)) gains (
    .clk(clk),
    .wr_en(gain_wr_en), .wr_addr(gain_wr_addr), .wr_data(gain_wr_data),
    .rd_addr(gain_rd_addr), .rd_data(gain_word)
  );

  // ==========================================================================
  // Issue schedule
  // ==========================================================================

  // Per tap: A (32), the LOS, H and S rows of the previous tap (17), B (32).
  // Tap 0 has no previous tap and waits eight cycles for the last rows of A
  // instead. The last tap's LOS, H and S rows follow its B. The set writes of
  // a tap end inside the next B.
  typedef enum logic [2:0] {OP_NONE, OP_A, OP_B, OP_H, OP_S, OP_L} op_t;

  typedef struct packed {
    op_t        op;
    logic [2:0] tap;
    logic [1:0] outer;
    logic       pair;
    logic [1:0] inner;
  } control_t;

  typedef enum logic [2:0] {
    SEG_IDLE, SEG_WAIT, SEG_A, SEG_SETTLE, SEG_ROWS, SEG_B, SEG_LAST_ROWS
  } segment_t;

  segment_t   segment;
  logic [2:0] tap;
  logic [4:0] step;
  logic       segment_end;

  always_comb begin
    case (segment)
      SEG_A, SEG_B:            segment_end = (step == 5'd31);
      SEG_ROWS, SEG_LAST_ROWS: segment_end = (step == 5'd16);
      default:                 segment_end = (step == 5'd7);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      segment <= SEG_IDLE;
    end else if (start) begin
      segment <= SEG_WAIT;
      tap     <= 3'd0;
      step    <= 5'd0;
    end else begin
      step <= (segment == SEG_WAIT || segment_end) ? 5'd0 : step + 5'd1;
      case (segment)
        // Three columns of the tap written, the fourth lands before A reads it
        SEG_WAIT:   if (gain_count >= 7'({tap, 4'd12})) segment <= SEG_A;
        SEG_A:      if (segment_end) segment <= (tap == 3'd0) ? SEG_SETTLE : SEG_ROWS;
        SEG_SETTLE: if (segment_end) segment <= SEG_B;
        SEG_ROWS:   if (segment_end) segment <= SEG_B;
        SEG_B: begin
          if (segment_end) begin
            if (tap == 3'd5) begin
              segment <= SEG_LAST_ROWS;
            end else begin
              if (gain_count >= 7'({tap + 3'd1, 4'd12})) segment <= SEG_A;
              else                                      segment <= SEG_WAIT;
              tap     <= tap + 3'd1;
            end
          end
        end
        SEG_LAST_ROWS: if (segment_end) segment <= SEG_IDLE;
        default: ;
      endcase
    end
  end

  // Rows of a tap. LOS operation (row, c) forms entries (row, 2c) and
  // (row, 2c + 1). Each H row comes two cycles after its second LOS
  // operation and reads both held sums at stage 6, before the next row's
  // operations replace them. S of a row follows its H by four cycles.
  op_t        row_op;
  logic [1:0] row;
  logic       row_half;

  always_comb begin
    row_half = 1'b0;
    case (step)
      5'd0:    begin row_op = OP_L; row = 2'd0; end
      5'd1:    begin row_op = OP_L; row = 2'd0; row_half = 1'b1; end
      5'd2:    begin row_op = OP_L; row = 2'd1; end
      5'd3:    begin row_op = OP_H; row = 2'd0; end
      5'd4:    begin row_op = OP_L; row = 2'd1; row_half = 1'b1; end
      5'd5:    begin row_op = OP_L; row = 2'd2; end
      5'd6:    begin row_op = OP_H; row = 2'd1; end
      5'd7:    begin row_op = OP_L; row = 2'd2; row_half = 1'b1; end
      5'd8:    begin row_op = OP_L; row = 2'd3; end
      5'd9:    begin row_op = OP_H; row = 2'd2; end
      5'd10:   begin row_op = OP_L; row = 2'd3; row_half = 1'b1; end
      5'd11:   begin row_op = OP_S; row = 2'd0; end
      5'd12:   begin row_op = OP_H; row = 2'd3; end
      5'd13:   begin row_op = OP_S; row = 2'd1; end
      5'd14:   begin row_op = OP_S; row = 2'd2; end
      5'd16:   begin row_op = OP_S; row = 2'd3; end
      default: begin row_op = OP_NONE; row = 2'd0; end
    endcase
  end

  control_t issued;

  // An LOS operation carries its row as outer and c as pair, and inner 0 so
  // that the accumulators start afresh
  always_comb begin
    issued.op    = OP_NONE;
    issued.tap   = tap;
    issued.outer = step[4:3];
    issued.pair  = step[2];
    issued.inner = step[1:0];
    case (segment)
      SEG_A: issued.op = OP_A;
      SEG_B: issued.op = OP_B;
      SEG_ROWS, SEG_LAST_ROWS: begin
        issued.op  = row_op;
        issued.tap = (segment == SEG_ROWS) ? tap - 3'd1 : tap;
        if (row_op == OP_L) begin
          issued.outer = row;
          issued.pair  = row_half;
          issued.inner = 2'd0;
        end else begin
          issued.inner = row;
        end
      end
      default: ;
    endcase
  end

  // G[k][t] for the A product, k = inner, t = outer, and the tap's phasor for
  // an LOS operation
  assign gain_rd_addr = (issued.op == OP_L) ? {5'b10000, issued.tap}
                                            : {1'b0, issued.tap, issued.inner, issued.outer};

  // The L words of a tap are read during its A segment, one tap ahead of
  // their rows
  assign los_fill     = (segment == SEG_A) && (step == 5'd0);
  assign los_fill_tap = tap;

  control_t control [1:6];
  /* verilator lint_off UNUSEDSIGNAL */
  control_t control_4, control_5, control_6;
  /* verilator lint_on UNUSEDSIGNAL */

  // Icarus cannot select a struct member of an unpacked array element, so the
  // reset writes the op field as a part-select and later stages read copies.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= 6; s++) control[s][$bits(control_t)-1 -: $bits(op_t)] <= OP_NONE;
    end else begin
      control[1] <= issued;
      for (int s = 2; s <= 6; s++) control[s] <= control[s-1];
    end
  end

  assign control_4 = control[4];
  assign control_5 = control[5];
  assign control_6 = control[6];

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic [35:0]       gain_2;
  logic [15:0][35:0] a_matrix, b_matrix;
  logic [15:0][33:0] h_new;
  logic [15:0][75:0] h_kept;
  logic [15:0][41:0] slope;

  always_ff @(posedge clk) gain_2 <= gain_word;

  logic [35:0]        lane_x [2], lane_y [2];
  logic [33:0]        current [4], previous [4];
  logic signed [17:0] operand_a [8], operand_b [8];
  logic signed [17:0] mul_a [8], mul_b [8];
  control_t           operand_control;

  assign operand_control = control[2];

  assign los_word_addr = {operand_control.tap[0], operand_control.outer, operand_control.pair};

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      if (operand_control.op == OP_A) begin
        lane_x[j] = rrx[{operand_control.pair, 1'(j), operand_control.inner}];
        lane_y[j] = gain_2;
      end else if (operand_control.op == OP_L) begin
        lane_x[j] = los_word_data[j];
        lane_y[j] = gain_2;
      end else begin
        lane_x[j] = a_matrix[{operand_control.outer, operand_control.inner}];
        lane_y[j] = rtx[{operand_control.inner, operand_control.pair, 1'(j)}];
      end
    end
    for (int u = 0; u < 4; u++) begin
      current[u]  = h_new[{operand_control.inner, 2'(u)}];
      previous[u] = 34'(h_kept[{operand_control.inner, 2'(u)}] >> 42);
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      operand_a[i] = '0;
      operand_b[i] = '0;
    end
    case (operand_control.op)
      OP_A, OP_B, OP_L: begin
        for (int j = 0; j < 2; j++) begin
          operand_a[4*j]     = $signed(lane_x[j][35:18]);
          operand_b[4*j]     = $signed(lane_y[j][35:18]);
          operand_a[4*j + 1] = $signed(lane_x[j][17:0]);
          operand_b[4*j + 1] = $signed(lane_y[j][17:0]);
          operand_a[4*j + 2] = $signed(lane_x[j][35:18]);
          operand_b[4*j + 2] = $signed(lane_y[j][17:0]);
          operand_a[4*j + 3] = $signed(lane_x[j][17:0]);
          operand_b[4*j + 3] = $signed(lane_y[j][35:18]);
        end
      end
      OP_H: begin
        for (int u = 0; u < 4; u++) begin
          operand_a[2*u]     = $signed({1'b0, 17'(amplitude[operand_control.tap])});
          operand_a[2*u + 1] = $signed({1'b0, 17'(amplitude[operand_control.tap])});
          operand_b[2*u]     = $signed(18'(b_matrix[{operand_control.inner, 2'(u)}] >> 18));
          operand_b[2*u + 1] = $signed(18'(b_matrix[{operand_control.inner, 2'(u)}]));
        end
      end
      OP_S: begin
        for (int u = 0; u < 4; u++) begin
          operand_a[2*u]     = 18'($signed(current[u][33:17])) - 18'($signed(previous[u][33:17]));
          operand_a[2*u + 1] = 18'($signed(current[u][16:0]))  - 18'($signed(previous[u][16:0]));
          operand_b[2*u]     = SLOPE_SCALE;
          operand_b[2*u + 1] = SLOPE_SCALE;
        end
      end
      default: ;
    endcase
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  logic signed [35:0] product [8];
  logic signed [17:0] mul_b_4 [8];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      mul_a[i]   <= operand_a[i];
      mul_b[i]   <= operand_b[i];
      product[i] <= mul_a[i] * mul_b[i];
      mul_b_4[i] <= mul_b[i];
    end
  end

  // ==========================================================================
  // Sums, rounding and clamps
  // ==========================================================================

  function automatic logic signed [17:0] sat18(input logic signed [39:0] x);
    if (x > 40'sd131071)       return 18'sd131071;
    else if (x < -40'sd131072) return -18'sd131072;
    else                       return 18'(x);
  endfunction

  function automatic logic signed [16:0] sat17(input logic signed [39:0] x);
    if (x > 40'sd65535)       return 17'sd65535;
    else if (x < -40'sd65536) return -17'sd65536;
    else                      return 17'(x);
  endfunction

  function automatic logic clamps18(input logic signed [39:0] x);
    return x > 40'sd131071 || x < -40'sd131072;
  endfunction

  function automatic logic clamps17(input logic signed [39:0] x);
    return x > 40'sd65535 || x < -40'sd65536;
  endfunction

  // Stage 5: complex terms, amplitude products, slopes
  logic signed [39:0] term_re [2], term_im [2];
  logic signed [39:0] scaled [8];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      term_re[j] <= 40'(product[4*j])     - 40'(product[4*j + 1]);
      term_im[j] <= 40'(product[4*j + 2]) + 40'(product[4*j + 3]);
    end
    for (int i = 0; i < 8; i++) begin
      scaled[i] <= 40'(product[i]) + (1'(amplitude[control_4.tap] >> 17) ? (40'(mul_b_4[i]) <<< 17) : 40'sd0);
    end
    if (control_4.op == OP_S) begin
      for (int u = 0; u < 4; u++) begin
        slope[{control_4.inner, 2'(u)}] <= {21'((40'(product[2*u])     + 40'sd8192) >>> 14),
                                             21'((40'(product[2*u + 1]) + 40'sd8192) >>> 14)};
      end
    end
  end

  // Stage 6: accumulation, coefficients H
  // H = (a B + 2^14 F + 2^15) >> 16 with F the LOS sum rounded to 2^-16.
  // The held sums carry the 2^15 as 2 at their weight, so they take the
  // place of release 1.0's rounding constant.
  logic signed [39:0] sum_re [2], sum_im [2];
  logic [7:0]         h_clamps;
  logic [1:0][1:0][37:0] los_held;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      sum_re[j] <= (control_5.inner == 2'd0 ? 40'sd0 : sum_re[j]) + term_re[j];
      sum_im[j] <= (control_5.inner == 2'd0 ? 40'sd0 : sum_im[j]) + term_im[j];
    end
    h_clamps <= 8'b0;
    if (control_5.op == OP_H) begin
      for (int u = 0; u < 4; u++) begin
        logic signed [39:0] round_re, round_im;
        round_re = (scaled[2*u]     + (40'($signed(los_held[u / 2][u % 2][37:19])) <<< 14)) >>> 16;
        round_im = (scaled[2*u + 1] + (40'($signed(los_held[u / 2][u % 2][18:0]))  <<< 14)) >>> 16;
        h_new[{control_5.inner, 2'(u)}] <= {sat17(round_re), sat17(round_im)};
        h_clamps[2*u]     <= clamps17(round_re);
        h_clamps[2*u + 1] <= clamps17(round_im);
      end
    end
  end

  // Stage 7: A and B entries, LOS sums
  // An LOS sum is held as rnd(E, 16) + 2, which fits 19 bits for every
  // phasor and L word, so it has no clamp.
  logic [3:0]         ab_clamps;
  logic               los_round;
  logic signed [39:0] rounded_re [2], rounded_im [2];

  // The flag is decoded a stage early, because the op compare in front of
  // the four rounding adders was the critical path
  always_ff @(posedge clk) begin
    if (rst) los_round <= 1'b0;
    else     los_round <= (control_5.op == OP_L);
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      rounded_re[j] = (sum_re[j] + $signed({22'd0, los_round, 17'd32768})) >>> 16;
      rounded_im[j] = (sum_im[j] + $signed({22'd0, los_round, 17'd32768})) >>> 16;
    end
  end

  always_ff @(posedge clk) begin
    if (los_round) begin
      for (int j = 0; j < 2; j++) los_held[control_6.pair][j] <= {19'(rounded_re[j]), 19'(rounded_im[j])};
    end
  end

  always_ff @(posedge clk) begin
    ab_clamps <= 4'b0;
    if ((control_6.op == OP_A || control_6.op == OP_B) && control_6.inner == 2'd3) begin
      for (int j = 0; j < 2; j++) begin
        if (control_6.op == OP_A)
          a_matrix[{control_6.pair, 1'(j), control_6.outer}] <= {sat18(rounded_re[j]), sat18(rounded_im[j])};
        else
          b_matrix[{control_6.outer, control_6.pair, 1'(j)}] <= {sat18(rounded_re[j]), sat18(rounded_im[j])};
        ab_clamps[2*j]     <= clamps18(rounded_re[j]);
        ab_clamps[2*j + 1] <= clamps18(rounded_im[j]);
      end
    end
  end

  always_comb begin
    clamp_count = 4'd0;
    for (int i = 0; i < 8; i++) clamp_count = clamp_count + 4'(h_clamps[i]);
    for (int i = 0; i < 4; i++) clamp_count = clamp_count + 4'(ab_clamps[i]);
  end

  // ==========================================================================
  // Set writes and kept coefficients
  // ==========================================================================

  // Kept words are {H (34), slope of the set just written (42)}. The next
  // tap's words are fetched after the current tap's writes, so one register
  // file serves both.
  logic        writing, fetching;
  logic [2:0]  write_tap, fetch_tap;
  logic [3:0]  write_entry, fetch_entry;
  logic        kept_wr_en, fetch_valid;
  logic [6:0]  kept_wr_addr;
  logic [75:0] kept_wr_data, kept_word;
  logic [3:0]  fetch_entry_d;
  logic [41:0] slope_out;
  logic [6:0]  coefficient;

  // A bridge set carries the kept slope
  assign slope_out = switch_mode ? 42'(h_kept[write_entry]) : slope[write_entry];

  // e = 24 j + 6 i + l in shifts, because a constant product would take a
  // multiplier block
  assign coefficient = {write_entry[3:2], 4'b0} + {1'b0, write_entry[3:2], 3'b0}
                     + {2'b0, write_entry[1:0], 2'b0} + {3'b0, write_entry[1:0], 1'b0} + {4'b0, write_tap};

  always_ff @(posedge clk) begin
    cm_wr_en   <= 1'b0;
    kept_wr_en <= 1'b0;
    finished   <= 1'b0;
    if (rst) begin
      writing  <= 1'b0;
      fetching <= 1'b0;
    end else if (start) begin
      writing     <= 1'b0;
      fetch_tap   <= 3'd0;
      fetch_entry <= 4'd0;
      fetching    <= 1'b1;
    end else begin
      // Writes start with the first slope group, because they reach each
      // later group after it is written
      if (control_4.op == OP_S && control_4.inner == 2'd0) begin
        writing     <= 1'b1;
        write_tap   <= control_4.tap;
        write_entry <= 4'd0;
      end
      if (writing) begin
        cm_wr_en     <= 1'b1;
        cm_wr_addr   <= {set_half, coefficient};
        cm_wr_data   <= {34'(h_kept[write_entry] >> 42), slope_out};
        kept_wr_en   <= 1'b1;
        kept_wr_addr <= {write_tap, write_entry};
        kept_wr_data <= {h_new[write_entry], slope_out};
        write_entry  <= write_entry + 4'd1;
        if (write_entry == 4'd15) begin
          writing <= 1'b0;
          if (write_tap == 3'd5) begin
            finished <= 1'b1;
          end else begin
            fetching    <= 1'b1;
            fetch_tap   <= write_tap + 3'd1;
            fetch_entry <= 4'd0;
          end
        end
      end
      if (fetching) begin
        fetch_entry <= fetch_entry + 4'd1;
        if (fetch_entry == 4'd15) fetching <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_valid   <= fetching && !rst && !start;
    fetch_entry_d <= fetch_entry;
    if (fetch_valid) h_kept[fetch_entry_d] <= kept_valid ? kept_word : 76'd0;
  end

  coef_ram #(.WIDTH(76), .DEPTH(128)) kept (
    .clk(clk),
    .wr_en(kept_wr_en), .wr_addr(kept_wr_addr), .wr_data(kept_wr_data),
    .rd_addr({fetch_tap, fetch_entry}), .rd_data(kept_word)
  );

endmodule
