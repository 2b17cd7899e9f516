// ============================================================================
// rx_port.sv  One LVDS receive port: clocking, gearing, training, ring
// ============================================================================

module rx_port #(
  parameter int PORT = 0
) (
  input  logic        pin_clk,
  input  logic        pin_frame,
  input  logic        pin_data_i,
  input  logic        pin_data_q,
  input  logic        arst,
  input  logic [20:0] trim,
  output logic        word_clk,
  output logic        clock_toggle,
  output logic [4:0]  wr_ptr_gray,
  input  logic [3:0]  rd_addr,
  output logic [32:0] rd_data,
  output logic        locked,
  output logic [31:0] frame_errors,
  output logic [15:0] lock_count,
  output logic [6:0]  delay_setting,
  output logic [1:0]  slip,
  output logic        pll_locked,
  input  logic [62:0] pattern_setting,
  input  logic [2:0]  setting_toggles,
  input  logic        error_clear,
  output logic [27:0] skew_result,
  output logic        result_toggle,
  output logic [4:0]  pattern_status,
  output logic [1:0]  pattern_events,
  output logic [1:0][31:0] lane_errors,
  output logic [31:0] place_failures
);

  localparam int LANES = 3;

  logic       rst;
  logic       clock_move;
  logic       clock_move_done;
  logic [2:0] delay_loadn;
  logic [2:0] delay_move;

  // ==========================================================================
  // Reset and clock monitor toggle
  // ==========================================================================

  logic pll_lock;

  reset_sync #(.STAGES(3)) sync_reset (.clk(word_clk), .arst(arst || !pll_lock), .rst(rst));

  logic toggle = 1'b0;

  always_ff @(posedge word_clk) toggle <= !toggle;

  assign clock_toggle = toggle;
  assign pll_locked   = pll_lock;

  // ==========================================================================
  // Input delays
  // ==========================================================================

  logic [LANES-1:0]      lane_pin;
  logic [LANES-1:0]      lane_delayed;
  logic [LANES-1:0][3:0] lane_word;
  logic [LANES-1:0]      unused_cflag;

  assign lane_pin = {pin_data_q, pin_data_i, pin_frame};

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(lane_pin[lane]), .LOADN(delay_loadn[lane]), .MOVE(delay_move[lane]),
      .DIRECTION(1'b0), .Z(lane_delayed[lane]), .CFLAG(unused_cflag[lane])
    );
  end

  if (PORT < 2) begin : divided

    // ========================================================================
    // Ports 0 and 1: edge clock from the PCLK pin, CLKDIVF word clock
    // ========================================================================

    // ALIGNWD holds the divider for one edge-clock cycle, which moves the
    // word boundary two bits later
    logic       eclk;
    logic       align_word;
    logic [3:0] align_timer;

    if (PORT == 0) begin : direct
      ECLKSYNCB edge_sync (.ECLKI(pin_clk), .STOP(1'b0), .ECLKO(eclk));
    end else begin : bridged
      // The left edge-clock bridge makes nextpnr give this port ECLK1 of
      // bank 6, the only edge clock that reaches CLKDIV1; it assigns the
      // first free index otherwise, and CLKDIV0 is port 0's
      logic bridge_out;
      ECLKBRIDGECS bridge (.CLK0(pin_clk), .CLK1(pin_clk), .SEL(1'b0), .ECSOUT(bridge_out));
      ECLKSYNCB edge_sync (.ECLKI(bridge_out), .STOP(1'b0), .ECLKO(eclk));
    end

    CLKDIVF #(.DIV("2.0")) word_divider (
      .CLKI(eclk), .RST(1'b0), .ALIGNWD(align_word), .CDIVX(word_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : gear
      IDDRX2F gearing (
        .D(lane_delayed[lane]), .SCLK(word_clk), .ECLK(eclk), .RST(rst), .ALIGNWD(1'b0),
        .Q0(lane_word[lane][0]), .Q1(lane_word[lane][1]), .Q2(lane_word[lane][2]),
        .Q3(lane_word[lane][3])
      );
    end

    always_ff @(posedge word_clk) begin
      if (rst) begin
        align_word      <= 1'b0;
        align_timer     <= '0;
        clock_move_done <= 1'b0;
      end else begin
        clock_move_done <= 1'b0;
        if (clock_move) begin
          align_word  <= 1'b1;
          align_timer <= 4'd1;
        end else if (align_timer != '0) begin
          align_timer <= align_timer + 4'd1;
          if (align_timer == 4'd2)  align_word      <= 1'b0;
          if (align_timer == 4'd15) clock_move_done <= 1'b1;
        end
      end
    end

    assign pll_lock = 1'b1;

  end else begin : looped

    // ========================================================================
    // Ports 2 and 3: corner PLL, X1 gearing and a 2:1 gearbox
    // ========================================================================

    // CLKOP (200 MHz) is the feedback and clocks the IDDRX1F cells and the
    // gearbox, CLKOS (100 MHz) is the word clock. An SCLK from a PLL instead
    // of CLKDIVF would leave the IDDRX2F edge-to-system clock check, which
    // the open timing data cannot evaluate, unverified.
    localparam int STEPS = 24;       // eighths of a 600 MHz VCO period in 5 ns

    logic       fast_clk;
    logic       phase_step;
    logic [4:0] steps_left;
    logic [2:0] pulse;
    logic [5:0] settle;
    logic [4:0] unused_pll;

    if (PORT == 2) begin : upper
      (* BEL = "X1/Y4/EHXPLL_UL" *)
      EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED"),
        .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED"),
        .DPHASE_SOURCE("ENABLED")
      ) word_pll (
        .CLKI(pin_clk), .CLKFB(fast_clk), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(phase_step),
        .PHASELOADREG(1'b1), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(fast_clk), .CLKOS(word_clk), .CLKOS2(unused_pll[0]), .CLKOS3(unused_pll[1]),
        .LOCK(pll_lock), .INTLOCK(unused_pll[2]), .REFCLK(unused_pll[3]), .CLKINTFB(unused_pll[4])
      );
    end else begin : lower
      (* BEL = "X2/Y94/EHXPLL_LL" *)
      EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED"),
        .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED"),
        .DPHASE_SOURCE("ENABLED")
      ) word_pll (
        .CLKI(pin_clk), .CLKFB(fast_clk), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(phase_step),
        .PHASELOADREG(1'b1), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(fast_clk), .CLKOS(word_clk), .CLKOS2(unused_pll[0]), .CLKOS3(unused_pll[1]),
        .LOCK(pll_lock), .INTLOCK(unused_pll[2]), .REFCLK(unused_pll[3]), .CLKINTFB(unused_pll[4])
      );
    end

    // X1 gearing, two bits per 200 MHz cycle, bit 0 oldest
    logic [LANES-1:0][1:0] pair;

    for (genvar lane = 0; lane < LANES; lane++) begin : gear
      IDDRX1F gearing (
        .D(lane_delayed[lane]), .SCLK(fast_clk), .RST(rst),
        .Q0(pair[lane][0]), .Q1(pair[lane][1])
      );
    end

    // Gearbox
    // The word toggle is sampled on the falling 200 MHz edge, 2.5 ns from its
    // change, so the gearbox knows which 200 MHz edges coincide with word
    // clock edges. Words are updated on the other edges, midway between two
    // word clock edges, and are held for 10 ns. The change is decided on the
    // falling edge too, so that only a flop output crosses the half cycle.
    logic                  toggle_seen = 1'b0;
    logic                  toggle_changed = 1'b0;
    logic [LANES-1:0][1:0] pair_last;
    logic [LANES-1:0][3:0] gear_word;

    always_ff @(negedge fast_clk) begin
      toggle_seen    <= toggle;
      toggle_changed <= toggle != toggle_seen;
    end

    always_ff @(posedge fast_clk) begin
      pair_last <= pair;
      if (toggle_changed)
        for (int lane = 0; lane < LANES; lane++) gear_word[lane] <= {pair[lane], pair_last[lane]};
    end

    always_ff @(posedge word_clk) lane_word <= gear_word;

    // Phase steps on CLKOS, four word cycles low and four high each
    always_ff @(posedge word_clk) begin
      if (rst) begin
        phase_step      <= 1'b1;
        steps_left      <= '0;
        pulse           <= '0;
        settle          <= '0;
        clock_move_done <= 1'b0;
      end else begin
        clock_move_done <= 1'b0;
        if (clock_move) begin
          steps_left <= 5'(STEPS);
          pulse      <= '0;
        end else if (steps_left != '0) begin
          pulse      <= pulse + 3'd1;
          phase_step <= pulse[2];
          if (pulse == 3'd7) begin
            steps_left <= steps_left - 5'd1;
            if (steps_left == 5'd1) settle <= 6'd1;
          end
        end else if (settle != '0) begin
          settle <= settle + 6'd1;
          if (settle == 6'd63) clock_move_done <= 1'b1;
        end
      end
    end

  end

  // ==========================================================================
  // Training, framing and ring
  // ==========================================================================

  logic        sample_valid;
  logic [32:0] sample;

  rx_train train (
    .clk(word_clk), .rst(rst), .word(lane_word), .trim(trim),
    .delay_loadn(delay_loadn), .delay_move(delay_move),
    .clock_move(clock_move), .clock_move_done(clock_move_done),
    .sample_valid(sample_valid), .sample(sample), .locked(locked),
    .frame_errors(frame_errors), .lock_count(lock_count),
    .delay_setting(delay_setting), .slip(slip),
    .setting(pattern_setting), .setting_toggles(setting_toggles), .error_clear(error_clear),
    .result(skew_result),
    .result_toggle(result_toggle), .pattern_status(pattern_status), .pattern_events(pattern_events), .lane_errors(lane_errors),
    .place_failures(place_failures)
  );

  rx_ring ring (
    .clk(word_clk), .wr_en(sample_valid), .wr_data(sample), .wr_ptr_gray(wr_ptr_gray),
    .rd_addr(rd_addr), .rd_data(rd_data)
  );

endmodule
