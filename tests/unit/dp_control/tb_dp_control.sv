// ============================================================================
// tb_dp_control.sv  Unit smoke testbench for the datapath control
// ============================================================================


module tb_dp_control;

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

  // Anchor rises 4 ns after a dp edge. It falls 1 ns early so that no edge
  // of the simulation coincides with a clock edge.
  realtime last_rise    = 0.0;
  bit      anchor_slip  = 1'b0;

  initial begin
    #8;
    forever begin
      anchor    = 1'b1;
      last_rise = $realtime;
      #19 anchor = 1'b0;
      #21;
      if (anchor_slip) begin
        anchor_slip = 1'b0;
        #8;
      end
    end
  end

  reset_sync dp_reset_sync (.clk(clk), .arst(dp_arst), .rst(rst));

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic              switch_toggle = 1'b0;
  logic              done_toggle   = 1'b0;
  logic [31:0]       done_index    = '0;
  logic              cm_wr_en      = 1'b0;
  logic [7:0]        cm_wr_addr    = '0;
  logic [75:0]       cm_wr_data    = '0;
  logic [31:0]       pm_rd_data    = '0;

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
    .switch_toggle(switch_toggle), .switch_at(32'd0), .switch_timed(1'b0), .switch_keep(1'b0),
    .cancel_toggle(1'b0), .ack_toggle(ack_toggle), .active_bank(active_bank),
    .req_toggle(req_toggle), .req_index(req_index), .req_cmd(req_cmd), .req_bank(req_bank),
    .done_toggle(done_toggle), .done_index(done_index),
    .cm_wr_clk(cm_clk), .cm_wr_en(cm_wr_en), .cm_wr_addr(cm_wr_addr), .cm_wr_data(cm_wr_data),
    .pm_rd_addr(pm_rd_addr), .pm_rd_data(pm_rd_data),
    .delay(delay), .coef_stream(coef_stream), .gain(gain), .noise_level(noise_level),
    .noise_reseed(noise_reseed), .seed(seed), .output_zero(output_zero),
    .update_count(update_count), .overrun_count(overrun_count), .profile_start(profile_start),
    .restarting(restarting), .anchor_fault(anchor_fault),
    .switch_cancelled_event(switch_cancelled_event), .switch_late_event(switch_late_event)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int errors = 0;
  int epoch  = 0;     // one per dp reset
  int n      = -1;    // sample of the current epoch, valid at a tick

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) $display("%t ERROR epoch %0d n %0d: %s", $realtime, epoch, n, text);
  endtask

  function automatic logic [63:0] mix(input logic [63:0] a, input logic [63:0] b);
    return xorshift64(xorshift64(seed_or_c0(a * 64'h2545F4914F6CDD1D ^ b)));
  endfunction

  // ==========================================================================
  // Profile memory, dp copy
  // ==========================================================================

  function automatic logic [11:0] delay_of(input int bank, input int e);
    return (bank != 0) ? 12'(2048 - 3 * e) : 12'(17 * e + 1);
  endfunction

  function automatic logic [17:0] gain_of(input int bank, input int j);
    return (bank != 0) ? 18'(-1000 * (j + 1)) : 18'(16384 + 7 * j);
  endfunction

  function automatic logic [17:0] noise_of(input int bank, input int j);
    return (bank != 0) ? 18'(200000 + j) : 18'(3 * j + 5);
  endfunction

  function automatic logic [63:0] seed_of(input int bank);
    return (bank != 0) ? 64'hFEDC_BA98_7654_3210 : 64'h0123_4567_89AB_CDEF;
  endfunction

  logic [31:0] profile [512];

  initial begin
    logic [63:0] seed_words;
    for (int a = 0; a < 512; a++) begin
      logic [63:0] filler;
      filler     = mix(64'(a), 64'd77);
      profile[a] = filler[31:0];
    end
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < COEFS; e++)
        profile[{1'(b), PW_DELAY + 8'(8 * (e / 6) + e % 6)}][11:0] = delay_of(b, e);
      for (int j = 0; j < PORTS; j++) begin
        profile[{1'(b), PW_GAIN + 8'(j)}][17:0]  = gain_of(b, j);
        profile[{1'(b), PW_NOISE + 8'(j)}][17:0] = noise_of(b, j);
      end
      seed_words = seed_of(b);
      profile[{1'(b), PW_SEED}]        = seed_words[31:0];
      profile[{1'(b), PW_SEED + 8'd1}] = seed_words[63:32];
    end
  end

  always @(posedge clk) pm_rd_data <= profile[pm_rd_addr];

  // ==========================================================================
  // Coefficient domain model
  // ==========================================================================

  // Outputs change at the falling edge, away from the memory's write edge.
  // Set k+1 is written for request k. Its contents depend on the bank the
  // engines run and on a per-epoch salt, so a stale set can never pass.
  function automatic logic [75:0] set_entry(input int bank, input int ep, input int set, input int e);
    logic [63:0] r1, r2;
    logic [16:0] h_re, h_im;
    logic [20:0] s_re, s_im;
    r1   = mix(64'(bank * 1000003 + ep * 7919 + set), 64'(e));
    r2   = mix(r1, 64'd5);
    h_re = r1[16:0];
    h_im = r1[40:24];
    s_re = 21'($signed(r2[19:0]));
    s_im = 21'($signed(r2[51:32]));
    if (e % 8 == 3) s_re = 21'($signed(r2[11:0]));
    if (e % 8 == 5) begin
      h_re = 17'h0FF00;
      s_im = -21'sd500000;
    end
    return {h_re, h_im, s_re, s_im};
  endfunction

  logic [75:0] mirror [2][COEFS];
  int          set_tag [int][int];      // [epoch][set] engine bank of the set
  realtime     done_time [int][int];    // [epoch][request]
  int          engine_bank = 0;
  realtime     stale_time  = -1.0;   // completion of a request from before a reset
  logic [1:0]  req_sync    = '0;
  logic        req_seen    = 1'b0;

  function automatic int job_latency(input int ep, input int k);
    if (ep == 3 && k == 3) return 540;
    if (ep == 2 && k == 0) return 520;
    return 150 + (k * 53) % 250;
  endfunction

  function automatic bit withheld(input int ep, input int k);
    return ep == 1 && k == 22;
  endfunction

  // Completions placed on either side of the decision for set k + 1 at
  // sample 229 of update k. The late one follows the tick of that sample.
  // The one in time comes 26 ns after the tick of sample 227, so a decision
  // one sample early cannot have seen it.
  function automatic int placed_after(input int ep, input int k);
    if (ep == 3 && k == 3) return 229;
    if (ep == 4 && k == 3) return 227;
    return -1;
  endfunction

  always @(posedge cm_clk) req_sync <= {req_sync[0], req_toggle};

  initial begin : coefficient_model
    int k, ep, tag;
    logic [2:0] command;
    logic bank;
    forever begin
      @(posedge cm_clk);
      if (req_sync[1] != req_seen) begin
        req_seen = req_sync[1];
        k        = int'(req_index);
        command  = req_cmd;
        bank     = req_bank;
        ep       = epoch;
        repeat (job_latency(ep, k)) @(posedge cm_clk);

        tag = engine_bank;
        if (command == CMD_SWITCH) engine_bank = int'(bank);

        for (int e = 0; e < COEFS; e++) begin
          @(negedge cm_clk);
          cm_wr_en   = 1'b1;
          cm_wr_addr = {1'((k + 1) % 2), 7'(e)};
          cm_wr_data = set_entry(tag, ep, k + 1, e);
          mirror[(k + 1) % 2][e] = set_entry(tag, ep, k + 1, e);
        end
        @(negedge cm_clk);
        cm_wr_en = 1'b0;
        set_tag[ep][k + 1] = tag;

        if (placed_after(ep, k) >= 0) begin
          wait (epoch != ep || n >= SAMPLES_PER_UPD * k + placed_after(ep, k));
          if (placed_after(ep, k) < 229) #26;
        end

        if (!withheld(ep, k)) begin
          done_index = 32'(k);
          @(negedge cm_clk);
          done_toggle = ~done_toggle;
          done_time[ep][k] = $realtime;
          if (ep != epoch && epoch == 2) stale_time = $realtime;
        end
      end
    end
  end

  // ==========================================================================
  // Expected schedule
  // ==========================================================================

  // Epoch 1: restart, switch at 11 to 19, overrun at 23, switch accepted at
  // 34 and cut by a reset. Epoch 2: the completion left over from before the
  // reset arrives first and the real one is late, so update 1 overruns.
  // Epoch 3: a late completion overruns update 4. Epoch 4: a request made
  // during the restart waits for its start at 8 and switches back at 16.
  function automatic bit is_restart_update(input int ep, input int k);
    case (ep)
      1:       return (k < 8) || (k >= 23 && k < 31);
      2:       return k < 9;
      3:       return k < 12;
      default: return k < 8;
    endcase
  endfunction

  function automatic bit is_start(input int ep, input int k);
    case (ep)
      1:       return k == 8 || k == 19 || k == 31;
      2:       return k == 9;
      3:       return k == 12;
      default: return k == 8 || k == 16;
    endcase
  endfunction

  function automatic bit is_overrun(input int ep, input int k);
    return (ep == 1 && k == 23) || (ep == 2 && k == 1) || (ep == 3 && k == 4);
  endfunction

  function automatic int bank_at(input int ep, input int k);
    if (ep == 1) return (k < 19) ? 0 : 1;
    if (ep == 4) return (k < 16) ? 1 : 0;
    return 1;
  endfunction

  // Parameter bank in use, -1 for the power-up zeros
  function automatic int param_bank(input int ep, input int k);
    if (ep == 1 && k < 8) return -1;
    return bank_at(ep, k);
  endfunction

  function automatic int start_of(input int ep, input int k);
    case (ep)
      1: begin
        if (k >= 34) return 42;
        if (k >= 23) return 31;
        if (k >= 11) return 19;
        return 8;
      end
      2:       return (k >= 1) ? 9 : 8;
      3:       return (k >= 4) ? 12 : 8;
      default: return (k >= 8) ? 16 : 8;
    endcase
  endfunction

  function automatic int overruns_at(input int ep, input int k);
    if (ep == 1) return (k >= 23) ? 1 : 0;
    if (ep == 2) return (k >= 1) ? 2 : 1;
    if (ep == 3) return (k >= 4) ? 3 : 2;
    return 3;
  endfunction

  task automatic expected_request(input int ep, input int k, output logic [2:0] command, output int bank);
    command = CMD_NORMAL;
    bank    = 1;
    case (ep)
      1: begin
        bank = (k <= 17) ? 0 : 1;
        if (k == 0)  begin command = CMD_PREPARE; bank = 0; end
        if (k == 6)  begin command = CMD_SWITCH;  bank = 0; end
        if (k == 11) begin command = CMD_PREPARE; bank = 1; end
        if (k == 17) begin command = CMD_SWITCH;  bank = 1; end
        if (k == 23) begin command = CMD_PREPARE; bank = 1; end
        if (k == 29) begin command = CMD_SWITCH;  bank = 1; end
        if (k == 34) begin command = CMD_PREPARE; bank = 0; end
      end
      2: begin
        if (k == 0 || k == 1) command = CMD_PREPARE;
        if (k == 7)           command = CMD_SWITCH;
      end
      3: begin
        if (k == 0 || k == 4) command = CMD_PREPARE;
        if (k == 10)          command = CMD_SWITCH;
      end
      default: begin
        bank = (k <= 14) ? 1 : 0;
        if (k == 0)  begin command = CMD_PREPARE; bank = 1; end
        if (k == 6)  begin command = CMD_SWITCH;  bank = 1; end
        if (k == 8)  begin command = CMD_PREPARE; bank = 0; end
        if (k == 14) begin command = CMD_SWITCH;  bank = 0; end
      end
    endcase
  endtask

  // ==========================================================================
  // Checks at every tick
  // ==========================================================================

  function automatic logic [16:0] interpolate(input logic [16:0] h, input logic [20:0] s, input int t);
    longint whole;
    whole = ((longint'($signed(h)) <<< 10) + 512 + longint'(t) * longint'($signed(s))) >>> 10;
    if (whole > 65535)  return 17'h0FFFF;
    if (whole < -65536) return 17'h10000;
    return whole[16:0];
  endfunction

  localparam int MODE_FREE   = 0;   // first update after a reset, value held
  localparam int MODE_RELOAD = 1;
  localparam int MODE_HOLD   = 2;

  // What the stream must carry for one sample. A captured sample only records
  // the held value, and a held sample must repeat it.
  localparam int WANT_EXACT   = 0;
  localparam int WANT_CAPTURE = 1;
  localparam int WANT_HELD    = 2;

  localparam int STREAM_FIRST = 7;     // cycle of slot 0 after the tick

  typedef struct {
    int                      sample;
    int                      t;
    int                      mode;
    int                      kind;
    longint                  tick_cycle;
    logic [COEFS-1:0][33:0]  want;
  } stream_sample_t;

  // Coefficient in slot c of stream unit 5 j + m, -1 for the idle slot
  function automatic int coef_index(input int unit_index, input int c);
    int j, m;
    j = unit_index / 5;
    m = unit_index % 5;
    if (m < 4) return 24 * j + 6 * m + c;
    if (c < 4) return 24 * j + 6 * c + 5;
    return -1;
  endfunction

  int             mode;
  int             last_mode;
  logic [75:0]    current_set [COEFS];
  logic [75:0]    previous_set [COEFS];
  logic [33:0]    held [COEFS];
  logic [33:0]    hold_end [COEFS];
  stream_sample_t pending [$];
  longint         cycle_count    = 0;
  int             stream_words   = 0;
  int             stream_samples = 0;
  int             ticks_seen     = 0;
  realtime        prefetch_time [int][int];
  realtime        tick_offset    = -1.0;
  bit             offset_checked = 1'b1;
  int             requests       = 0;
  int             reseeds        = 0;
  int             cancels [int];
  int             saturated      = 0;
  int             reloads        = 0;
  int             holds          = 0;
  logic           last_ack       = 1'b0;
  realtime        ack_time [$];
  realtime        bank_time [$];
  logic           last_bank      = 1'b0;
  logic [31:0]    last_index;
  logic [2:0]     last_cmd;
  logic           last_req_bank;
  logic           last_req_toggle = 1'b0;
  logic [2:0]     last_phase;
  bit             anchored_seen  = 1'b0;
  realtime        tick_time      = 0.0;

  task automatic check_tick();
    int k, t, bank;
    stream_sample_t entry;
    k = n / SAMPLES_PER_UPD;
    t = n % SAMPLES_PER_UPD;
    ticks_seen++;

    // Anchor relation
    if (offset_checked) begin
      if (tick_offset < 0.0) tick_offset = $realtime - last_rise;
      else if ($realtime - last_rise != tick_offset)
        fail($sformatf("tick %0.1f ns after the anchor edge, expected %0.1f", $realtime - last_rise, tick_offset));
      if (anchor_fault) fail("anchor fault without a disturbed anchor");
    end

    // Counters and status
    if (update_count != 32'(k + 1)) fail($sformatf("update_count %0d", update_count));
    if (profile_start != 32'(start_of(epoch, k))) fail($sformatf("profile_start %0d", profile_start));
    if (overrun_count != 32'(overruns_at(epoch, k))) fail($sformatf("overrun_count %0d", overrun_count));
    if (output_zero != is_restart_update(epoch, k)) fail($sformatf("output_zero %0b", output_zero));
    if (restarting != output_zero) fail("restarting differs from output_zero");
    if (noise_reseed != (t == 0 && is_start(epoch, k))) fail($sformatf("noise_reseed %0b", noise_reseed));
    if (noise_reseed) begin
      reseeds++;
      if (seed != seed_of(bank_at(epoch, k))) fail("seed with noise_reseed");
    end

    // Bank and parameters
    if (active_bank != 1'(bank_at(epoch, k))) fail($sformatf("active_bank %0b", active_bank));
    bank = param_bank(epoch, k);
    for (int e = 0; e < COEFS; e++)
      if (delay[e] != ((bank < 0) ? 12'd0 : delay_of(bank, e))) begin
        fail($sformatf("delay[%0d] %0d", e, delay[e]));
        break;
      end
    for (int j = 0; j < PORTS; j++) begin
      if (gain[j] != ((bank < 0) ? 18'd0 : gain_of(bank, j))) fail($sformatf("gain[%0d]", j));
      if (noise_level[j] != ((bank < 0) ? 18'd0 : noise_of(bank, j))) fail($sformatf("noise_level[%0d]", j));
    end
    if (seed != ((bank < 0) ? 64'd0 : seed_of(bank))) fail("seed");

    // Coefficient set in use for this update
    if (t == 0) begin
      last_mode = mode;
      for (int e = 0; e < COEFS; e++) previous_set[e] = current_set[e];
      if (k == 0) begin
        mode = MODE_FREE;
      end else if (is_overrun(epoch, k)) begin
        mode = MODE_HOLD;
        if (done_time[epoch].exists(k - 1) && done_time[epoch][k - 1] < prefetch_time[epoch][k - 1])
          fail("testbench: overrun planned but the completion was in time");
      end else begin
        mode = MODE_RELOAD;
        if (!done_time[epoch].exists(k - 1) || done_time[epoch][k - 1] > prefetch_time[epoch][k - 1] - 40.0)
          fail("testbench: completion not clearly in time");
        for (int e = 0; e < COEFS; e++) current_set[e] = mirror[k % 2][e];
      end
      if (mode == MODE_RELOAD) reloads++;
      else holds++;
      for (int e = 0; e < COEFS; e++)
        hold_end[e] = {interpolate(previous_set[e][75:59], previous_set[e][41:21], 250),
                       interpolate(previous_set[e][58:42], previous_set[e][20:0], 250)};
    end

    if (t == 229) prefetch_time[epoch][k] = $realtime;

    // Expected stream of this sample. An overrun after a reloaded update
    // holds the end of the previous set. Otherwise the held value is taken
    // from the stream, and after a reset the first presented value may still
    // carry one old step.
    entry.sample     = n;
    entry.t          = t;
    entry.mode       = mode;
    entry.tick_cycle = cycle_count;
    entry.want       = '0;
    if (mode == MODE_RELOAD) begin
      entry.kind = WANT_EXACT;
      for (int e = 0; e < COEFS; e++) begin
        entry.want[e] = {interpolate(current_set[e][75:59], current_set[e][41:21], t),
                         interpolate(current_set[e][58:42], current_set[e][20:0], t)};
        if (entry.want[e][33:17] == 17'h0FFFF || entry.want[e][33:17] == 17'h10000) saturated++;
      end
    end else if (mode == MODE_HOLD && last_mode == MODE_RELOAD) begin
      entry.kind = WANT_EXACT;
      for (int e = 0; e < COEFS; e++) entry.want[e] = hold_end[e];
    end else if (t == 0 || (t == 1 && mode == MODE_FREE)) begin
      entry.kind = WANT_CAPTURE;
    end else begin
      entry.kind = WANT_HELD;
    end
    pending.push_back(entry);
  endtask

  // Slot c of sample n is on the stream in cycle 7 + c after its tick, and
  // exactly one sample is on it in every cycle.
  task automatic check_stream();
    int c;
    while (pending.size() > 0 && int'(cycle_count - pending[0].tick_cycle) > STREAM_FIRST + 4)
      void'(pending.pop_front());
    if (pending.size() == 0) return;
    c = int'(cycle_count - pending[0].tick_cycle) - STREAM_FIRST;
    if (c < 0) return;

    for (int u = 0; u < 20; u++) begin
      int          e;
      logic [33:0] want;
      e = coef_index(u, c);
      if (e < 0) continue;
      if (pending[0].kind == WANT_CAPTURE) begin
        held[e] = coef_stream[u];
        continue;
      end
      want = (pending[0].kind == WANT_HELD) ? held[e] : pending[0].want[e];
      stream_words++;
      if (coef_stream[u] != want) begin
        if (pending[0].mode == MODE_HOLD && pending[0].kind == WANT_EXACT)
          fail($sformatf("sample %0d coef %0d (unit %0d slot %0d) does not hold the end of the previous set",
                         pending[0].sample, e, u, c));
        else
          fail($sformatf("sample %0d coef %0d (unit %0d slot %0d) %h, expected %h (mode %0d, t %0d)",
                         pending[0].sample, e, u, c, coef_stream[u], want, pending[0].mode, pending[0].t));
        break;
      end
    end
    if (c == 4) stream_samples++;
  endtask

  always @(posedge clk) begin
    // Coefficient stream
    if (!rst) check_stream();

    // Phase sequence and tick
    if (tick && !rst) begin
      anchored_seen = 1'b1;
      tick_time     = $realtime;
      n++;
      check_tick();
    end
    if (anchored_seen && !rst) begin
      if (tick != (phase == 3'd0)) fail("tick differs from phase 0");
      if (n > 0 && phase != ((last_phase == 3'd4) ? 3'd0 : last_phase + 3'd1) && offset_checked)
        fail($sformatf("phase %0d after %0d", phase, last_phase));
      if (noise_reseed && !tick) fail("noise_reseed outside a tick");
    end
    last_phase = phase;

    // Request protocol, fields settle a cycle before the toggle
    if (req_toggle != last_req_toggle && !rst) begin
      logic [2:0] command;
      int bank;
      if (req_index != last_index || req_cmd != last_cmd || req_bank != last_req_bank)
        fail("request fields changed with the toggle");
      if (req_index != 32'(requests)) fail($sformatf("request index %0d, expected %0d", req_index, requests));
      expected_request(epoch, requests, command, bank);
      if (req_cmd != command || req_bank != 1'(bank))
        fail($sformatf("request %0d cmd %0d bank %0b, expected cmd %0d bank %0d",
                       requests, req_cmd, req_bank, command, bank));
      requests++;
    end
    last_req_toggle = req_toggle;
    last_index      = req_index;
    last_cmd        = req_cmd;
    last_req_bank   = req_bank;

    // Acknowledge and bank history
    if (ack_toggle != last_ack) ack_time.push_back($realtime);
    if (active_bank != last_bank) bank_time.push_back($realtime);
    last_ack  = ack_toggle;
    last_bank = active_bank;

    if (switch_cancelled_event) begin
      if (cancels.exists(epoch)) cancels[epoch]++;
      else cancels[epoch] = 1;
    end

    cycle_count++;
  end

  // ==========================================================================
  // Scenario
  // ==========================================================================

  task automatic wait_sample(input int target);
    do @(negedge clk); while (n < target);
  endtask

  task automatic dp_reset(input int cycles, input bit toggle_inside);
    #3.1 dp_arst = 1'b1;
    epoch++;
    n             = -1;
    requests      = 0;
    anchored_seen = 1'b0;
    mode          = MODE_FREE;
    pending.delete();
    repeat (cycles / 2) @(posedge clk);
    if (toggle_inside) #2.9 switch_toggle = ~switch_toggle;
    repeat (cycles - cycles / 2) @(posedge clk);
    #1.3 dp_arst = 1'b0;
  endtask

  initial begin
    realtime switch_tick, second_switch_tick, reset_time;

    // Epoch 1, power-up restart, a switch and an overrun
    epoch = 1;
    repeat (12) @(posedge clk);
    #1.3 dp_arst = 1'b0;

    wait_sample(2600);
    #2.3 switch_toggle = ~switch_toggle;
    wait_sample(4750);
    switch_tick = tick_time;
    if (ack_toggle == switch_toggle) fail("acknowledge before the switch tick");
    repeat (12) @(posedge clk);
    if (ack_toggle != switch_toggle) fail("no acknowledge after the switch");

    // A second switch, cut by a dp reset after its acceptance at update 34
    wait_sample(8300);
    #1.7 switch_toggle = ~switch_toggle;
    wait_sample(9100);
    if (ack_toggle == switch_toggle) fail("second switch acknowledged early");
    reset_time = $realtime;
    dp_reset(20, 1'b0);
    repeat (6) @(posedge clk);
    if (ack_toggle != switch_toggle) fail("cancelled switch not acknowledged");

    // Epoch 2, restart only; no phantom switch may follow
    wait_sample(20 * 250 + 10);

    // A request that arrives inside a reset is cancelled as well
    dp_reset(20, 1'b1);
    repeat (6) @(posedge clk);
    if (ack_toggle != switch_toggle) fail("request inside the reset not cancelled");

    // Epoch 3, a late completion, then a disturbed anchor
    wait_sample(14 * 250 + 10);
    anchor_slip    = 1'b1;
    offset_checked = 1'b0;
    repeat (40) @(posedge clk);
    if (!anchor_fault) fail("anchor fault not flagged");
    dp_reset(7, 1'b0);
    offset_checked = 1'b1;

    // Epoch 4, relocked to the moved anchor
    wait_sample(500);
    #2.2 switch_toggle = ~switch_toggle;
    wait_sample(4000);
    second_switch_tick = tick_time;
    wait_sample(17 * 250 + 5);
    if (anchor_fault) fail("anchor fault after the reset");
    if (ack_toggle != switch_toggle) fail("switch after the restart not acknowledged");

    // History checks
    if (bank_time.size() != 2) fail($sformatf("active_bank changed %0d times", bank_time.size()));
    else if (bank_time[0] != switch_tick || bank_time[1] != second_switch_tick)
      fail("active_bank change not at the switch tick");
    if (ack_time.size() != 4) fail($sformatf("ack_toggle changed %0d times", ack_time.size()));
    else begin
      if (ack_time[0] <= switch_tick || ack_time[0] > switch_tick + 80.0) fail("first acknowledge timing");
      if (ack_time[1] < reset_time) fail("cancel acknowledge before the reset");
      if (ack_time[3] <= second_switch_tick || ack_time[3] > second_switch_tick + 80.0)
        fail("last acknowledge timing");
    end
    if (!cancels.exists(2) || cancels[2] != 1) fail("no single cancel event after the first reset");
    if (!cancels.exists(3) || cancels[3] != 1) fail("no single cancel event after the second reset");
    if (cancels.exists(1) || cancels.exists(4)) fail("cancel event without an outstanding request");
    if (set_tag[1][18] != 0 || set_tag[1][19] != 1) fail("coefficient set change not at the switch");
    if (saturated == 0) fail("testbench never saturated a coefficient");
    if (stale_time < 0.0 || stale_time > prefetch_time[2][0] - 40.0)
      fail("testbench: no stale completion ahead of the prefetch in epoch 2");
    if (done_time[3][3] <= prefetch_time[3][3] || done_time[3][3] >= prefetch_time[3][3] + 40.0)
      fail("testbench: late completion not within sample 229");
    if (done_time[4][3] <= prefetch_time[4][3] - 80.0 || done_time[4][3] >= prefetch_time[4][3] - 40.0)
      fail("testbench: completion in time not within sample 227");

    // A reset or the end of the run cuts at most three samples off the stream
    if (stream_samples < ticks_seen - 3 * epoch)
      fail($sformatf("stream checked for %0d of %0d samples", stream_samples, ticks_seen));

    $display("updates reloaded %0d, held %0d, saturated coefficient samples %0d, reseeds %0d",
             reloads, holds, saturated, reseeds);
    $display("coefficient stream checked for %0d samples, %0d words compared", stream_samples, stream_words);
    $display("tick cycle ends %0.1f ns after the anchor's rising edge", tick_offset);
    if (errors == 0) begin
      $display("PASS tb_dp_control");
      $finish;
    end else begin
      $fatal(1, "FAIL tb_dp_control: %0d errors", errors);
    end
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL tb_dp_control: time-out");
  end

endmodule
