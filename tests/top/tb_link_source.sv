// ============================================================================
// tb_link_source.sv  Transmitter model driving one LVDS receive port
// ============================================================================

`timescale 1ps/1ps

module tb_link_source #(
  parameter int PORT = 0
) (
  input  logic        start,
  input  logic        clock_stop,
  input  logic        frame_break,
  input  logic        corrupt,
  input  int          pattern,               // 0 traffic, 1 fixed word, 2 ramp, 3 PRBS-15
  input  logic [31:0] pattern_word,          // bits 15:0 data_i, bits 31:16 data_q
  output logic        clk,
  output logic        frame,
  output logic        data_i,
  output logic        data_q
);

  import "DPI-C" function int unsigned tb_source_word(input int port, input longint index,
                                                      input longint time_ps);
  import "DPI-C" function void tb_source_corrupt(input int port, input longint index);

  localparam longint BIT_PS   = 2500;
  localparam int     LANES    = 3;           // frame, data_i, data_q
  localparam int     WORDS    = 8;           // samples held ahead of the lanes

  // Timing, from plusargs read before start
  longint arrival_ps       = 0;        // first bit of sample 0, on the reference grid
  longint clock_phase_ps   = 0;        // clock edge after the data edge, 0 to 2499
  real    wander_ps        = 0.0;      // peak phase wander of clock and data together
  real    wander_period_ps = 40.0e6;

  // Impairments, zero by default
  longint skew_i_ps        = 0;        // data_i lane after the frame lane
  longint skew_q_ps        = 0;        // data_q lane after the frame lane
  longint jitter_ps        = 0;        // peak to peak, every frame and data transition
  longint clock_duty_ps    = 0;        // added to the clock high time
  longint jitter_seed      = 1;

  longint sample_index     = -1;
  longint bit_index        = 0;

  // Test pattern state, taken up at the next sample fetched
  int          pattern_shown  = 0;
  longint      pattern_start  = 0;
  logic [14:0] prbs_history   = '1;       // bit 0 the newest
  int          prbs_count     = 0;

  // Bit errors on the data lanes (1 data_i, 2 data_q), by lane bit index
  longint      error_next [3] = '{default: -1};
  longint      error_step [3] = '{default: 0};
  int          error_width [3] = '{default: 1};
  int          errors_left [3] = '{default: 0};
  int          errors_sent [3] = '{default: 0};

  // Default timing per port
  // Port 1 has its clock centred in the eye, the others within 150 ps of a
  // data edge, and each wanders on its own period.
  localparam longint DEFAULT_PHASE [4]  = '{0, 1250, 2400, 150};
  localparam real    DEFAULT_WANDER [4] = '{250.0, 300.0, 200.0, 350.0};
  localparam real    DEFAULT_PERIOD [4] = '{37.0e6, 53.0e6, 29.0e6, 61.0e6};

  initial begin
    clk              = 1'b0;
    frame            = 1'b0;
    data_i           = 1'b0;
    data_q           = 1'b0;
    arrival_ps       = 3000;
    clock_phase_ps   = DEFAULT_PHASE[PORT];
    wander_ps        = DEFAULT_WANDER[PORT];
    wander_period_ps = DEFAULT_PERIOD[PORT];
    void'($value$plusargs($sformatf("arrival%0d=%%d", PORT), arrival_ps));
    void'($value$plusargs($sformatf("clock_phase%0d=%%d", PORT), clock_phase_ps));
    void'($value$plusargs($sformatf("wander%0d=%%f", PORT), wander_ps));
    void'($value$plusargs($sformatf("wander_period%0d=%%f", PORT), wander_period_ps));
    void'($value$plusargs($sformatf("skew_i%0d=%%d", PORT), skew_i_ps));
    void'($value$plusargs($sformatf("skew_q%0d=%%d", PORT), skew_q_ps));
    void'($value$plusargs($sformatf("jitter%0d=%%d", PORT), jitter_ps));
    void'($value$plusargs($sformatf("clock_duty%0d=%%d", PORT), clock_duty_ps));
    void'($value$plusargs("jitter_seed=%d", jitter_seed));

    // Each lane must keep its transitions in order, and the lanes are fed
    // from a word ring only WORDS samples deep
    if (jitter_ps < 0 || jitter_ps >= BIT_PS)
      $fatal(1, "link source %0d: jitter %0d ps outside 0 to %0d", PORT, jitter_ps, BIT_PS - 1);
    if (clock_duty_ps <= -BIT_PS || clock_duty_ps >= BIT_PS)
      $fatal(1, "link source %0d: clock duty error %0d ps outside one bit", PORT, clock_duty_ps);
    if (skew_i_ps < -4 * BIT_PS || skew_i_ps > 4 * BIT_PS || skew_q_ps < -4 * BIT_PS || skew_q_ps > 4 * BIT_PS)
      $fatal(1, "link source %0d: lane skew %0d, %0d ps beyond four bits", PORT, skew_i_ps, skew_q_ps);
    if (skew_i_ps != 0 || skew_q_ps != 0 || jitter_ps != 0 || clock_duty_ps != 0)
      $display("link source %0d: skew I %0d ps, skew Q %0d ps, jitter %0d ps peak to peak, clock duty %0d ps",
               PORT, skew_i_ps, skew_q_ps, jitter_ps, clock_duty_ps);
  end

  function automatic longint edge_time(input longint index);
    real offset;
    offset = wander_ps * $sin(6.283185307179586 * real'(index * BIT_PS) / wander_period_ps);
    return arrival_ps + index * BIT_PS + longint'(offset);
  endfunction

  // ==========================================================================
  // Sample words
  // ==========================================================================

  // Words are fetched once per sample at the nominal time of its first bit,
  // which is the time the latency is measured from. An early lane would need
  // its word before that, so the fetch runs ahead by the largest lead.
  logic [31:0] words [WORDS];
  longint      fetched = 0;

  function automatic longint fetch_lead();
    longint early = 0;
    if (-skew_i_ps > early) early = -skew_i_ps;
    if (-skew_q_ps > early) early = -skew_q_ps;
    return early + jitter_ps / 2 + 1;
  endfunction

  // The ramp counts samples from the start of the pattern. PRBS-15 sends
  // s[k] = s[k-14] ^ s[k-15] on data_i, most significant bit first, from
  // fifteen ones.
  function automatic logic [31:0] pattern_sample(input longint n);
    logic [15:0] lane_i;
    case (pattern_shown)
      1:       return {pattern_word[15:0], pattern_word[31:16]};
      2:       return {16'(n), ~16'(n)};
      default: begin
        for (int k = 15; k >= 0; k--) begin
          lane_i[k]    = prbs_count < 15 ? 1'b1 : prbs_history[13] ^ prbs_history[14];
          prbs_history = {prbs_history[13:0], lane_i[k]};
          prbs_count++;
        end
        return {lane_i, ~lane_i};
      end
    endcase
  endfunction

  // Errors start at bit position (0 the first bit of a sample) of a sample
  // a few samples ahead of the lanes, one every spacing samples. Each error
  // inverts width bits in a row.
  task automatic inject_errors(input int lane, input int count, input int spacing, input int position,
                               input int width = 1);
    longint first;
    first                    = (fetched + 2) * 16 + position;
    error_next[lane]         = first;
    error_step[lane]         = longint'(spacing) * 16;
    error_width[lane]        = width;
    errors_left[lane]        = count;
    $display("%0d ns: link source %0d: %0d errors of %0d bits on %s from sample %0d, bit %0d, every %0d samples",
             $time / 1000, PORT, count, width, lane == 1 ? "data_i" : "data_q", fetched + 2, position, spacing);
  endtask

  initial begin : fetch
    longint nominal;
    longint lead;

    wait (start);
    forever begin
      lead    = fetch_lead();
      nominal = edge_time(fetched * 16);
      if (nominal - lead > $time) #(nominal - lead - $time);
      if (corrupt) tb_source_corrupt(PORT, fetched);
      words[fetched % WORDS] = tb_source_word(PORT, fetched, nominal > $time ? nominal : $time);
      if (pattern != pattern_shown) begin
        pattern_shown = pattern;
        pattern_start = fetched;
        prbs_count    = 0;
        if (pattern != 0)
          $display("%0d ns: link source %0d: pattern %0d from sample %0d", $time / 1000, PORT, pattern, fetched);
      end
      if (pattern_shown != 0) words[fetched % WORDS] = pattern_sample(fetched - pattern_start);
      sample_index = fetched;
      fetched++;

      // Stay within the ring while the lanes catch up
      wait (bit_index / 16 + WORDS - 2 >= fetched);
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Random jitter, uniform over the peak-to-peak range, from one xorshift
  // generator per lane so that a run repeats exactly
  function automatic longint jitter_draw(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    if (jitter_ps == 0) return 0;
    return longint'(state % longint'(jitter_ps + 1)) - jitter_ps / 2;
  endfunction

  function automatic logic lane_bit(input int lane, input longint index);
    int          position;
    logic [31:0] word;
    position = int'(index % 16);
    word     = words[(index / 16) % WORDS];
    case (lane)
      0:       return !frame_break && (position < 8);
      1:       return word[31 - position];
      default: return word[15 - position];
    endcase
  endfunction

  // A broken frame holds the frame lane low while clock and data run on. A
  // shifted frame lane would be a valid new framing that the port may follow.
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    initial begin : transmit
      longint          index = 0;
      longint          skew;
      longint          due;
      longint unsigned state;
      logic            level;

      // The skews are read at every edge, so that a case can move a lane
      // while it runs
      wait (start);
      state = longint'(jitter_seed) * 64'h9E3779B97F4A7C15 + longint'(16 * PORT + lane + 1);
      forever begin
        skew = (lane == 1) ? skew_i_ps : (lane == 2) ? skew_q_ps : 0;
        due  = edge_time(index) + skew + jitter_draw(state);
        wait (fetched > index / 16);
        if (due > $time) #(due - $time);
        level = lane_bit(lane, index);
        if (lane != 0 && errors_left[lane] > 0 && index >= error_next[lane] &&
            index < error_next[lane] + error_width[lane]) begin
          level = !level;
          if (index == error_next[lane] + error_width[lane] - 1) begin
            errors_left[lane]--;
            errors_sent[lane]++;
            error_next[lane] += error_step[lane];
          end
        end
        case (lane)
          0:       frame  = level;
          1:       data_i = level;
          default: data_q = level;
        endcase
        index++;
        if (lane == 0) bit_index = index;
      end
    end
  end

  // Forwarded clock, rising in the even bits
  initial begin : forwarded_clock
    longint index = 0;
    longint due;

    wait (start);
    forever begin
      due = edge_time(index) + clock_phase_ps + ((index % 2) == 1 ? clock_duty_ps : 0);
      if (due > $time) #(due - $time);
      if (!clock_stop) clk = (index % 2) == 0;
      index++;
    end
  end

endmodule
