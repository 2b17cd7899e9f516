// ============================================================================
// tb_prims.sv  Self-check of the clocking and I/O primitive models
// ============================================================================

`timescale 1ps/1ps

module tb_prims;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic ref_clk = 1'b0;
  logic fwd_clk = 1'b0;

  always #20000 ref_clk = !ref_clk;
  initial begin
    #1234;
    forever #2500 fwd_clk = !fwd_clk;
  end

  // ==========================================================================
  // Core PLL A arrangement
  // ==========================================================================

  logic a_op;
  logic a_os;
  logic a_os2;
  logic a_lock;
  logic [3:0] a_unused;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOS2"),
    .CLKOP_DIV(3),   .CLKOP_CPHASE(3),   .CLKOP_FPHASE(4), .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(8),   .CLKOS_CPHASE(7),   .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED"),
    .CLKOS2_DIV(24), .CLKOS2_CPHASE(23), .CLKOS2_FPHASE(0), .CLKOS2_ENABLE("ENABLED")
  ) pll_a (
    .CLKI(ref_clk), .CLKFB(a_os2), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(a_op), .CLKOS(a_os), .CLKOS2(a_os2), .CLKOS3(a_unused[0]), .LOCK(a_lock),
    .INTLOCK(a_unused[1]), .REFCLK(a_unused[2]), .CLKINTFB(a_unused[3])
  );

  // ==========================================================================
  // Receive PLL arrangement with dynamic phase
  // ==========================================================================

  logic r_op;
  logic r_os;
  logic r_lock;
  logic r_step = 1'b1;
  logic [4:0] r_unused;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED"),
    .DPHASE_SOURCE("ENABLED")
  ) pll_r (
    .CLKI(fwd_clk), .CLKFB(r_op), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(r_step),
    .PHASELOADREG(1'b1), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(r_op), .CLKOS(r_os), .CLKOS2(r_unused[0]), .CLKOS3(r_unused[1]), .LOCK(r_lock),
    .INTLOCK(r_unused[2]), .REFCLK(r_unused[3]), .CLKINTFB(r_unused[4])
  );

  // ==========================================================================
  // Edge clock, divider and gearing loop
  // ==========================================================================

  logic eclk;
  logic sclk;
  logic align  = 1'b0;
  logic loop_q;
  logic loop_d;
  logic [3:0] sent = 4'b0;
  logic [3:0] got;
  logic load_n = 1'b0;
  logic move   = 1'b0;
  logic flag;
  logic stop   = 1'b0;

  ECLKSYNCB sync_edge (.ECLKI(fwd_clk), .STOP(stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(align), .CDIVX(sclk));

  ODDRX2F serialiser (
    .D0(sent[0]), .D1(sent[1]), .D2(sent[2]), .D3(sent[3]),
    .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .Q(loop_q)
  );

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
    .A(loop_q), .LOADN(load_n), .MOVE(move), .DIRECTION(1'b0), .Z(loop_d), .CFLAG(flag)
  );

  IDDRX2F deserialiser (
    .D(loop_d), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
    .Q0(got[0]), .Q1(got[1]), .Q2(got[2]), .Q3(got[3])
  );

  logic [3:0] scrap;

  IDDRX2F unaligned (
    .D(loop_d), .SCLK(a_os), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
    .Q0(scrap[0]), .Q1(scrap[1]), .Q2(scrap[2]), .Q3(scrap[3])
  );

  // A counting pattern goes out, so the received stream can be matched at
  // any word offset
  logic [63:0] sent_stream = '0;
  logic [31:0] got_stream  = '0;

  always @(posedge sclk) begin
    sent        <= sent + 4'd1;
    sent_stream <= {sent_stream[59:0], sent[0], sent[1], sent[2], sent[3]};
    got_stream  <= {got_stream[27:0], got[0], got[1], got[2], got[3]};
  end

  // The received bits trail the sent ones by a fixed latency, in bits
  function automatic bit stream_match(input logic [63:0] tx, input logic [31:0] rx);
    for (int latency = 0; latency <= 40; latency++)
      if (rx[15:0] == tx[latency +: 16]) return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Capture window
  // ==========================================================================

  logic window_clk = 1'b0;
  logic window_d   = 1'b0;
  logic [1:0] window_x1;
  logic [3:0] window_x2;

  IDDRX1F window_one (.D(window_d), .SCLK(window_clk), .RST(1'b0), .Q0(window_x1[0]), .Q1(window_x1[1]));

  IDDRX2F window_two (
    .D(window_d), .SCLK(1'b0), .ECLK(window_clk), .RST(1'b0), .ALIGNWD(1'b0),
    .Q0(window_x2[0]), .Q1(window_x2[1]), .Q2(window_x2[2]), .Q3(window_x2[3])
  );

  // Counts the captures that take the new level when D changes offset ps
  // after a rising edge, over 32 edges
  task automatic window_trials(input int offset, output int new_one, output int new_two);
    new_one = 0;
    new_two = 0;
    for (int k = 0; k < 32; k++) begin
      window_d = k[0];
      #5000;
      fork
        #1000 window_clk = 1'b1;
        #(1000 + offset) window_d = !k[0];
      join
      #200;
      if (window_one.rise_bit == !k[0]) new_one++;
      if (window_two.sample_bit[(window_two.samples - 1) % 16] == !k[0]) new_two++;
      #2000 window_clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Edge timing helpers
  // ==========================================================================

  realtime last_ref, last_a_op, last_a_os, last_a_os2, last_fwd, last_r_op, last_r_os;
  realtime last_sclk;

  always @(posedge ref_clk) last_ref   = $realtime;
  always @(posedge a_op)    last_a_op  = $realtime;
  always @(posedge a_os)    last_a_os  = $realtime;
  always @(posedge a_os2)   last_a_os2 = $realtime;
  always @(posedge fwd_clk) last_fwd   = $realtime;
  always @(posedge r_op)    last_r_op  = $realtime;
  always @(posedge r_os)    last_r_os  = $realtime;
  always @(posedge sclk)    last_sclk  = $realtime;

  function automatic bit near(input realtime value, input realtime target, input realtime tolerance);
    return (value - target <= tolerance) && (target - value <= tolerance);
  endfunction

  int      window_offsets [7] = '{-75, -50, -25, 0, 25, 50, 75};
  realtime first;
  realtime second;
  realtime start_edge;
  realtime end_edge;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // Core PLL A
    wait (a_lock);
    @(posedge a_os2); #1;
    first = last_a_os2;
    check(near(first, last_ref, 2), "PLL A 25 MHz output in phase with the reference");
    @(posedge a_os2); #1;
    second = last_a_os2;
    check(near(second - first, 40000, 2), "PLL A 25 MHz period");
    @(posedge a_op); first = $realtime;
    @(posedge a_op); second = $realtime;
    check(near(second - first, 5000, 2), "PLL A 200 MHz period");
    check(near((second - last_a_os2) - 5000.0 * $floor((second - last_a_os2) / 5000.0), 2500, 2),
          "PLL A 200 MHz edges 2.5 ns after the anchor edges");
    @(posedge a_os); first = $realtime;
    @(posedge a_os); second = $realtime;
    check(near(second - first, 13333, 2), "PLL A 75 MHz period");

    // Receive PLL and dynamic phase
    wait (r_lock);
    @(posedge r_op); #1;
    check(near(last_r_op, last_fwd, 2), "receive PLL CLKOP aligned to CLKI");
    @(posedge r_os); #1;
    check(near(last_r_os, last_r_op, 2), "receive PLL CLKOS rises with CLKOP");
    start_edge = last_r_os;
    for (int k = 0; k < 24; k++) begin
      @(posedge r_os); r_step = 1'b0;
      @(posedge r_os); r_step = 1'b1;
    end
    repeat (4) @(posedge r_os);
    end_edge = last_r_os;
    check(near((end_edge - start_edge) - 10000.0 * $floor((end_edge - start_edge) / 10000.0), 5000, 2),
          "24 phase steps move CLKOS by 5 ns");
    @(posedge r_os); first = $realtime;
    @(posedge r_os); second = $realtime;
    check(near(second - first, 10000, 2), "CLKOS period after the steps");

    // Divider slip
    repeat (8) @(posedge sclk);
    start_edge = last_sclk;
    @(posedge sclk) align = 1'b1;
    @(posedge sclk) align = 1'b0;
    repeat (4) @(posedge sclk);
    end_edge = last_sclk;
    check(near((end_edge - start_edge) - 10000.0 * $floor((end_edge - start_edge) / 10000.0), 5000, 2),
          "ALIGNWD moves CDIVX by one CLKI period");

    // Delay line
    load_n = 1'b0;
    #20000 load_n = 1'b1;
    for (int k = 0; k < 40; k++) begin
      #4000 move = 1'b1;
      #4000 move = 1'b0;
    end
    begin
      realtime out_edge;
      realtime in_edge;
      @(loop_q) in_edge = $realtime;
      @(loop_d) out_edge = $realtime;
      check(near(out_edge - in_edge, 1000, 1), "40 delay steps give 1 ns");
    end
    for (int k = 0; k < 100; k++) begin
      #4000 move = 1'b1;
      #4000 move = 1'b0;
    end
    check(flag === 1'b1, "CFLAG at the top of the range");

    // Gearing loop at two delays
    repeat (40) @(posedge sclk);
    check(stream_match(sent_stream, got_stream), "ODDRX2F to IDDRX2F stream, D0 first and Q0 oldest");
    load_n = 1'b0;
    #20000 load_n = 1'b1;
    repeat (40) @(posedge sclk);
    check(stream_match(sent_stream, got_stream), "gearing stream at zero delay");
    check(deserialiser.misaligned == 0, "no misaligned SCLK edge with CLKDIVF");

    // A word clock away from the edge clock corrupts the IDDRX2F words
    check(unaligned.misaligned > 0, "misaligned SCLK edge flagged");

    // Capture window: a change within 50 ps of the edge, and one in the same
    // time step whichever process runs first, is taken at random
    foreach (window_offsets[n]) begin
      int new_one;
      int new_two;
      bit random_expected;
      window_trials(window_offsets[n], new_one, new_two);
      random_expected = window_offsets[n] > -50 && window_offsets[n] < 50;
      $display("capture window: change %0d ps from the edge, new level in %0d and %0d of 32",
               window_offsets[n], new_one, new_two);
      if (random_expected)
        check(new_one > 0 && new_one < 32 && new_two > 0 && new_two < 32,
              $sformatf("change %0d ps from the edge captured at random", window_offsets[n]));
      else
        check(new_one == (window_offsets[n] < 0 ? 32 : 0) && new_two == new_one,
              $sformatf("change %0d ps from the edge captured as one level", window_offsets[n]));
    end

    // Edge clock stop
    @(negedge eclk) stop = 1'b1;
    repeat (3) @(posedge fwd_clk);
    check(eclk === 1'b0, "ECLKSYNCB STOP holds the edge clock low");
    stop = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
