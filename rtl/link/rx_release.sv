// ============================================================================
// rx_release.sv  Receive ring release, link monitor and mute
// ============================================================================

module rx_release
  import link_pkg::*;
  import fce_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  phase,
  input  logic        tick,
  input  logic [2:0]  release_cycle,     // quasi-static
  input  logic        release_age,       // quasi-static
  input  logic [4:0]  wr_ptr_gray,       // async
  output logic [3:0]  rd_addr,
  input  logic [32:0] rd_data,
  input  logic        locked,            // async
  input  logic        clock_toggle,      // async
  output logic        clock_lost,
  output logic [31:0] sample,
  output logic [11:0] count,
  output logic        enabled,
  output logic [2:0]  arrival,
  output logic        arrival_valid,
  output logic        margin_fault,
  output logic        mute_event
);

  localparam int STALL_LIMIT   = 32;
  localparam int CHECK_CYCLES  = 4;
  localparam int GOOD_CHECKS   = 256;
  localparam int ENABLE_RUN    = 16;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic [4:0] pointer_gray;
  logic       locked_sync;
  logic       toggle_sync;
  logic [3:0] release_sync;
  logic [3:0] release_last = '0;
  logic [2:0] release_used = '0;
  logic       age_used     = 1'b0;

  cdc_sync #(.WIDTH(5), .STAGES(2)) sync_pointer (.clk(clk), .d(wr_ptr_gray), .q(pointer_gray));
  cdc_sync #(.WIDTH(1), .STAGES(2)) sync_locked  (.clk(clk), .d(locked),      .q(locked_sync));
  cdc_sync #(.WIDTH(1), .STAGES(2)) sync_toggle  (.clk(clk), .d(clock_toggle), .q(toggle_sync));
  cdc_sync #(.WIDTH(4), .STAGES(2)) sync_release (.clk(clk), .d({release_age, release_cycle}),
                                                    .q(release_sync));

  // The release cycle and age cross raw from the host, so a new pair is
  // taken only once two synchronized samples agree. It is taken in cycle 2
  // alone, because the check is decoded two cycles ahead: every sample from
  // cycle 0 to the tick in cycle 4 then holds exactly one check, of one R.
  always_ff @(posedge clk) begin
    release_last <= release_sync;
    if (release_sync == release_last && phase == 3'd2) {age_used, release_used} <= release_sync;
  end

  // ==========================================================================
  // Arrival
  // ==========================================================================

  // The read address always trails the registered pointer by one entry, and
  // the entry read is registered together with that pointer, so the entry
  // and the count used in the release cycle agree
  logic [4:0]  pointer;
  logic [4:0]  pointer_used;
  logic [4:0]  pointer_last;
  logic [31:0] entry;
  logic [4:0] checked;
  logic       release_valid;
  logic [2:0] distance;

  always_ff @(posedge clk) begin
    pointer      <= from_gray(pointer_gray);
    rd_addr      <= 4'(from_gray(pointer_gray) - 5'd1);
    pointer_used <= pointer;
    entry        <= rd_data[31:0];
    pointer_last <= pointer_used;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival       <= '0;
      arrival_valid <= 1'b0;
    end else if (pointer_used != pointer_last) begin
      arrival       <= phase;
      arrival_valid <= 1'b1;
    end
  end

  // Margin rule: the release is two or three cycles after the arrival
  assign release_valid = (release_used < 3'(DP_CYCLES));
  assign distance      = (release_used >= arrival) ? release_used - arrival
                                                   : release_used + 3'(DP_CYCLES) - arrival;
  assign margin_fault  = arrival_valid && (!release_valid || (distance != 3'd2 && distance != 3'd3));

  // ==========================================================================
  // Clock monitor
  // ==========================================================================

  logic       toggle_last;
  logic [5:0] stall;
  logic [1:0] check_cycle;
  logic       check_changed;
  logic [8:0] good_checks;
  logic       changed;

  // Configuration value, because the receive ports take this flop as a reset
  // input and run before the datapath clock starts
  initial clock_lost = 1'b0;

  assign changed = (toggle_sync != toggle_last);

  always_ff @(posedge clk) begin
    toggle_last <= toggle_sync;
    if (rst) begin
      stall         <= '0;
      check_cycle   <= '0;
      check_changed <= 1'b0;
      good_checks   <= '0;
      clock_lost    <= 1'b0;
    end else begin
      if (changed)                      stall <= '0;
      else if (stall != 6'(STALL_LIMIT)) stall <= stall + 6'd1;
      if (stall == 6'(STALL_LIMIT - 1) && !changed) clock_lost <= 1'b1;

      check_cycle   <= check_cycle + 2'd1;
      check_changed <= check_changed || changed;
      if (check_cycle == 2'(CHECK_CYCLES - 1)) begin
        check_changed <= 1'b0;
        if (!(check_changed || changed)) good_checks <= '0;
        else if (good_checks != 9'(GOOD_CHECKS)) good_checks <= good_checks + 9'd1;
      end
      if (clock_lost && good_checks == 9'(GOOD_CHECKS)) begin
        clock_lost  <= 1'b0;
        good_checks <= '0;
      end
    end
  end

  // ==========================================================================
  // Release, good-sample check, mute and enable
  // ==========================================================================

  logic        check;
  logic        check_next;
  logic        run_full;
  logic        count_full;
  logic        good;
  logic [4:0]  good_run;
  logic [4:0]  run_next;
  logic        enabled_next;
  logic [11:0] count_next;
  logic [31:0] sample_next;
  logic        held_enabled;
  logic [11:0] held_count;
  logic [31:0] held_sample;
  logic        taken_enabled;
  logic [11:0] taken_count;
  logic [31:0] taken_sample;
  logic        kept_enabled;
  logic [11:0] kept_count;
  logic [31:0] kept_sample;

  // The release cycle is decoded two cycles ahead and registered twice, as
  // phase steps by one every cycle. The second flop can then sit beside the
  // registers it enables, away from the phase counter. The comparisons
  // against the last check are registered a cycle ahead.
  logic check_early;

  assign check_next = release_valid &&
                      release_used == ((phase >= 3'(DP_CYCLES - 2)) ? phase - 3'(DP_CYCLES - 2) : phase + 3'd2);
  // The entry's own checks are taken from the values that pointer_used and
  // entry load on the same edge, so they equal the checks of those registers.
  logic good_entry;

  // The clock-lost flag is taken through a flop of its own, because the
  // flag itself is placed beside the receive port whose reset it drives. A
  // stopped clock also stops the ring pointer, which fails a check some 25
  // cycles before the flag rises, and the port stays unlocked for its whole
  // training after the flag falls, so the extra cycle moves no mute or
  // enable.
  logic lost_seen = 1'b0;

  always_ff @(posedge clk) lost_seen <= clock_lost;

  // Pair of each sample, from cycle 0 to the tick. A new R or d gives a new
  // stream, so the first check after a change fails and the input passes
  // through its enable run again.
  logic [2:0] release_sample = '0;
  logic       age_sample     = 1'b0;
  logic       valid_sample;
  logic       changed_sample = 1'b0;

  always_ff @(posedge clk) begin
    if (phase == 3'(DP_CYCLES - 1)) begin
      changed_sample <= {age_used, release_used} != {age_sample, release_sample};
      release_sample <= release_used;
      age_sample     <= age_used;
    end
  end

  assign valid_sample = (release_sample < 3'(DP_CYCLES));

  assign good = good_entry && locked_sync && !lost_seen && !changed_sample;

  always_ff @(posedge clk) begin
    check_early <= check_next;
    check      <= check_early;
    run_full   <= good_run >= 5'(ENABLE_RUN - 1);
    count_full <= held_count == 12'(COUNT_MAX);
    good_entry <= pointer == checked + 5'd1 && rd_data[32];
  end

  always_comb begin
    run_next     = !good ? '0 : run_full ? 5'(ENABLE_RUN) : good_run + 5'd1;
    enabled_next = good && run_full;
    count_next   = !enabled_next ? '0 : count_full ? held_count : held_count + 12'd1;
    sample_next  = enabled_next ? entry[31:0] : '0;
  end

  // Sample age. With age 1 the entry taken is the one that was newest at the
  // previous check, and it is released with the enable and count that it had
  // there. An entry from before a relock therefore never passes, because its
  // own enable run did not complete. A failed check still mutes at once.
  always_comb begin
    taken_enabled = age_sample ? good && held_enabled : enabled_next;
    taken_count   = !taken_enabled ? '0 : age_sample ? held_count  : count_next;
    taken_sample  = !taken_enabled ? '0 : age_sample ? held_sample : sample_next;
  end

  always_ff @(posedge clk) begin
    mute_event <= 1'b0;
    if (rst) begin
      checked      <= pointer_used;
      good_run     <= '0;
      held_enabled <= 1'b0;
      held_count   <= '0;
      held_sample  <= '0;
      kept_enabled <= 1'b0;
      kept_count   <= '0;
      kept_sample  <= '0;
    end else if (check) begin
      checked      <= pointer_used;
      good_run     <= run_next;
      held_enabled <= enabled_next;
      held_count   <= count_next;
      held_sample  <= sample_next;
      kept_enabled <= taken_enabled;
      kept_count   <= taken_count;
      kept_sample  <= taken_sample;
      if (kept_enabled && !taken_enabled) mute_event <= 1'b1;
    end else if (!valid_sample && phase == 3'(DP_CYCLES - 1)) begin
      good_run     <= '0;
      held_enabled <= 1'b0;
      held_count   <= '0;
      held_sample  <= '0;
      kept_enabled <= 1'b0;
      kept_count   <= '0;
      kept_sample  <= '0;
      if (kept_enabled) mute_event <= 1'b1;
    end
  end

  // Present at the tick
  always_ff @(posedge clk) begin
    if (rst) begin
      enabled <= 1'b0;
      count   <= '0;
      sample  <= '0;
    end else if (phase == 3'(DP_CYCLES - 1)) begin
      enabled <= check ? taken_enabled : (valid_sample && kept_enabled);
      count   <= check ? taken_count   : (valid_sample ? kept_count  : '0);
      sample  <= check ? taken_sample  : (valid_sample ? kept_sample : '0);
    end
  end

  logic unused;
  assign unused = tick;

endmodule
