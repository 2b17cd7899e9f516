// ============================================================================
// tb_switch_timed.sv  Timed, continuing and cancelled switch smoke test
// ============================================================================

module tb_switch_timed;

  import fce_pkg::*;

  // ==========================================================================
  // Clocks, anchor and reset
  // ==========================================================================

  logic clk     = 1'b0;
  logic cm_clk  = 1'b0;
  logic anchor  = 1'b0;
  logic dp_arst = 1'b1;
  logic rst;

  always #4     clk    = ~clk;
  always #6.667 cm_clk = ~cm_clk;

  initial begin
    #8;
    forever begin
      anchor = 1'b1;
      #19 anchor = 1'b0;
      #21;
    end
  end

  reset_sync dp_reset_sync (.clk(clk), .arst(dp_arst), .rst(rst));

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic              switch_toggle = 1'b0;
  logic [31:0]       switch_at     = '0;
  logic              switch_timed  = 1'b0;
  logic              switch_keep   = 1'b0;
  logic              cancel_toggle = 1'b0;
  logic              done_toggle   = 1'b0;
  logic [31:0]       done_index    = '0;

  logic [2:0]        phase;
  logic              tick;
  logic              ack_toggle, active_bank;
  logic              req_toggle;
  logic [31:0]       req_index;
  logic [2:0]        req_cmd;
  logic              req_bank;
  logic [8:0]        pm_rd_addr;
  logic [95:0][11:0] delay;
  logic [19:0][33:0] coef_stream;
  logic [3:0][17:0]  gain, noise_level;
  logic              noise_reseed, output_zero;
  logic [63:0]       seed;
  logic [31:0]       update_count, overrun_count, profile_start;
  logic              restarting, anchor_fault, switch_cancelled_event, switch_late_event;

  dp_control dut (
    .clk(clk), .rst(rst), .anchor(anchor), .phase(phase), .tick(tick),
    .switch_toggle(switch_toggle), .switch_at(switch_at), .switch_timed(switch_timed),
    .switch_keep(switch_keep), .cancel_toggle(cancel_toggle),
    .ack_toggle(ack_toggle), .active_bank(active_bank),
    .req_toggle(req_toggle), .req_index(req_index), .req_cmd(req_cmd), .req_bank(req_bank),
    .done_toggle(done_toggle), .done_index(done_index),
    .cm_wr_clk(cm_clk), .cm_wr_en(1'b0), .cm_wr_addr(8'd0), .cm_wr_data(76'd0),
    .pm_rd_addr(pm_rd_addr), .pm_rd_data(32'd0),
    .delay(delay), .coef_stream(coef_stream), .gain(gain), .noise_level(noise_level),
    .noise_reseed(noise_reseed), .seed(seed), .output_zero(output_zero),
    .update_count(update_count), .overrun_count(overrun_count), .profile_start(profile_start),
    .restarting(restarting), .anchor_fault(anchor_fault),
    .switch_cancelled_event(switch_cancelled_event), .switch_late_event(switch_late_event)
  );

  // ==========================================================================
  // Coefficient domain stand-in
  // ==========================================================================

  // Every request completes 300 cycles after it is seen, unless withheld
  logic [2:0] command_of [int];
  logic       bank_of    [int];
  logic [1:0] req_sync = '0;
  logic       req_seen = 1'b0;
  int         withhold = -1;

  always @(posedge cm_clk) req_sync <= {req_sync[0], req_toggle};

  initial begin : coefficient_model
    int k;
    forever begin
      @(posedge cm_clk);
      if (req_sync[1] != req_seen) begin
        req_seen      = req_sync[1];
        k             = int'(req_index);
        command_of[k] = req_cmd;
        bank_of[k]    = req_bank;
        repeat (300) @(posedge cm_clk);
        if (k != withhold) begin
          @(negedge cm_clk);
          done_index  = 32'(k);
          @(negedge cm_clk);
          done_toggle = ~done_toggle;
        end
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  int reseed_at [$];
  int late_events      = 0;
  int cancelled_events = 0;

  always @(posedge clk) begin
    if (noise_reseed)           reseed_at.push_back(int'(update_count) - 1);
    if (switch_late_event)      late_events++;
    if (switch_cancelled_event) cancelled_events++;
  end

  // Edges at which the first synchronizer flop takes the request toggle and
  // at which UPDATE_COUNT takes each value, both seen one edge later
  longint cycle        = 0;
  longint toggle_taken = -1;
  longint cancel_taken = -1;
  longint count_taken [int];
  logic   first_stage  = 1'b0;
  logic   cancel_stage = 1'b0;
  logic [31:0] count_seen = '0;

  always @(posedge clk) begin
    cycle++;
    if (dut.control.switch_rx.sync_toggle.stage[0] != first_stage) toggle_taken = cycle - 1;
    if (dut.control.cancel_rx.sync_toggle.stage[0] != cancel_stage) cancel_taken = cycle - 1;
    if (update_count != count_seen) count_taken[int'(update_count)] = cycle - 1;
    first_stage  = dut.control.switch_rx.sync_toggle.stage[0];
    cancel_stage = dut.control.cancel_rx.sync_toggle.stage[0];
    count_seen   = update_count;
  end

  int errors = 0;

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      errors++;
      $display("%t ERROR: %s", $realtime, text);
    end
  endtask

  // ==========================================================================
  // Host stand-in
  // ==========================================================================

  // Edge at which UPDATE_COUNT takes the value given
  task automatic wait_count(input int count);
    while (int'(update_count) != count) @(posedge clk);
  endtask

  // Request whose toggle the first synchronizer flop takes at the edge
  // "lead" edges before UPDATE_COUNT leaves "boundary"
  task automatic request_before(input int boundary, input int lead, input int at,
                                input bit timed, input bit keep);
    wait_count(boundary);
    repeat (DP_CYCLES * SAMPLES_PER_UPD - lead - 2) @(posedge clk);
    #1;
    switch_at     = 32'(at);
    switch_timed  = timed;
    switch_keep   = keep;
    switch_toggle = ~switch_toggle;
    wait_count(boundary + 1);
    repeat (2) @(posedge clk);
    check(count_taken[boundary + 1] - toggle_taken == longint'(lead),
          $sformatf("request taken %0d edges before the change, placed for %0d",
                    count_taken[boundary + 1] - toggle_taken, lead));
  endtask

  task automatic cancel_before(input int boundary, input int lead);
    wait_count(boundary);
    repeat (DP_CYCLES * SAMPLES_PER_UPD - lead - 2) @(posedge clk);
    #1;
    cancel_toggle = ~cancel_toggle;
    wait_count(boundary + 1);
    repeat (2) @(posedge clk);
    check(count_taken[boundary + 1] - cancel_taken == longint'(lead),
          $sformatf("cancel taken %0d edges before the change, placed for %0d",
                    count_taken[boundary + 1] - cancel_taken, lead));
  endtask

  task automatic request_now(input int at, input bit timed, input bit keep);
    @(posedge clk);
    #1;
    switch_at     = 32'(at);
    switch_timed  = timed;
    switch_keep   = keep;
    switch_toggle = ~switch_toggle;
  endtask

  task automatic wait_ack();
    int waited = 0;
    while (ack_toggle != switch_toggle && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    check(ack_toggle == switch_toggle, "no acknowledge");
    repeat (10) @(posedge clk);
  endtask

  // Landed switch: bank, profile start, commands and reseed
  task automatic expect_landed(input int start, input bit keep, input bit bank, input int late_before,
                               input int cancelled_before);
    int k;
    k = start - (keep ? KEEP_LEAD : SWITCH_LEAD);
    wait_ack();
    check(active_bank == bank, $sformatf("bank %0d after the switch to %0d", active_bank, bank));
    check(int'(profile_start) == start, $sformatf("profile start %0d, expected %0d", profile_start, start));
    check(late_events == late_before && cancelled_events == cancelled_before, "switch dropped");
    if (keep) begin
      check(command_of[k] == CMD_LOAD && bank_of[k] == bank,
            $sformatf("request %0d command %0d bank %0d, expected LOAD", k, command_of[k], bank_of[k]));
      check(command_of[k + 1] == CMD_KEEP, $sformatf("request %0d command %0d, expected KEEP", k + 1,
                                                    command_of[k + 1]));
      check(command_of[k + 2] == CMD_NORMAL, "request S - 1 not normal");
      foreach (reseed_at[r]) check(reseed_at[r] != start, "continuing switch reseeded the noise");
    end else begin
      check(command_of[k] == CMD_PREPARE && bank_of[k] == bank,
            $sformatf("request %0d command %0d, expected PREPARE", k, command_of[k]));
      check(command_of[start - 2] == CMD_SWITCH, "request S - 2 not SWITCH");
      check(reseed_at.size() > 0 && reseed_at[$] == start, "no reseed at S");
    end
    $display("switch landed at %0d (keep %0d), accepted at %0d", start, keep, k);
  endtask

  // A count above zero is the UPDATE_COUNT that the acknowledge must meet
  task automatic expect_dropped(input bit bank, input int late_before, input int cancelled_before,
                                input bit late, input int count = 0);
    wait_ack();
    if (count > 0) check(int'(update_count) == count,
                         $sformatf("dropped with UPDATE_COUNT %0d, expected %0d", update_count, count));
    check(active_bank == bank, "bank changed by a dropped switch");
    if (late) check(late_events == late_before + 1 && cancelled_events == cancelled_before,
                    "no SWITCH_LATE event");
    else      check(cancelled_events == cancelled_before + 1 && late_events == late_before,
                    "no SWITCH_CANCELLED event");
    $display("switch dropped at update %0d (%s)", update_count, late ? "late" : "cancelled");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int now, late_count, cancel_count;
    bit bank;

    #100 dp_arst = 1'b0;
    wait_count(10);
    check(!restarting && int'(profile_start) == SWITCH_LEAD, "restart after reset");
    bank = active_bank;

    // Timed plain switch armed 20 updates ahead
    now = int'(update_count);
    request_now(now + 20, 1'b1, 1'b0);
    bank = !bank;
    expect_landed(now + 20, 1'b0, bank, 0, 0);

    // Timed continuing switch
    now = int'(update_count);
    request_now(now + 12, 1'b1, 1'b1);
    bank = !bank;
    expect_landed(now + 12, 1'b1, bank, 0, 0);

    // Plain continuing switch, accepted at the next decision
    now = int'(update_count);
    request_before(now + 1, 20, 0, 1'b0, 1'b1);
    bank = !bank;
    expect_landed(now + 1 + KEEP_LEAD, 1'b1, bank, 0, 0);

    // Deadline: taken seven edges before the change is in time, six and five
    // are late
    now = int'(update_count) + 2;
    request_before(now, 7, now + SWITCH_LEAD, 1'b1, 1'b0);
    bank = !bank;
    expect_landed(now + SWITCH_LEAD, 1'b0, bank, 0, 0);

    now = int'(update_count) + 2;
    request_before(now, 7, now + KEEP_LEAD, 1'b1, 1'b1);
    bank = !bank;
    expect_landed(now + KEEP_LEAD, 1'b1, bank, 0, 0);

    now = int'(update_count) + 2;
    request_before(now, 6, now + SWITCH_LEAD, 1'b1, 1'b0);
    expect_dropped(bank, 0, 0, 1'b1);

    now = int'(update_count) + 2;
    request_before(now, 5, now + KEEP_LEAD, 1'b1, 1'b1);
    expect_dropped(bank, 1, 0, 1'b1);

    // A boundary already passed, and one half the range away
    now = int'(update_count);
    request_now(now - 5, 1'b1, 1'b0);
    expect_dropped(bank, 2, 0, 1'b1);

    now = int'(update_count);
    request_now(now + SWITCH_LEAD + 32'h8000_0001, 1'b1, 1'b0);
    expect_dropped(bank, 3, 0, 1'b1);

    // Cancel before k, then a cancel with nothing outstanding, which a
    // following timed switch must not see
    now = int'(update_count);
    request_now(now + 30, 1'b1, 1'b0);
    repeat (3000) @(posedge clk);
    cancel_toggle = ~cancel_toggle;
    expect_dropped(bank, 4, 0, 1'b0);

    cancel_toggle = ~cancel_toggle;
    repeat (100) @(posedge clk);
    now = int'(update_count);
    request_now(now + 12, 1'b1, 1'b0);
    bank = !bank;
    expect_landed(now + 12, 1'b0, bank, 4, 1);

    // Cancel deadline: five edges before the change of boundary k cancels,
    // four is after the acceptance
    now = int'(update_count);
    request_now(now + 4 + SWITCH_LEAD, 1'b1, 1'b0);
    cancel_before(now + 4, 5);
    expect_dropped(bank, 4, 1, 1'b0);

    now = int'(update_count);
    request_now(now + 4 + SWITCH_LEAD, 1'b1, 1'b0);
    cancel_before(now + 4, 4);
    bank = !bank;
    expect_landed(now + 4 + SWITCH_LEAD, 1'b0, bank, 4, 2);

    // Cancel after acceptance has no effect
    now = int'(update_count);
    request_now(now + 10, 1'b1, 1'b0);
    wait_count(now + 3);
    cancel_toggle = ~cancel_toggle;
    bank = !bank;
    expect_landed(now + 10, 1'b0, bank, 4, 2);

    // Overrun between acceptance and S drops a timed switch
    late_count   = late_events;
    cancel_count = cancelled_events;
    now = int'(update_count);
    withhold = now + 5;
    request_now(now + 10, 1'b1, 1'b0);
    expect_dropped(bank, late_count, cancel_count, 1'b1, now + 7);
    check(overrun_count == 1, "no overrun");
    wait_count(now + 16);
    check(!restarting && int'(profile_start) == now + 6 + SWITCH_LEAD, "restart after the overrun");

    // k inside a restart
    now = int'(update_count);
    withhold = now + 1;
    request_now(now + 4 + SWITCH_LEAD, 1'b1, 1'b0);
    expect_dropped(bank, late_count + 1, cancel_count, 1'b1);
    wait_count(now + 12);

    if (errors != 0) $fatal(1, "FAIL tb_switch_timed: %0d errors", errors);
    $display("PASS tb_switch_timed");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_switch_timed: time-out");
  end

endmodule
