// ============================================================================
// tb_link_sink.sv  Receiver model for one LVDS transmit port
// ============================================================================

`timescale 1ps/1ps

module tb_link_sink #(
  parameter int PORT = 0
) (
  input logic        armed,
  input int          pattern,               // expected after the next switch, as TX_PATTERN
  input logic [31:0] pattern_word,          // bits 15:0 data_i, bits 31:16 data_q
  input logic        clk,
  input logic        frame,
  input logic        data_i,
  input logic        data_q
);

  import "DPI-C" function void tb_sink_sample(input int port, input longint time_ps,
                                              input int unsigned word, input int armed);

  // The emulator sends its clock edge-aligned, so each bit is taken a quarter
  // clock period after its edge, in the middle of the eye.
  longint sample_delay_ps = 1250;
  longint edge_window_ps  = 250;

  int     samples         = 0;
  int     frame_errors    = 0;
  int     edge_errors     = 0;
  int     polarity_errors = 0;
  bit     framed          = 1'b0;
  longint last_sample_ps  = 0;
  longint last_data_ps    = 0;

  // Test pattern checks. A sample that neither continues the pattern on the
  // pins nor starts the expected one goes to the model comparison, so a
  // switch inside a sample shows as a mismatch there. The checker follows
  // the received pattern, so a bit error breaks one or two samples.
  int          shown            = 0;
  int          pattern_samples [4] = '{default: 0};
  int          pattern_errors   = 0;
  int          period_errors    = 0;
  int          pattern_switches = 0;
  logic [15:0] ramp_next        = '0;
  logic [14:0] prbs_history     = '0;       // bit 0 the newest
  longint      previous_ps      = -1;

  // A new fixed word may follow the old one from any sample on, and a
  // transmit reset must start the pattern again after its framing gap. The
  // testbench sets word_change_due and restart_expected for each.
  logic [31:0] previous_word    = '0;
  bit          word_change_due  = 1'b0;
  int          word_changes     = 0;
  longint      word_change_ps   = -1;
  int          old_words        = 0;
  bit          restart_expected = 1'b0;
  bit          restart_due      = 1'b0;
  int          framing_gaps     = 0;
  int          restarts         = 0;
  int          restart_errors   = 0;
  longint      restart_ps       = -1;

  logic [15:0] frame_bits = '0;
  logic [15:0] i_bits     = '0;
  logic [15:0] q_bits     = '0;
  logic [15:0] levels     = '0;
  longint      edge_ps [16];
  int          bit_count  = 0;

  function automatic bit prbs_follows(input logic [15:0] lane_i);
    logic [14:0] history;
    history = prbs_history;
    for (int k = 15; k >= 0; k--) begin
      if (lane_i[k] != (history[13] ^ history[14])) return 1'b0;
      history = {history[13:0], lane_i[k]};
    end
    return history != '0;
  endfunction

  function automatic bit continues(input logic [15:0] lane_i, input logic [15:0] lane_q);
    case (shown)
      1:       return lane_i == pattern_word[15:0] && lane_q == pattern_word[31:16];
      2:       return lane_i == ramp_next && lane_q == ~lane_i;
      3:       return lane_q == ~lane_i && prbs_follows(lane_i);
      default: return 1'b0;
    endcase
  endfunction

  // Every pattern starts from its beginning, PRBS-15 from fifteen ones
  function automatic bit starts(input logic [15:0] lane_i, input logic [15:0] lane_q);
    case (pattern)
      1:       return lane_i == pattern_word[15:0] && lane_q == pattern_word[31:16];
      2:       return lane_i == 16'h0000 && lane_q == 16'hFFFF;
      3:       return lane_i == 16'hFFFE && lane_q == 16'h0001;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void take_pattern(input logic [15:0] lane_i);
    pattern_samples[shown]++;
    ramp_next = lane_i + 16'd1;
    for (int k = 15; k >= 0; k--) prbs_history = {prbs_history[13:0], lane_i[k]};
  endfunction

  function automatic void check_sample(input longint time_ps, input logic [15:0] lane_i, input logic [15:0] lane_q);
    if (shown == 1 && word_change_due && {lane_q, lane_i} == previous_word && pattern_word != previous_word) begin
      old_words++;
      take_pattern(lane_i);
    end else if (shown != 0 && continues(lane_i, lane_q)) begin
      if (shown == 1 && word_change_due) begin
        word_change_due = 1'b0;
        word_changes++;
        word_change_ps  = time_ps;
        $display("%0d ns: tx%0d: word %h from the sample at %0d ps, after %0d samples of %h", $time / 1000, PORT,
                 pattern_word, time_ps, old_words, previous_word);
      end
      take_pattern(lane_i);
    end else if (shown != pattern && starts(lane_i, lane_q)) begin
      shown = pattern;
      pattern_switches++;
      $display("%0d ns: tx%0d: pattern %0d from the sample at %0d ps, %h %h", $time / 1000, PORT, shown,
               time_ps, lane_i, lane_q);
      if (shown != 0) take_pattern(lane_i);
    end else if (shown != 0) begin
      pattern_errors++;
      if (pattern_errors <= 4)
        $display("tx%0d: sample %h %h at %0d ps breaks pattern %0d", PORT, lane_i, lane_q, time_ps, shown);
      take_pattern(lane_i);
    end

    // Clock and frame must run on unchanged through every pattern
    if ((shown != 0 || pattern != 0) && previous_ps >= 0 &&
        (time_ps - previous_ps > 40100 || time_ps - previous_ps < 39900)) begin
      period_errors++;
      if (period_errors <= 4)
        $display("tx%0d: sample period %0d ps at %0d ps", PORT, time_ps - previous_ps, time_ps);
    end
    previous_ps = time_ps;
  endfunction

  // Edge-triggered, because Verilator runs a level-sensitive block that reads
  // none of its inputs only once
  always @(posedge frame or negedge frame or posedge data_i or negedge data_i or
          posedge data_q or negedge data_q) last_data_ps = $time;

  // Bit capture
  always @(clk) begin : capture
    longint clock_ps;
    logic   level;

    clock_ps = $time;
    level    = clk;
    #(sample_delay_ps);

    if (armed && last_data_ps > clock_ps + edge_window_ps) begin
      edge_errors++;
      if (edge_errors <= 4)
        $display("tx%0d: data changed %0d ps after the clock edge at %0d ps",
                 PORT, last_data_ps - clock_ps, clock_ps);
    end

    frame_bits = {frame_bits[14:0], frame};
    i_bits     = {i_bits[14:0], data_i};
    q_bits     = {q_bits[14:0], data_q};
    levels     = {levels[14:0], level};
    for (int k = 15; k > 0; k--) edge_ps[k] = edge_ps[k-1];
    edge_ps[0] = clock_ps;
    bit_count++;

    // Sample boundary
    if (frame_bits == 16'hFF00 && (!framed || bit_count == 16)) begin
      if (armed && !levels[15]) begin
        polarity_errors++;
        if (polarity_errors <= 4)
          $display("tx%0d: clock low in the first bit of the sample at %0d ps", PORT, edge_ps[15]);
      end
      framed         = 1'b1;
      bit_count      = 0;
      last_sample_ps = edge_ps[15];
      samples++;
      if (restart_due) begin
        restart_due = 1'b0;
        restart_ps  = edge_ps[15];
        previous_ps = edge_ps[15];
        if (shown != 0 && shown == pattern && starts(i_bits, q_bits)) begin
          restarts++;
          take_pattern(i_bits);
          $display("%0d ns: tx%0d: pattern %0d again from the sample at %0d ps, %h %h", $time / 1000, PORT, shown,
                   edge_ps[15], i_bits, q_bits);
        end else begin
          restart_errors++;
          $display("tx%0d: sample %h %h at %0d ps after the framing gap does not start pattern %0d", PORT, i_bits,
                   q_bits, edge_ps[15], pattern);
        end
      end else if (armed) check_sample(edge_ps[15], i_bits, q_bits);
      else previous_ps = -1;
      if (shown == 0) tb_sink_sample(PORT, edge_ps[15], {i_bits, q_bits}, int'(armed));
    end else if (framed && bit_count >= 16) begin
      framed = 1'b0;
      if (restart_expected) begin
        restart_expected = 1'b0;
        restart_due      = 1'b1;
        framing_gaps++;
        $display("%0d ns: tx%0d: framing gap from %0d ps", $time / 1000, PORT, edge_ps[15]);
      end else if (armed) begin
        frame_errors++;
        if (frame_errors <= 4)
          $display("tx%0d: frame pattern %h at %0d ps", PORT, frame_bits, edge_ps[15]);
      end
    end
  end

endmodule
