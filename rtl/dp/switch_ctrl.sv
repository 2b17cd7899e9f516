// ============================================================================
// switch_ctrl.sv  Profile switch, restart and coefficient request schedule
// ============================================================================

module switch_ctrl
  import fce_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        boundary_early,
  input  logic        prefetch_start,
  input  logic [31:0] update_index,

  input  logic        switch_toggle,
  input  logic [31:0] switch_at,
  input  logic        switch_timed,
  input  logic        switch_keep,
  input  logic        cancel_toggle,
  output logic        ack_toggle,
  output logic        active_bank,

  output logic        req_toggle,
  output logic [31:0] req_index,
  output logic [2:0]  req_cmd,
  output logic        req_bank,
  input  logic        done_toggle,
  input  logic [31:0] done_index,

  output logic        set_ready,
  output logic        prefetch_go,
  output logic        load_start,
  output logic        load_bank,
  output logic        profile_starting_early,
  output logic        noise_reseed,
  output logic        restarting,
  output logic [31:0] profile_start,
  output logic [31:0] overrun_count,
  output logic        switch_cancelled_event,
  output logic        switch_late_event
);

  localparam logic [3:0] LEAD      = 4'(SWITCH_LEAD);
  localparam logic [3:0] LEAD_KEEP = 4'(KEEP_LEAD);
  localparam logic [2:0] ACK_DELAY = 3'd4;

  // Crossings
  logic switch_level;
  logic cancel_event;
  logic done_event;

  /* verilator lint_off PINCONNECTEMPTY */
  toggle_rx switch_rx (
    .clk(clk), .rst(reset), .toggle_in(switch_toggle),
    .event_out(), .level_out(switch_level)
  );

  toggle_rx cancel_rx (
    .clk(clk), .rst(reset), .toggle_in(cancel_toggle),
    .event_out(cancel_event), .level_out()
  );

  toggle_rx done_rx (
    .clk(clk), .rst(reset), .toggle_in(done_toggle),
    .event_out(done_event), .level_out()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Registered outputs, the first group kept only by power-up
  initial begin
    ack_toggle             = 1'b0;
    active_bank            = 1'b0;
    req_toggle             = 1'b0;
    req_index              = '0;
    req_cmd                = CMD_NORMAL;
    req_bank               = 1'b0;
    overrun_count          = '0;
    switch_cancelled_event = 1'b0;
    switch_late_event      = 1'b0;

    set_ready              = 1'b0;
    load_start             = 1'b0;
    load_bank              = 1'b0;
    noise_reseed           = 1'b0;
    restarting             = 1'b1;
    profile_start          = 32'(SWITCH_LEAD);
  end

  // Power-up-only state
  logic       accepted_toggle = 1'b0;
  logic       cancel_pending  = 1'b0;
  logic [2:0] ack_wait        = '0;

  // Schedule state
  logic       pending         = 1'b0;
  logic       apply           = 1'b0;
  logic       started         = 1'b0;
  logic       scheduled       = 1'b1;
  logic       switching       = 1'b0;
  logic [3:0] lead            = LEAD;
  logic       target_bank     = 1'b0;
  logic       engine_bank     = 1'b0;
  logic       done_ok         = 1'b0;
  logic       request_flip    = 1'b0;
  logic       timed_switch    = 1'b0;
  logic       keep_switch     = 1'b0;
  logic       withdraw        = 1'b0;

  // Boundary decision, registered and applied two edges later
  logic waiting, timed, missing, starting, accept, drop, late, withdrawn;
  logic loading, preparing, switch_command;
  logic new_target, command_bank;
  logic [2:0] command;

  logic       decided_missing  = 1'b0;
  logic       decided_starting = 1'b0;
  logic       decided_accept   = 1'b0;
  logic       decided_keep     = 1'b0;
  logic       decided_timed    = 1'b0;
  logic       decided_drop     = 1'b0;
  logic       decided_late     = 1'b0;
  logic       decided_switch   = 1'b0;
  logic       decided_target   = 1'b0;
  logic       decided_level    = 1'b0;
  logic [2:0] decided_command  = CMD_NORMAL;
  logic       decided_bank     = 1'b0;

  // Fields of the request, held by the host from the request toggle to the
  // acknowledge. They are taken with the toggle's second synchronizer stage,
  // so each must arrive within a cycle of the toggle.
  logic [31:0] request_at    = '0;
  logic        request_timed = 1'b0;
  logic        request_keep  = 1'b0;

  always_ff @(posedge clk) begin
    request_at    <= switch_at;
    request_timed <= switch_timed;
    request_keep  <= switch_keep;
  end

  // Timed boundary k = SWITCH_AT - P against the update index, in two
  // registered steps. A timed request is judged only once its level has
  // passed as many stages, so its offset is never stale at a decision.
  logic [31:0] timed_boundary  = '0;
  logic [31:0] boundary_offset = '0;
  logic [1:0]  level_delayed   = '0;

  always_ff @(posedge clk) begin
    timed_boundary  <= request_at - (request_keep ? 32'(KEEP_LEAD) : 32'(SWITCH_LEAD));
    boundary_offset <= timed_boundary - update_index;
    level_delayed   <= {level_delayed[0], switch_level};
  end

  // Waiting and missing are registered a cycle ahead of the decision, which
  // takes seven LUT levels otherwise. Their inputs hold for more than a
  // hundred cycles before every boundary (set_ready from the prefetch sample,
  // the rest from the last apply), so the decision is unchanged, except that
  // a switch request reaching the synchronizer in the cycle before a
  // boundary is seen at the next one. The testbench checks missing and the
  // timed boundary flags.
  logic waiting_ahead = 1'b0;
  logic timed_ahead   = 1'b0;
  logic missing_ahead = 1'b0;
  logic at_boundary   = 1'b0;
  logic past_boundary = 1'b0;

  always_ff @(posedge clk) begin
    waiting_ahead <= !reset && !request_timed && (switch_level != ack_toggle) && !switching && (ack_wait == '0);
    timed_ahead   <= !reset && request_timed && (level_delayed[1] != ack_toggle) && !switching && (ack_wait == '0);
    missing_ahead <= !reset && started && !set_ready;
    at_boundary   <= (boundary_offset == '0);
    past_boundary <= boundary_offset[31];
  end

  // A plain request waits for the first free boundary and a timed one only
  // for its own. A timed request is dropped at a decision that finds a
  // cancel at or before k, at k if it cannot be accepted there, and after k.
  // An overrun drops an accepted timed switch.
  assign missing   = missing_ahead;
  assign timed     = timed_ahead;
  assign withdrawn = timed && withdraw && !past_boundary;
  assign waiting   = waiting_ahead || (timed && !withdrawn && at_boundary);
  assign starting  = scheduled && (lead == '0) && !missing;
  assign accept    = !missing && waiting && (!scheduled || starting);
  assign late      = (timed && !withdrawn && (past_boundary || (at_boundary && !accept))) ||
                     (missing && switching && timed_switch);
  assign drop      = withdrawn || late;

  assign loading        = missing || accept || (scheduled && lead == LEAD);
  assign preparing      = missing || (accept && !request_keep) || (scheduled && lead == LEAD);
  assign switch_command = scheduled && !missing && (lead == 4'd2);
  assign new_target     = missing ? active_bank : !active_bank;

  always_comb begin
    if (preparing) begin
      command      = CMD_PREPARE;
      command_bank = (missing || accept) ? new_target : target_bank;
    end else if (accept) begin
      command      = CMD_LOAD;
      command_bank = new_target;
    end else if (switch_command) begin
      command      = (switching && keep_switch) ? CMD_KEEP : CMD_SWITCH;
      command_bank = target_bank;
    end else begin
      command      = CMD_NORMAL;
      command_bank = engine_bank;
    end
  end

  assign prefetch_go            = prefetch_start && done_ok;
  assign profile_starting_early = pending && decided_starting;

  always_ff @(posedge clk) begin
    if (boundary_early) begin
      decided_missing  <= missing;
      decided_starting <= starting;
      decided_accept   <= accept;
      decided_keep     <= accept && request_keep;
      decided_timed    <= accept && timed;
      decided_drop     <= drop;
      decided_late     <= late;
      decided_switch   <= switch_command;
      decided_target   <= new_target;
      decided_level    <= switch_level;
      decided_command  <= command;
      decided_bank     <= command_bank;
    end
  end

  // A cancel counts only while a timed request waits, and is forgotten at
  // its acknowledge, so one that crosses an acknowledge never reaches a
  // later request.
  always_ff @(posedge clk) begin
    if (reset || switch_level == ack_toggle || (apply && (decided_accept || decided_drop)))
      withdraw <= 1'b0;
    else if (cancel_event && request_timed && !switching && ack_wait == '0)
      withdraw <= 1'b1;
  end

  // Schedule
  always_ff @(posedge clk) begin
    if (reset) begin
      pending          <= 1'b0;
      apply            <= 1'b0;
      load_start       <= 1'b0;
      started          <= 1'b0;
      scheduled        <= 1'b1;
      switching        <= 1'b0;
      lead             <= LEAD;
      target_bank      <= active_bank;
      engine_bank      <= active_bank;
      restarting       <= 1'b1;
      profile_start    <= 32'(SWITCH_LEAD);
      done_ok          <= 1'b0;
      set_ready        <= 1'b0;
      request_flip     <= 1'b0;
      noise_reseed     <= 1'b0;
      timed_switch     <= 1'b0;
      keep_switch      <= 1'b0;
    end else begin
      pending          <= boundary_early;
      apply            <= pending;
      load_start       <= boundary_early && loading;
      load_bank        <= command_bank;
      request_flip     <= 1'b0;
      noise_reseed     <= 1'b0;

      if (done_event && done_index == req_index) done_ok <= 1'b1;

      // The set for the next boundary counts only if it is complete before
      // the prefetch of its entries begins.
      if (prefetch_start) set_ready <= done_ok;

      if (apply) begin
        started      <= 1'b1;
        done_ok      <= 1'b0;
        set_ready    <= 1'b0;
        request_flip <= 1'b1;

        if (scheduled) lead <= lead - 4'd1;

        // The noise generators run on through a continuing switch
        if (decided_starting) begin
          scheduled    <= 1'b0;
          switching    <= 1'b0;
          restarting   <= 1'b0;
          noise_reseed <= !(switching && keep_switch);
        end

        if (decided_switch) engine_bank <= target_bank;

        if (decided_missing || decided_accept) begin
          scheduled     <= 1'b1;
          switching     <= decided_accept;
          restarting    <= decided_missing;
          lead          <= LEAD - 4'd1;
          target_bank   <= decided_target;
          profile_start <= update_index + 32'(SWITCH_LEAD);
          timed_switch  <= decided_timed;
          keep_switch   <= decided_keep;
          if (decided_keep) begin
            lead          <= LEAD_KEEP - 4'd1;
            profile_start <= update_index + 32'(KEEP_LEAD);
          end
        end
      end
    end
  end

  // Bank, acknowledge and request toggles
  always_ff @(posedge clk) begin
    switch_cancelled_event <= 1'b0;
    switch_late_event      <= 1'b0;

    if (reset) begin
      // A switch already applied is acknowledged, any other request is dropped
      if (ack_wait != '0) begin
        ack_toggle <= accepted_toggle;
      end else begin
        if (switch_level != ack_toggle) cancel_pending <= 1'b1;
        ack_toggle <= switch_level;
      end
      ack_wait <= '0;
    end else begin
      if (cancel_pending) begin
        switch_cancelled_event <= 1'b1;
        cancel_pending         <= 1'b0;
      end

      if (ack_wait == 3'd1) ack_toggle <= accepted_toggle;
      if (ack_wait != '0)   ack_wait   <= ack_wait - 3'd1;

      if (apply) begin
        req_index <= update_index;
        req_cmd   <= decided_command;
        req_bank  <= decided_bank;

        if (decided_accept)  accepted_toggle <= decided_level;
        if (decided_missing) overrun_count   <= overrun_count + 32'd1;

        // A dropped request is acknowledged at once, with the bank unchanged
        if (decided_drop) begin
          ack_toggle             <= decided_level;
          switch_late_event      <= decided_late;
          switch_cancelled_event <= !decided_late;
        end

        if (decided_starting && switching) begin
          active_bank <= target_bank;
          ack_wait    <= ACK_DELAY;
        end
      end

      if (request_flip) req_toggle <= !req_toggle;
    end
  end

endmodule
