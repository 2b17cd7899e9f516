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
  output logic [1:0]      slip,
  input  logic [62:0]     setting,           // quasi-static {skew, pattern word, pattern}
  input  logic [2:0]      setting_toggles,   // {result load, skew write, pattern write}
  input  logic            error_clear,       // toggle, power-up-only flops in the host
  output logic [27:0]     result,            // trained skews {data_q, data_i}
  output logic            result_toggle,
  output logic [4:0]      pattern_status,    // {q locked, i locked, place failed, trained, training}
  output logic [1:0]      pattern_events,    // {place failure, lane errors counted}
  output logic [1:0][31:0] lane_errors,
  output logic [31:0]     place_failures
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
  localparam int BIT_HALVES   = 200;         // one bit in half steps
  localparam int AWAIT_CYCLES = 1024;

  typedef enum logic [3:0] {
    CLEAR, SETTLE, SCAN, STEP, LOAD, SET, SLIP_SETTLE, SLIP_SCAN, MOVE_CLOCK, FRAMING,
    LANE_DONE, PLACE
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

  // Exactly one bit set, from four-bit groups
  function automatic logic single_bit(input logic [15:0] value);
    logic [3:0] any;
    logic [3:0] many;
    for (int g = 0; g < 4; g++) begin
      any[g]  = |value[4*g +: 4];
      many[g] = (value[4*g +: 4] & (value[4*g +: 4] - 4'd1)) != '0;
    end
    return (any != '0) && (many == '0) && ((any & (any - 4'd1)) == '0);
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
  // Pattern settings
  // ==========================================================================

  // The pattern, its words and the stored skews are held in the host, and
  // each write or result load there flips its own toggle. The value is
  // taken two cycles after a toggle is seen through its synchronizer, when
  // it has settled for three word cycles, and the event acts on the same
  // edge, so a checker restarts as its pattern changes.
  logic [3:0]  toggle_sync;
  logic [3:0]  toggle_seen = '0;
  logic [3:0]  arrived;
  logic [3:0]  written;
  logic [1:0]  clearing;
  logic [62:0] setting_used = '0;
  logic        pattern_written;
  logic        skew_written;
  logic        result_taken;

  cdc_sync #(.WIDTH(4), .STAGES(2)) sync_toggles (.clk(clk), .d({error_clear, setting_toggles}), .q(toggle_sync));

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
    arrived     <= toggle_sync ^ toggle_seen;
    written     <= arrived;
    clearing    <= {clearing[0], written[3]};
    if (written[2:0] != '0) setting_used <= setting;
  end

  assign {result_taken, skew_written, pattern_written} = written[2:0];

  logic [1:0]  pattern;
  logic [15:0] word_i;
  logic [15:0] word_q;
  logic        skew_valid;
  logic [13:0] skew_i;
  logic [13:0] skew_q;
  logic        train_request;
  logic        train_due = 1'b0;

  assign pattern    = setting_used[1:0];
  assign word_i     = setting_used[17:2];
  assign word_q     = setting_used[33:18];
  assign skew_i     = setting_used[47:34];
  assign skew_q     = setting_used[61:48];
  assign skew_valid = setting_used[62];

  // A fixed word equal to one of its rotations repeats within eight bits
  assign train_request = !skew_valid && (pattern == 2'd2 ||
                         (pattern == 2'd1 && word_i[15:8] != word_i[7:0] && word_q[15:8] != word_q[7:0]));

  // The restart and the error count take the request a cycle late, off the
  // word comparisons; LOAD waits for settled settings and uses it directly
  always_ff @(posedge clk) train_due <= train_request;

  // ==========================================================================
  // Slipped words
  // ==========================================================================

  logic [LANES-1:0][3:0] previous;
  logic [LANES-1:0][3:0] previous_old;
  logic [LANES-1:0][7:0] stream;
  logic [LANES-1:0][3:0] slipped;
  logic [3:0][3:0]       frame_candidate;
  logic [LANES-1:0][1:0] offset;             // data lanes, bit offset plus one
  logic [LANES-1:0][2:0] window;

  always_ff @(posedge clk) previous <= word;
  always_ff @(posedge clk) previous_old <= previous;

  // A data lane's bits are taken offset bits later than the frame's, from a
  // 12-bit window; offset 0 takes the frame's bits, and offsets -1 to +2 with
  // a slip of 0 or 1 use window bits 3 to 10. The window position is
  // registered, a cycle behind the slip, which only changes before framing
  // starts, and the slip is 0 or 1 whenever the words are used.
  always_ff @(posedge clk)
    for (int lane = 1; lane < LANES; lane++) window[lane] <= 3'd3 + 3'(slip[0]) + 3'(offset[lane]);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      stream[lane]  = {word[lane], previous[lane]};
      slipped[lane] = 4'(stream[lane] >> slip);
    end
    for (int lane = 1; lane < LANES; lane++)
      slipped[lane] = 4'({word[lane], previous[lane], previous_old[lane]} >> window[lane]);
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
  logic [7:0]       centre_half;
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

  // Data-lane training
  logic [1:0]       scan_lane;               // 0 frame, 1 data_i, 2 data_q
  logic [3:0]       lane_bits;
  logic [11:0]      lane_history;
  logic [15:0]      lane_block;
  logic [15:0]      lane_block_q;
  logic [15:0]      lane_signature;
  logic [15:0]      lane_previous;
  logic [15:0]      lane_changed;
  logic [15:0]      lane_reference;
  logic             lane_consistent;
  logic             lane_single;
  logic             lane_next;
  logic             lane_clean;
  logic             found_clean;
  logic             found_next;
  logic             lane_training;
  logic             reload;
  logic [2:1][7:0]  lane_centre  = '0;
  logic [7:0]       frame_centre = '0;
  logic             trained;
  logic             place_failed;
  logic             placed;
  logic             from_skew;
  logic             setting_restart;
  logic             awaiting;
  logic [9:0]       await_count;
  logic             searching;
  logic             computing;
  logic [1:0]       candidate;
  logic [3:0]       candidate_samples;
  logic [2:1]       candidate_restart;
  logic [2:1]       found;
  logic [2:1]       lane_pass;
  logic [2:1]       lane_locked;
  logic [2:1]       lane_counted;
  logic [13:0]      result_i = '0;
  logic             sample_done;

  // Skew arithmetic
  logic             placing;
  logic [1:0]       arithmetic_phase;
  logic [1:0]       arithmetic_lane;
  logic [14:0]      arithmetic_value = '0; // two's complement, half steps
  logic [1:0]       arithmetic_offset;
  logic [3:0]       bit_index;
  logic             carry    = 1'b0;
  logic             upward   = 1'b0;
  logic             addend_a;
  logic             addend_b;
  logic             carry_in;
  logic             below;
  logic             above;
  logic             arithmetic_store;
  logic [1:0]       stored_lane   = 2'd1;
  logic [13:0]      stored_value  = '0;
  logic [1:0]       stored_offset = 2'd1;
  logic             arithmetic_done;
  logic             arithmetic_failed;

  // The frame lane's last 16 bits, oldest first; a scan of 32 words checks
  // eight aligned blocks against the rotation of the first. The rotation is
  // registered, which takes the pattern match off the path from the input
  // registers into the search. SCAN therefore starts its timer one cycle
  // late, so that block_rotation holds the rotation of the block taken
  // timer cycles after the scan began, as it would without the register.
  assign block          = {history[11:0], word[0][0], word[0][1], word[0][2], word[0][3]};
  assign scan_clean     = consistent && block_rotation[4] && block_rotation == first_rotation;

  // A data lane is scanned on the same timer, its blocks registered like the
  // frame's rotation. A fixed word's signature is its first block, and every
  // block must equal it. The ramp's signature is the AND of the differences
  // of the first seven blocks, which leaves only the bit of n's least
  // significant place; the eighth block is left out so that the flags are
  // registered before the decision at the end of the scan. Noise near a
  // transition can leave a single bit in that AND, so the two bits sent
  // after the least significant one (bits 15 and 14 of the next sample,
  // which hold still) must not have changed either.
  assign lane_bits  = (scan_lane == 2'd2) ? word[2] : word[1];
  assign lane_block = {lane_history, lane_bits[0], lane_bits[1], lane_bits[2], lane_bits[3]};

  // The lane's verdict is registered from lane_block, a cycle ahead of the
  // lane_block_q that it stands for, to keep the pattern setting and the
  // block comparison off the path into the training state. It is read only
  // at the end of the scan, and the pattern, the signature and the flags
  // hold still from the last check before it.
  always_ff @(posedge clk) begin
    lane_history <= lane_block[11:0];
    lane_block_q <= lane_block;
    lane_clean   <= (pattern == 2'd1) ? lane_consistent && lane_block == lane_signature : lane_single;
    lane_single  <= single_bit(lane_signature) &&
                    (({lane_signature[0], lane_signature[15:1]} | {lane_signature[1:0], lane_signature[15:2]}) &
                     lane_changed) == '0;
    lane_next    <= lane_signature == {lane_reference[0], lane_reference[15:1]};
  end

  assign found_clean = (scan_lane == 2'd0) ? scan_clean : lane_clean;
  assign found_next  = (scan_lane == 2'd0) ? next_bit   : lane_next;

  always_ff @(posedge clk) block_rotation <= rotation_of(block);

  // One more step of delay moves the capture by one bit at most, so any other
  // change of rotation means that the frame itself has moved
  assign next_bit = first_rotation[3:0] == reference + 4'd1;

  // The edge is held in half steps, so the middle of an even region is kept.
  // The point stays at DATA_LEAD or above, so that the data lanes, which are
  // set DATA_LEAD steps below it to centre the skew range of -100 to +800 ps,
  // never clamp at step 0. The point is registered, because edge_sum holds
  // still from the end of SCAN, and LOAD waits one cycle for it
  // (centre_ready). The trimmed settings are registered from it, and LOAD
  // waits one cycle more for them (point_ready).
  logic [6:0]      lead_point;
  logic [6:0]      frame_point;
  logic [2:1][6:0] lane_point;
  logic            point_ready;

  always_ff @(posedge clk) begin
    centre_half <= (edge_sum >= 8'(2 * (HALF_BIT + DATA_LEAD))) ? edge_sum - 8'(2 * HALF_BIT)
                                                                : edge_sum + 8'(2 * HALF_BIT);
    lead_point  <= 7'(((edge_sum >= 8'(2 * (HALF_BIT + DATA_LEAD))) ? edge_sum - 8'(2 * (HALF_BIT + DATA_LEAD))
                                                                    : edge_sum + 8'(2 * (HALF_BIT - DATA_LEAD))) >> 1);
    frame_point <= trimmed(centre, trim_sync[6:0]);
    for (int lane = 1; lane < LANES; lane++)
      lane_point[lane] <= trimmed(lead_point, trim_sync[7*lane +: 7]);
  end

  assign centre = centre_half[7:1];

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
      point_ready    <= 1'b0;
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
      scan_lane      <= '0;
      lane_training  <= 1'b0;
      reload         <= 1'b0;
      trained        <= 1'b0;
      place_failed   <= 1'b0;
      placed         <= 1'b0;
      from_skew      <= 1'b0;
      searching      <= 1'b0;
      computing      <= 1'b0;
      offset         <= {LANES{2'd1}};
      candidate_restart <= '0;
    end else begin
      history      <= block[11:0];
      clock_move   <= 1'b0;
      centre_ready <= (state == LOAD || state == LANE_DONE);
      point_ready  <= centre_ready && state == LOAD;
      candidate_restart <= '0;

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
          scan_lane     <= '0;
          lane_training <= 1'b0;
          reload        <= 1'b0;
          trained       <= 1'b0;
          placed        <= 1'b0;
          searching     <= 1'b0;
          computing     <= 1'b0;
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

            // Data lane blocks
            lane_previous <= lane_block_q;
            if (timer == 6'd3) begin
              lane_signature  <= (pattern == 2'd1) ? lane_block_q : '1;
              lane_changed    <= '0;
              lane_consistent <= 1'b1;
            end else if (pattern == 2'd1) begin
              if (lane_block_q != lane_signature) lane_consistent <= 1'b0;
            end else if (timer != 6'(CAPTURE - 1)) begin
              lane_signature <= lane_signature & (lane_block_q ^ lane_previous);
              lane_changed   <= lane_changed | (lane_block_q ^ lane_previous);
            end
          end
          if (timer == 6'(CAPTURE - 1)) begin
            timer <= '0;
            state <= (step == 7'd127) ? CLEAR : STEP;
            // The frame lane, then in a data-lane training each data lane
            case (search)
              FIND_EYE:
                if (found_clean) begin
                  reference      <= first_rotation[3:0];
                  lane_reference <= lane_signature;
                  search         <= FIND_EDGE;
                end
              FIND_EDGE:
                if (!found_clean) begin
                  region_start <= step;
                  search       <= FIND_END;
                  if (step == 7'd127) begin
                    edge_sum <= 8'd254;
                    state    <= (scan_lane == 2'd0) ? LOAD : LANE_DONE;
                  end
                end else if (found_next) begin
                  edge_sum <= {step, 1'b0} - 8'd1;
                  state    <= (scan_lane == 2'd0) ? LOAD : LANE_DONE;
                end else begin
                  reference      <= first_rotation[3:0];
                  lane_reference <= lane_signature;
                end
              default:
                if (found_clean && found_next) begin
                  edge_sum <= 8'(region_start) + 8'(step) - 8'd1;
                  state    <= (scan_lane == 2'd0) ? LOAD : LANE_DONE;
                end else if (found_clean) begin
                  reference      <= first_rotation[3:0];
                  lane_reference <= lane_signature;
                  search         <= FIND_EDGE;
                end else if (step == 7'd127) begin
                  edge_sum <= 8'(region_start) + 8'd127;
                  state    <= (scan_lane == 2'd0) ? LOAD : LANE_DONE;
                end
            endcase
          end
        end

        STEP: begin
          pulse <= pulse + 2'd1;
          delay_move[scan_lane] <= (pulse < 2'd2);
          if (pulse == 2'd3) begin
            step  <= step + 7'd1;
            state <= SETTLE;
            if (scan_lane == 2'd0) delay_setting <= step + 7'd1;
          end
        end

        // Data-lane scan done: keep its centre, then scan data_q or load all
        // lanes
        LANE_DONE: begin
          if (centre_ready) begin
            lane_centre[scan_lane] <= centre_half;
            timer  <= '0;
            step   <= '0;
            search <= FIND_EYE;
            if (scan_lane == 2'd1) begin
              scan_lane <= 2'd2;
              state     <= SETTLE;
            end else begin
              scan_lane <= 2'd0;
              reload    <= 1'b1;
              state     <= LOAD;
            end
          end
        end

        // Step 4: half a bit from the middle of the region, data lanes DATA_LEAD
        // steps lower, plus each lane's trim. With valid skews the data lanes
        // are placed from them instead, and in a data-lane training they stay
        // at step 0 for their scans and are loaded again after them.
        LOAD: begin
          delay_loadn <= {2'b00, reload};
          if (trim_stable && point_ready && arrived[2:0] == '0 && written[2:0] == '0) begin
            pulse  <= '0;
            state  <= SET;
            offset <= {LANES{2'd1}};
            if (reload) begin
              remaining[0] <= '0;
              for (int lane = 1; lane < LANES; lane++) remaining[lane] <= lane_centre[lane][7:1];
            end else begin
              frame_centre  <= centre_half;
              remaining[0] <= frame_point;
              delay_setting <= '0;
              placed        <= 1'b1;
              from_skew     <= skew_valid;
              if (skew_valid) begin
                for (int lane = 1; lane < LANES; lane++) remaining[lane] <= '0;
                state <= PLACE;
              end else begin
                place_failed <= 1'b0;
                if (train_request) begin
                  lane_training <= 1'b1;
                  for (int lane = 1; lane < LANES; lane++) remaining[lane] <= '0;
                end else begin
                  for (int lane = 1; lane < LANES; lane++)
                    remaining[lane] <= lane_point[lane];
                end
              end
            end
          end
        end

        // Data lanes from the stored skews, data_i then data_q
        PLACE: begin
          if (arithmetic_done) begin
            place_failed <= 1'b0;
            pulse        <= '0;
            state        <= SET;
          end
          if (arithmetic_failed) begin
            place_failed <= 1'b1;
            timer        <= '0;
            state        <= CLEAR;
          end
          if (arithmetic_store) begin
            remaining[stored_lane] <= stored_value[7:1];
            offset[stored_lane]    <= stored_offset;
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
              if (lane_training && !reload) begin
                scan_lane <= 2'd1;
                step      <= '0;
                search    <= FIND_EYE;
                state     <= SETTLE;
              end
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
          if (locked && from_skew && !lane_training) trained <= 1'b1;

          // Step D5: bit offsets -1 to +2, sixteen samples each
          if (lane_training && locked && !searching && !computing) begin
            searching         <= 1'b1;
            candidate         <= '0;
            candidate_samples <= '0;
            found             <= '0;
            offset[2:1]       <= '0;
            candidate_restart <= '1;
          end
          if (searching) begin
            found <= found | lane_pass;
            if (sample_done) candidate_samples <= candidate_samples + 4'd1;
            if (sample_done && candidate_samples == 4'd15) begin
              if ((found | lane_pass) == '1) begin
                searching <= 1'b0;
                computing <= 1'b1;
              end else if (candidate == 2'd3) begin
                timer <= '0;
                state <= CLEAR;
              end else begin
                candidate <= candidate + 2'd1;
                for (int lane = 1; lane < LANES; lane++)
                  if (!found[lane] && !lane_pass[lane]) begin
                    offset[lane]            <= candidate + 2'd1;
                    candidate_restart[lane] <= 1'b1;
                  end
              end
            end
          end

          // Step D6: skews against the frame's transition
          if (arithmetic_store) result_i <= stored_value;
          if (arithmetic_done && computing) begin
            computing     <= 1'b0;
            lane_training <= 1'b0;
            trained       <= 1'b1;
            from_skew     <= 1'b1;
            result        <= {stored_value, result_i};
          end

          if (restart || setting_restart) begin
            timer <= '0;
            state <= CLEAR;
          end
        end

        default: state <= CLEAR;

      endcase

      // A new skew restarts a placed training, and a new pattern a data-lane
      // training
      if (((skew_written || (result_taken && !awaiting)) && placed) || (pattern_written && lane_training)) begin
        timer <= '0;
        state <= CLEAR;
      end
    end
  end

  // ==========================================================================
  // Skew arithmetic
  // ==========================================================================

  // The sums are formed one bit a cycle, least significant first, because
  // they are needed only once per training. A placement forms v = S + c_f
  // and, while v lies outside 28..227 half steps, steps it by a bit (200 half
  // steps), which gives the bit offset; a result forms c_d - c_f and steps it
  // back by the lane's offset, which gives S.
  localparam logic [14:0] BIT_UP   = 15'(BIT_HALVES);
  localparam logic [14:0] BIT_DOWN = 15'(-BIT_HALVES);

  function automatic logic bit_of(input logic [13:0] value, input logic [3:0] index);
    return value[(index > 4'd13) ? 4'd13 : index];
  endfunction

  function automatic logic byte_bit(input logic [7:0] value, input logic [3:0] index);
    return !index[3] && value[index[2:0]];
  endfunction

  logic step_up;

  assign placing = (state == PLACE);
  assign step_up = placing ? below : (arithmetic_offset == 2'd0);
  assign below   = arithmetic_value[14] ||
                   (arithmetic_value[13:5] == '0 && !(&arithmetic_value[4:2]));
  assign above   = !arithmetic_value[14] &&
                   (arithmetic_value[13:8] != '0 || (&arithmetic_value[7:5] && |arithmetic_value[4:2]));

  always_comb begin
    if (arithmetic_phase == 2'd0) begin
      if (placing) addend_a = (arithmetic_lane == 2'd2) ? bit_of(skew_q, bit_index) : bit_of(skew_i, bit_index);
      else         addend_a = (arithmetic_lane == 2'd2) ? byte_bit(lane_centre[2], bit_index)
                                                        : byte_bit(lane_centre[1], bit_index);
      addend_b = byte_bit(frame_centre, bit_index) ^ !placing;
      carry_in = !placing;
    end else begin
      addend_a = arithmetic_value[0];
      addend_b = upward ? BIT_UP[bit_index] : BIT_DOWN[bit_index];
      carry_in = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    logic c;
    arithmetic_store  <= 1'b0;
    arithmetic_done   <= 1'b0;
    arithmetic_failed <= 1'b0;
    if (rst || !(placing || computing)) begin
      arithmetic_phase  <= '0;
      arithmetic_lane   <= 2'd1;
      arithmetic_offset <= 2'd1;
      bit_index         <= '0;
    end else begin
      c = (bit_index == '0) ? carry_in : carry;
      case (arithmetic_phase)

        // Sum passes, fifteen bits
        2'd0, 2'd2: begin
          arithmetic_value <= {addend_a ^ addend_b ^ c, arithmetic_value[14:1]};
          carry            <= (addend_a && addend_b) || (c && (addend_a || addend_b));
          bit_index        <= bit_index + 4'd1;
          if (bit_index == 4'd14) begin
            bit_index        <= '0;
            arithmetic_phase <= 2'd1;
            if (arithmetic_phase == 2'd0 && !placing) arithmetic_offset <= offset[arithmetic_lane];
          end
        end

        // Bounds, a step by a bit, or the lane's result. A step up raises the
        // offset by one and a step down lowers it, within -1 to +2.
        2'd1: begin
          if (placing && ((below && arithmetic_offset == 2'd3) || (above && arithmetic_offset == 2'd0))) begin
            arithmetic_failed <= 1'b1;
            arithmetic_phase  <= 2'd3;
          end else if (placing ? (below || above) : arithmetic_offset != 2'd1) begin
            upward            <= step_up;
            arithmetic_offset <= step_up ? arithmetic_offset + 2'd1 : arithmetic_offset - 2'd1;
            arithmetic_phase  <= 2'd2;
          end else begin
            arithmetic_store  <= 1'b1;
            stored_lane       <= arithmetic_lane;
            stored_value      <= arithmetic_value[13:0];
            stored_offset     <= arithmetic_offset;
            arithmetic_offset <= 2'd1;
            if (arithmetic_lane == 2'd1) begin
              arithmetic_lane  <= 2'd2;
              arithmetic_phase <= 2'd0;
            end else begin
              arithmetic_done  <= 1'b1;
              arithmetic_phase <= 2'd3;
            end
          end
        end

        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Restarts for new settings
  // ==========================================================================

  // A locked port trains again when a data-lane training is due, except for
  // AWAIT_CYCLES after its own result while that is on the way to RX_SKEW.
  // The load of the result ends the wait a cycle after result_taken, when
  // train_due has taken the new setting: setting_used changes one cycle after
  // result_taken and train_due one cycle after that, so a wait that ended with
  // result_taken itself let the old train_due through for one cycle.
  logic taken_late;

  always_ff @(posedge clk) taken_late <= result_taken;

  always_ff @(posedge clk) begin
    setting_restart <= !lane_training && !awaiting && train_due;
    if (rst || state == CLEAR) begin
      awaiting    <= 1'b0;
      await_count <= '0;
    end else if (arithmetic_done && computing) begin
      awaiting    <= 1'b1;
      await_count <= '0;
    end else if (awaiting) begin
      await_count <= await_count + 10'd1;
      if (taken_late || skew_written || await_count == 10'(AWAIT_CYCLES - 1)) awaiting <= 1'b0;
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
    result       = '0;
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
        sample       <= {sample_good && pattern == 2'd0, sample_i[15:4], nibble_i, sample_q[15:4], nibble_q};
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

  logic [31:0] place_count  = '0;
  logic        result_flip  = 1'b0;

  always_ff @(posedge clk) begin
    if (arithmetic_failed && state == PLACE) place_count <= place_count + 32'd1;
    if (arithmetic_done && computing && state == FRAMING) result_flip <= !result_flip;
  end

  assign place_failures = place_count;
  assign result_toggle  = result_flip;

  // ==========================================================================
  // Data-lane checkers
  // ==========================================================================

  // A clear comes with the RX_PATTERN write and acts two cycles after the
  // new pattern, so no error of the old pattern is added after it
  for (genvar lane = 1; lane < LANES; lane++) begin : checkers
    rx_checker lane_checker (
      .clk(clk), .pattern(pattern), .fixed_word((lane == 1) ? word_i : word_q),
      .complement(lane == 2), .active(aligned), .position(word_index),
      .nibble((lane == 1) ? nibble_i : nibble_q),
      .restart(!locked || pattern_written || candidate_restart[lane]),
      .count(locked && pattern != 2'd0 && !lane_training && !(train_due && !awaiting)), .clear(clearing[1]),
      .locked(lane_locked[lane]), .pass(lane_pass[lane]), .counted(lane_counted[lane]),
      .errors(lane_errors[lane-1])
    );
  end

  assign pattern_status = {lane_locked, place_failed, trained, lane_training};
  assign pattern_events = {arithmetic_failed && state == PLACE, lane_counted != '0};

endmodule
