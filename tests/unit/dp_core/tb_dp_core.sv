// ============================================================================
// tb_dp_core.sv  Smoke testbench for the datapath core
// ============================================================================

module tb_dp_core;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int    SAMPLES     = 7000;
  localparam int    LATENCY     = 31;
  localparam string GAUSS_TABLE = "rtl/tables/gauss_icdf.mem";

  localparam longint unsigned C0 = 64'h9E3779B97F4A7C15;

  localparam int              TAIL_SAMPLE = 100;
  localparam longint unsigned TAIL_DRAW   = 64'h00000000_80000000;

  // --------------------------------------------------------------------------
  // Clock, reset and sample tick
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  logic [2:0] phase = 3'd0;
  logic       tick;
  logic       running = 1'b0;

  assign tick = running && phase == 3'd0;

  always_ff @(posedge clk) begin
    if (running) phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic [3:0][31:0]  in_sample;
  logic [3:0][11:0]  in_count;
  logic [95:0][11:0] delay;
  logic [19:0][33:0] coef_stream;
  logic [3:0][17:0]  gain;
  logic [3:0][17:0]  noise_level;
  logic              noise_reseed;
  logic [63:0]       seed;
  logic              output_zero;
  logic [3:0][31:0]  out_sample;
  logic              out_valid;
  logic [3:0]        out_saturated;

  dp_core #(.GAUSS_TABLE(GAUSS_TABLE)) dut (.*);

  // Coefficients of the sample being driven, 24 j + 6 i + l
  logic [95:0][33:0] coef;

  // --------------------------------------------------------------------------
  // Reference computation
  // --------------------------------------------------------------------------
  function automatic longint rnd(input longint value, input int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint clamp(input longint value, input int width, output bit clamped);
    longint high = (64'sd1 <<< (width - 1)) - 1;
    longint low  = -(64'sd1 <<< (width - 1));
    clamped = value > high || value < low;
    return value > high ? high : (value < low ? low : value);
  endfunction

  function automatic longint unsigned step(input longint unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  // Inverse of step, to choose a seed that draws a given value
  function automatic longint unsigned unstep(input longint unsigned y);
    longint unsigned x = y;
    repeat (4) x = y ^ (x << 17);
    y = x;
    repeat (10) x = y ^ (x >> 7);
    y = x;
    repeat (5) x = y ^ (x << 13);
    return x;
  endfunction

  logic [15:0] table_words [1664];

  function automatic longint gaussian(input logic [31:0] u);
    logic [30:0] q = u[30:0];
    int e = 0;
    int m;
    while (e < 25 && !q[30 - e]) e++;
    m = (e <= 24) ? (int'(q) >> (24 - e)) & 63 : int'(q) & 63;
    return u[31] ? -longint'(table_words[64*e + m]) : longint'(table_words[64*e + m]);
  endfunction

  // Sample history, written exactly as presented
  int               history [4][SAMPLES];
  longint unsigned  noise_state [4];

  typedef struct {
    int          sample;
    longint      tick_cycle;
    logic [31:0] y [4];
    bit          saturated [4];
  } expected_t;

  expected_t expected [$];

  // Coverage of the cases the schedule treats specially
  int covered_delay [4];       // live taps at d = 0, 1, 2047, 2048
  int sum_clamps;
  int out_clamps;
  int zeroed;
  int tail_hits;
  int compared;

  function automatic void predict(input int n, input longint cycle);
    expected_t entry;
    entry.sample     = n;
    entry.tick_cycle = cycle;

    for (int j = 0; j < 4; j++) begin
      longint sum_re = 0;
      longint sum_im = 0;
      longint s_re;
      longint s_im;
      longint g;
      longint level;
      longint w_i;
      longint w_q;
      bit     clamp_re;
      bit     clamp_im;
      bit     clamp_y_i;
      bit     clamp_y_q;
      longint y_i;
      longint y_q;

      for (int i = 0; i < 4; i++) begin
        for (int l = 0; l < 6; l++) begin
          int e = 24*j + 6*i + l;
          int d = int'(delay[e]);
          if (int'(in_count[i]) > d) begin
            longint a = longint'($signed(history[i][n - d][31:16]));
            longint b = longint'($signed(history[i][n - d][15:0]));
            longint c = longint'($signed(coef[e][33:17]));
            longint dd = longint'($signed(coef[e][16:0]));
            sum_re += a * c - b * dd;
            sum_im += a * dd + b * c;
            if (history[i][n - d] != 0) begin
              if (d == 0)    covered_delay[0]++;
              if (d == 1)    covered_delay[1]++;
              if (d == 2047) covered_delay[2]++;
              if (d == 2048) covered_delay[3]++;
            end
          end
        end
      end

      s_re = clamp(rnd(sum_re, 15), 18, clamp_re);
      s_im = clamp(rnd(sum_im, 15), 18, clamp_im);
      if (clamp_re || clamp_im) sum_clamps++;

      level = longint'(noise_level[j]);
      if (noise_reseed) begin
        longint unsigned mixed = seed ^ (C0 * (longint'(j) + 1));
        noise_state[j] = (mixed == 0) ? C0 : mixed;
      end
      noise_state[j] = step(noise_state[j]);
      w_i = gaussian(noise_state[j][63:32]);
      w_q = gaussian(noise_state[j][31:0]);
      if (w_i == 25960 && w_q == -25960 && level != 0) tail_hits++;

      g     = longint'($signed(gain[j]));
      y_i   = clamp(rnd(g * s_re + level * w_i, 13), 16, clamp_y_i);
      y_q   = clamp(rnd(g * s_im + level * w_q, 13), 16, clamp_y_q);

      if (output_zero) begin
        entry.y[j]         = '0;
        entry.saturated[j] = 1'b0;
      end else begin
        entry.y[j]         = {16'(y_i), 16'(y_q)};
        entry.saturated[j] = clamp_y_i || clamp_y_q;
        if (clamp_y_i || clamp_y_q) out_clamps++;
      end
    end
    if (output_zero) zeroed++;
    expected.push_back(entry);
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  function automatic logic [11:0] pick_delay();
    int r = $urandom_range(99);
    if (r < 12) return 12'd0;
    if (r < 24) return 12'd1;
    if (r < 30) return 12'd2;
    if (r < 42) return 12'd2047;
    if (r < 54) return 12'd2048;
    if (r < 58) return 12'd2049;
    if (r < 60) return 12'd4095;
    if (r < 80) return 12'($urandom_range(40));
    return 12'($urandom_range(2048));
  endfunction

  // Mostly moderate values, with full scale often enough to reach both clamps
  function automatic logic [15:0] pick_component();
    int r = $urandom_range(99);
    if (r < 2)  return 16'h7FFF;
    if (r < 4)  return 16'h8000;
    if (r < 8)  return 16'($urandom_range(65535));
    return 16'($signed(12'($urandom_range(4095))));
  endfunction

  function automatic logic [16:0] pick_coefficient();
    int r = $urandom_range(99);
    if (r < 1) return 17'h0FFFF;
    if (r < 2) return 17'h10000;
    if (r < 4) return 17'($urandom_range(131071));
    return 17'($signed(11'($urandom_range(2047))));
  endfunction

  int        muted_left [4];
  int        count_value [4];
  longint    cycle = 0;
  int        ticks = 0;

  always_ff @(posedge clk) cycle <= cycle + 1;

  task automatic drive_sample(input int n);
    // Delays, gains and noise levels change at some ticks only
    if (n == 0 || $urandom_range(199) == 0)
      for (int e = 0; e < 96; e++) delay[e] = pick_delay();
    if (n == 0 || $urandom_range(3) == 0)
      for (int j = 0; j < 4; j++) begin
        gain[j]        = ($urandom_range(9) == 0) ? 18'($urandom_range(262143))
                       : 18'($signed(15'($urandom_range(32767))));
        noise_level[j] = ($urandom_range(9) == 0) ? 18'($urandom_range(262143)) : 18'($urandom_range(4000));
      end

    for (int e = 0; e < 96; e++) coef[e] = {pick_coefficient(), pick_coefficient()};

    // Inputs 1 to 3 are muted now and then, input 0 runs throughout
    for (int i = 0; i < 4; i++) begin
      if (i != 0 && muted_left[i] == 0 && $urandom_range(1499) == 0)
        muted_left[i] = $urandom_range(1, 60);
      if (muted_left[i] > 0) begin
        muted_left[i]--;
        count_value[i] = 0;
        in_sample[i]   = '0;
      end else begin
        count_value[i] = (count_value[i] >= 2049) ? 2049 : count_value[i] + 1;
        in_sample[i]   = {pick_component(), pick_component()};
      end
      in_count[i]   = 12'(count_value[i]);
      history[i][n] = int'(in_sample[i]);
    end

    noise_reseed = (n == 0) || $urandom_range(499) == 0;
    seed         = ($urandom_range(9) == 0) ? 64'd0 : {$urandom, $urandom};
    if ($urandom_range(19) == 0) seed = C0 * 64'd3;
    output_zero  = (n < 3) || $urandom_range(99) == 0;

    // Output 0 draws both ends of the table's deepest segment (q = 0)
    if (n == TAIL_SAMPLE) begin
      noise_reseed = 1'b1;
      seed         = unstep(TAIL_DRAW) ^ C0;
      output_zero  = 1'b0;
    end
  endtask

  // Fields that are valid at the tick only carry noise in other cycles
  task automatic scramble();
    for (int i = 0; i < 4; i++) begin
      in_sample[i] = $urandom;
      in_count[i]  = 12'($urandom);
    end
    noise_reseed = 1'($urandom);
    seed         = {$urandom, $urandom};
    output_zero  = 1'($urandom);
  endtask

  // --------------------------------------------------------------------------
  // Coefficient stream
  // --------------------------------------------------------------------------
  // Slot c of sample n is driven in cycle 7 + c after its tick. Unit 5 j + m
  // carries taps 0 to 4 of input m for m < 4, and tap 5 of input c for m = 4.
  // The idle slot and every cycle without a sample carry random words.
  localparam int STREAM_FIRST = 7;

  typedef struct {
    longint            tick_cycle;
    logic [95:0][33:0] value;
  } stream_entry_t;

  stream_entry_t stream_queue [$];

  function automatic int coef_index(input int unit_index, input int c);
    int j = unit_index / 5;
    int m = unit_index % 5;
    if (m < 4) return 24 * j + 6 * m + c;
    if (c < 4) return 24 * j + 6 * c + 5;
    return -1;
  endfunction

  always @(negedge clk) begin
    int c;
    int e;
    while (stream_queue.size() > 0 && int'(cycle - stream_queue[0].tick_cycle) > STREAM_FIRST + 4)
      void'(stream_queue.pop_front());
    c = (stream_queue.size() > 0) ? int'(cycle - stream_queue[0].tick_cycle) - STREAM_FIRST : -1;
    for (int u = 0; u < 20; u++) begin
      e = (c >= 0) ? coef_index(u, c) : -1;
      coef_stream[u] = (e >= 0) ? stream_queue[0].value[e] : {2'($urandom), $urandom};
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int errors = 0;

  always @(posedge clk) begin
    expected_t entry;
    if (!rst && out_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR: " , "out_valid with no sample outstanding");
        errors++;
      end else begin
        entry = expected.pop_front();
        if (cycle - entry.tick_cycle != longint'(LATENCY)) begin
          $display("ERROR: " , "sample %0d: out_valid %0d cycles after its tick, expected %0d",
                 entry.sample, cycle - entry.tick_cycle, LATENCY);
          errors++;
        end
        for (int j = 0; j < 4; j++) begin
          if (out_sample[j] !== entry.y[j] || out_saturated[j] !== entry.saturated[j]) begin
            if (errors < 20)
              $display("ERROR: " , "sample %0d output %0d: got %h sat %b, expected %h sat %b", entry.sample, j,
                     out_sample[j], out_saturated[j], entry.y[j], entry.saturated[j]);
            errors++;
          end
        end
        compared++;
      end
    end
  end

  // Port B never reads while port A writes
  for (genvar j = 0; j < 4; j++) begin : port_check
    for (genvar i = 0; i < 4; i++) begin : copy_check
      always @(posedge clk) begin
        if (!rst && dut.port[j].tree.copy[i].write_a && dut.port[j].tree.copy[i].read_b) begin
          $display("ERROR: " , "output %0d input %0d: port B read in a write cycle", j, i);
          errors++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int seed_value;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    void'($urandom(seed_value));
    $readmemh(GAUSS_TABLE, table_words);
    if (step(unstep(TAIL_DRAW)) != TAIL_DRAW) $fatal(1, "generator inverse is wrong");

    for (int i = 0; i < 4; i++) begin
      muted_left[i]  = 0;
      count_value[i] = 0;
    end
    delay       = '0;
    coef        = '0;
    gain        = '0;
    noise_level = '0;
    scramble();

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    running = 1'b1;

    // The phase register is read here rather than the continuous tick, which
    // may not have settled in the cycle in which running is set.
    while (ticks < SAMPLES) begin
      if (phase == 3'd0) begin
        drive_sample(ticks);
        predict(ticks, cycle);
        stream_queue.push_back('{tick_cycle: cycle, value: coef});
        ticks++;
      end else begin
        scramble();
      end
      @(negedge clk);
    end

    running = 1'b0;
    repeat (LATENCY + 10) @(negedge clk);

    $display("compared %0d samples, %0d errors", compared, errors);
    $display("live taps at d = 0: %0d, d = 1: %0d, d = 2047: %0d, d = 2048: %0d",
             covered_delay[0], covered_delay[1], covered_delay[2], covered_delay[3]);
    $display("tap sum clamps %0d, output clamps %0d, zeroed samples %0d, table tail draws %0d",
             sum_clamps, out_clamps, zeroed, tail_hits);

    if (compared != SAMPLES) begin
      $display("ERROR: " , "%0d samples compared, %0d sent", compared, SAMPLES);
      errors++;
    end
    for (int k = 0; k < 4; k++) begin
      if (covered_delay[k] == 0) begin
        $display("ERROR: " , "a special delay case was never exercised");
        errors++;
      end
    end
    if (tail_hits == 0) begin
      $display("ERROR: the table tail was never drawn");
      errors++;
    end
    if (sum_clamps == 0 || out_clamps == 0) begin
      $display("ERROR: " , "saturation was never exercised");
      errors++;
    end

    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
