// ============================================================================
// rx_train.sv  Receive training, bit slip, framing and lock
// ============================================================================

module rx_train (
  input  logic            clk,
  input  logic            rst,
  input  logic [2:0][3:0] word,              // frame, data_i, data_q; bit 0 oldest
  input  logic [20:0]     trim,              // quasi-static {q, i, frame}, signed steps
  output logic [2:0]      delay_loadn,
  output logic [2:0]      delay_move,
  output logic            clock_move,        // move the word clock one edge-clock period later
  input  logic            clock_move_done,
  output logic            sample_valid,
  output logic [32:0]     sample,            // {frame_ok, I, Q}
  output logic            locked,
  output logic [31:0]     frame_errors,
  output logic [15:0]     lock_count,
  output logic [6:0]      delay_setting,
  output logic [1:0]      slip
);

  localparam int LANES        = 3;
  localparam int SETTLE_WORDS = 16;
  // A training step waits one word less before its scan, because the scan's
  // registered pattern match takes one cycle more, so the step stays 52 word
  // cycles (13 samples) and every scan's blocks keep one alignment to the
  // frame, which the rotation comparisons between steps rely on
  localparam int SCAN_SETTLE  = SETTLE_WORDS - 1;
  localparam int CAPTURE      = 32;
  localparam int LOCK_SAMPLES = 64;
  localparam int ERROR_WINDOW = 256;
  localparam int HALF_BIT     = 50;          // delay steps
  localparam int DATA_LEAD    = 14;          // delay steps, 350 ps
  localparam int ALIGN_WORDS  = 64;

  typedef enum logic [3:0] {
    CLEAR, SETTLE, SCAN, STEP, LOAD, SET, SLIP_SETTLE, SLIP_SCAN, MOVE_CLOCK, FRAMING
  } state_t;

  state_t state;

  // ==========================================================================
  // Frame pattern helpers
  // ==========================================================================

  // Rotation of the 16-bit frame pattern, oldest bit in bit 15
  function automatic logic [4:0] rotation_of(input logic [15:0] block);
    logic [4:0] found;
    found = '0;
    for (int r = 0; r < 16; r++)
      if (block == 16'((32'h0000FF00 >> r) | (32'h0000FF00 << (16 - r))))
        found = {1'b1, 4'(r)};
    return found;
  endfunction

  // Sampling point plus a signed trim, held within the delay range
  function automatic logic [6:0] trimmed(input logic [6:0] centre, input logic [6:0] offset);
    logic signed [8:0] sum;
    sum = $signed({2'b00, centre}) + $signed({{2{offset[6]}}, offset});
    if (sum < 0)   return 7'd0;
    if (sum > 127) return 7'd127;
    return sum[6:0];
  endfunction

  // ==========================================================================
  // Trim capture
  // ==========================================================================

  // The trim bus crosses raw, so it is used only once two synchronized
  // samples agree
  logic [20:0] trim_sync;
  logic [20:0] trim_last;
  logic        trim_stable;

  cdc_sync #(.WIDTH(21), .STAGES(2)) sync_trim (.clk(clk), .d(trim), .q(trim_sync));

  always_ff @(posedge clk) trim_last <= trim_sync;

  assign trim_stable = (trim_sync == trim_last);

  // ==========================================================================
  // Slipped words
  // ==========================================================================

  logic [LANES-1:0][3:0] previous;
  logic [LANES-1:0][7:0] stream;
  logic [LANES-1:0][3:0] slipped;
  logic [3:0][3:0]       frame_candidate;

  always_ff @(posedge clk) previous <= word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      stream[lane]  = {word[lane], previous[lane]};
      slipped[lane] = 4'(stream[lane] >> slip);
    end
    for (int b = 0; b < 4; b++) frame_candidate[b] = 4'(stream[0] >> b);
  end

  // ==========================================================================
  // Training
  // ==========================================================================

  typedef enum logic [1:0] {FIND_EYE, FIND_EDGE, FIND_END} search_t;

  logic [11:0]      history;
  logic [5:0]       timer;
  logic [6:0]       step;
  search_t          search;
  logic [3:0]       reference;
  logic             consistent;
  logic [4:0]       first_rotation;
  logic [6:0]       region_start;
  logic [7:0]       edge_sum;
  logic [6:0]       centre;
  logic             centre_ready;
  logic [LANES-1:0][6:0] remaining;
  logic [1:0]       pulse;
  logic [3:0]       slip_bad;
  logic             clock_moved;
  logic [4:0]       block_rotation;
  logic [15:0]      block;
  logic             scan_clean;
  logic             next_bit;
  logic             restart;

  // The frame lane's last 16 bits, oldest first; a scan of 32 words checks
  // eight aligned blocks against the rotation of the first. The rotation is
  // registered, which takes the pattern match off the path from the input
  // registers into the search. SCAN therefore starts its timer one cycle
  // late, so that block_rotation holds the rotation of the block taken
  // timer cycles after the scan began, as it would without the register.
  assign block          = {history[11:0], word[0][0], word[0][1], word[0][2], word[0][3]};
  assign scan_clean     = consistent && block_rotation[4] && block_rotation == first_rotation;

  always_ff @(posedge clk) block_rotation <= rotation_of(block);

  // One more step of delay moves the capture by one bit at most, so any other
  // change of rotation means that the frame itself has moved
  assign next_bit = first_rotation[3:0] == reference + 4'd1;

  // The edge is held in half steps, so the middle of an even region is kept.
  // The point stays at DATA_LEAD or above, so that the data lanes, which are
  // set DATA_LEAD steps below it to centre the skew range of -100 to +800 ps,
  // never clamp at step 0. The point is registered, because edge_sum holds
  // still from the end of SCAN, and LOAD waits one cycle for it
  // (centre_ready).
  always_ff @(posedge clk)
    centre <= (edge_sum >= 8'(2 * (HALF_BIT + DATA_LEAD))) ? 7'((edge_sum - 8'(2 * HALF_BIT)) >> 1)
                                                           : 7'((edge_sum + 8'(2 * HALF_BIT)) >> 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= CLEAR;
      timer          <= '0;
      step           <= '0;
      search         <= FIND_EYE;
      reference      <= '0;
      region_start   <= '0;
      consistent     <= 1'b0;
      first_rotation <= '0;
      edge_sum       <= '0;
      centre_ready   <= 1'b0;
      remaining      <= '0;
      pulse          <= '0;
      slip_bad       <= '0;
      clock_moved    <= 1'b0;
      history        <= '0;
      delay_loadn    <= '0;
      delay_move     <= '0;
      delay_setting  <= '0;
      clock_move     <= 1'b0;
      slip           <= '0;
    end else begin
      history      <= block[11:0];
      clock_move   <= 1'b0;
      centre_ready <= (state == LOAD);

      case (state)

        // Step 1: all lanes to step 0, no slip
        CLEAR: begin
          delay_loadn   <= '0;
          delay_move    <= '0;
          delay_setting <= '0;
          slip          <= '0;
          step          <= '0;
          search        <= FIND_EYE;
          clock_moved   <= 1'b0;
          timer         <= timer + 6'd1;
          if (timer == 6'd3) begin
            delay_loadn <= '1;
            timer       <= '0;
            state       <= SETTLE;
          end
        end

        // Steps 2 and 3: reference rotation, then the uncertain region
        SETTLE: begin
          timer <= timer + 6'd1;
          if (timer == 6'(SCAN_SETTLE - 1)) begin
            timer      <= '1;
            consistent <= 1'b1;
            state      <= SCAN;
          end
        end

        // The first SCAN cycle has the timer at all ones and no block of
        // its own, so it checks nothing
        SCAN: begin
          timer <= timer + 6'd1;
          if (timer[1:0] == 2'd3 && timer != '1) begin
            if (timer == 6'd3) first_rotation <= block_rotation;
            else if (block_rotation != first_rotation) consistent <= 1'b0;
            if (!block_rotation[4]) consistent <= 1'b0;
          end
          if (timer == 6'(CAPTURE - 1)) begin
            timer <= '0;
            state <= (step == 7'd127) ? CLEAR : STEP;
            case (search)
              FIND_EYE:
                if (scan_clean) begin
                  reference <= first_rotation[3:0];
                  search    <= FIND_EDGE;
                end
              FIND_EDGE:
                if (!scan_clean) begin
                  region_start <= step;
                  search       <= FIND_END;
                  if (step == 7'd127) begin
                    edge_sum <= 8'd254;
                    state    <= LOAD;
                  end
                end else if (next_bit) begin
                  edge_sum <= {step, 1'b0} - 8'd1;
                  state    <= LOAD;
                end else begin
                  reference <= first_rotation[3:0];
                end
              default:
                if (scan_clean && next_bit) begin
                  edge_sum <= 8'(region_start) + 8'(step) - 8'd1;
                  state    <= LOAD;
                end else if (scan_clean) begin
                  reference <= first_rotation[3:0];
                  search    <= FIND_EDGE;
                end else if (step == 7'd127) begin
                  edge_sum <= 8'(region_start) + 8'd127;
                  state    <= LOAD;
                end
            endcase
          end
        end

        STEP: begin
          pulse <= pulse + 2'd1;
          delay_move[0] <= (pulse < 2'd2);
          if (pulse == 2'd3) begin
            step          <= step + 7'd1;
            delay_setting <= step + 7'd1;
            state         <= SETTLE;
          end
        end

        // Step 4: half a bit from the middle of the region, data lanes DATA_LEAD
        // steps lower, plus each lane's trim
        LOAD: begin
          delay_loadn <= '0;
          if (trim_stable && centre_ready) begin
            remaining[0] <= trimmed(centre, trim_sync[6:0]);
            for (int lane = 1; lane < LANES; lane++)
              remaining[lane] <= trimmed(centre - 7'(DATA_LEAD), trim_sync[7*lane +: 7]);
            delay_setting <= '0;
            pulse         <= '0;
            state         <= SET;
          end
        end

        SET: begin
          delay_loadn <= '1;
          pulse       <= pulse + 2'd1;
          for (int lane = 0; lane < LANES; lane++)
            delay_move[lane] <= (pulse < 2'd2) && (remaining[lane] != '0);
          if (pulse == 2'd3) begin
            for (int lane = 0; lane < LANES; lane++)
              if (remaining[lane] != '0) remaining[lane] <= remaining[lane] - 7'd1;
            if (remaining[0] != '0) delay_setting <= delay_setting + 7'd1;
            if (remaining == '0) begin
              timer <= '0;
              state <= SLIP_SETTLE;
            end
          end
        end

        // Step 5: bit slip, moving the word clock when the slip is 2 or 3
        SLIP_SETTLE: begin
          timer    <= timer + 6'd1;
          slip_bad <= '0;
          if (timer == 6'(SETTLE_WORDS - 1)) begin
            timer <= '0;
            state <= SLIP_SCAN;
          end
        end

        SLIP_SCAN: begin
          timer <= timer + 6'd1;
          for (int b = 0; b < 4; b++)
            if (frame_candidate[b] != 4'h0 && frame_candidate[b] != 4'hF) slip_bad[b] <= 1'b1;
          if (timer == 6'(CAPTURE - 1)) begin
            timer <= '0;
            if (!slip_bad[0])      begin slip <= 2'd0; state <= FRAMING; end
            else if (!slip_bad[1]) begin slip <= 2'd1; state <= FRAMING; end
            else if ((!slip_bad[2] || !slip_bad[3]) && !clock_moved) begin
              clock_move  <= 1'b1;
              clock_moved <= 1'b1;
              state       <= MOVE_CLOCK;
            end else
              state <= CLEAR;
          end
        end

        MOVE_CLOCK: begin
          if (clock_move_done) begin
            timer <= '0;
            state <= SLIP_SETTLE;
          end
        end

        // Step 6: framing and lock, until the frame monitor gives up
        FRAMING: begin
          if (restart) begin
            timer <= '0;
            state <= CLEAR;
          end
        end

        default: state <= CLEAR;

      endcase
    end
  end

  // ==========================================================================
  // Framing and lock
  // ==========================================================================

  // Configuration values, because the ring pointer and the counters below are
  // never reset and take these at the first edge, before the reset acts
  logic        aligned    = 1'b0;
  logic [1:0]  word_index = '0;

  initial begin
    locked       = 1'b0;
    sample_valid = 1'b0;
  end

  logic        frame_ok;
  logic [15:4] sample_i;
  logic [15:4] sample_q;
  logic [6:0]  good_run;
  logic [6:0]  align_timer;
  logic [3:0]  frame_last;
  logic [3:0]  frame_word;
  logic [3:0]  frame_expected;
  logic [2:0][8:0] error_age;
  logic [2:0][8:0] age_next;
  logic        sample_done;
  logic        sample_good;
  logic [3:0]  nibble_i;
  logic [3:0]  nibble_q;

  // Bits arrive oldest first, and the oldest is the most significant
  assign nibble_i       = {slipped[1][0], slipped[1][1], slipped[1][2], slipped[1][3]};
  assign nibble_q       = {slipped[2][0], slipped[2][1], slipped[2][2], slipped[2][3]};
  assign frame_word     = slipped[0];
  assign frame_expected = word_index[1] ? 4'h0 : 4'hF;
  assign sample_done    = aligned && word_index == 2'd3;
  assign sample_good    = frame_ok && frame_word == frame_expected;

  always_comb
    for (int k = 0; k < 3; k++)
      age_next[k] = (error_age[k] == 9'(ERROR_WINDOW)) ? error_age[k] : error_age[k] + 9'd1;

  always_ff @(posedge clk) begin
    if (rst || state != FRAMING) begin
      aligned      <= 1'b0;
      word_index   <= '0;
      frame_ok     <= 1'b1;
      good_run     <= '0;
      align_timer  <= '0;
      frame_last   <= '1;
      locked       <= 1'b0;
      restart      <= 1'b0;
      sample_valid <= 1'b0;
      error_age    <= {3{9'(ERROR_WINDOW)}};
    end else begin
      frame_last   <= frame_word;
      sample_valid <= 1'b0;

      // Sample boundary: the first 1111 frame word after a 0000 word
      if (!aligned) begin
        align_timer <= align_timer + 7'd1;
        if (align_timer == 7'(ALIGN_WORDS - 1)) restart <= 1'b1;
        if (frame_word == 4'hF && frame_last == 4'h0) begin
          aligned    <= 1'b1;
          word_index <= 2'd1;
          frame_ok   <= 1'b1;
          sample_i   <= {nibble_i, 8'd0};
          sample_q   <= {nibble_q, 8'd0};
        end
      end else begin
        word_index <= word_index + 2'd1;
        case (word_index)
          2'd0: begin sample_i[15:12] <= nibble_i; sample_q[15:12] <= nibble_q; end
          2'd1: begin sample_i[11:8]  <= nibble_i; sample_q[11:8]  <= nibble_q; end
          2'd2: begin sample_i[7:4]   <= nibble_i; sample_q[7:4]   <= nibble_q; end
          default: ;
        endcase
        if (word_index == 2'd0) frame_ok <= (frame_word == frame_expected);
        else if (frame_word != frame_expected) frame_ok <= 1'b0;
      end

      // Sample complete
      if (sample_done) begin
        error_age    <= age_next;
        sample_valid <= locked;
        sample       <= {sample_good, sample_i[15:4], nibble_i, sample_q[15:4], nibble_q};
        if (sample_good) begin
          if (good_run == 7'(LOCK_SAMPLES - 1)) locked <= 1'b1;
          if (good_run != 7'(LOCK_SAMPLES)) good_run <= good_run + 7'd1;
        end else begin
          good_run  <= '0;
          error_age <= {age_next[1:0], 9'd0};
          if (age_next[2] < 9'(ERROR_WINDOW)) begin
            locked  <= 1'b0;
            restart <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Counters, kept through every reset
  // ==========================================================================

  logic [31:0] error_count = '0;
  logic [15:0] lock_events = '0;
  logic        locked_last = 1'b0;

  always_ff @(posedge clk) begin
    locked_last <= locked;
    if (locked && !locked_last) lock_events <= lock_events + 16'd1;
    if (sample_done && locked && !sample_good) error_count <= error_count + 32'd1;
  end

  assign frame_errors = error_count;
  assign lock_count   = lock_events;

endmodule
