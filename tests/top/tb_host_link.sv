// ============================================================================
// tb_host_link.sv  Host bytes from the host package through pipes
// ============================================================================

  import "DPI-C" function int  tb_link_open(input int from_host, input int to_host);
  import "DPI-C" function int  tb_link_next(output longint argument);
  import "DPI-C" function int  tb_link_byte(input int index);
  import "DPI-C" function longint tb_link_field(input int index);
  import "DPI-C" function void tb_link_reply_byte(input int value);
  import "DPI-C" function void tb_link_reply(input int kind, input longint value);
  import "DPI-C" function void tb_link_switch(input int start, input int bank, input longint time_ps);
  import "DPI-C" function void tb_restart_pins();

  localparam int LINK_CLOSED  = 0;
  localparam int LINK_SEND    = 1;
  localparam int LINK_RECEIVE = 2;
  localparam int LINK_WAIT    = 3;
  localparam int LINK_FINISH  = 4;
  localparam int LINK_TIMEOUT = 5;
  localparam int LINK_PATTERN = 6;
  localparam int LINK_ERRORS  = 7;
  localparam int LINK_COUNT   = 8;

  localparam int REPLY_DONE   = 0;
  localparam int REPLY_DATA   = 1;
  localparam int REPLY_SHORT  = 2;

  int  link_switches = 0;
  int  link_resets   = 0;
  int  link_early    = 0;
  bit  link_data     = 1'b0;
  bit  link_sending  = 1'b0;
  logic [31:0] link_shift = '0;
  int  link_dump_file = 0;

  // Reply bytes, at most `count`, waiting `limit` usb_clk cycles once every
  // queued byte has been taken, as take_reply does
  task automatic link_receive(input int count, input int limit);
    int waited = 0;
    int queued = 0;
    while (fifo.received() < count && waited < limit && queued < 50 * limit) begin
      @(posedge usb_clk);
      if (fifo.to_device.size() == 0) waited++;
      else queued++;
    end
    if (fifo.received() >= count) begin
      for (int b = 0; b < count; b++) tb_link_reply_byte(int'(fifo.take()));
      tb_link_reply(REPLY_DATA, $time / 1000);
    end else begin
      while (fifo.received() > 0) tb_link_reply_byte(int'(fifo.take()));
      tb_link_reply(REPLY_SHORT, longint'(fifo.to_device.size()));
    end
  endtask

`ifndef NETLIST
  // Switches are taken from the datapath's active bank, so the model follows
  // whatever switch procedure the host runs. Inputs start their data after
  // the first switch, as in the testbench's own cases.
  task automatic link_observe();
    fork
      begin
        wait (dut.pll_lock == 4'hF);
        #(2 * SAMPLE_PS);
        sinks_armed = 1'b1;
        note("PLLs locked, transmit pins armed");
      end
      forever begin
        @(dut.control.control.active_bank);
        link_switches++;
        tb_link_switch(int'(dut.control.control.profile_start - link_shift), int'(dut.control.control.active_bank),
                       $time);
        note($sformatf("switch %0d: bank %0d from boundary %0d", link_switches,
                       dut.control.control.active_bank, dut.control.control.profile_start));
        if (!link_data) begin
          link_data = 1'b1;
          if (|dut.soft_reset[6:4]) link_resets++;
          fork
            begin
              start_data(160);
              link_sending = 1'b1;
            end
          join_none
        end
      end
      // Count only resets that reach the data. The data start at the first
      // switch and the model at the profile switch, so a reset released
      // before that switch leaves no compared sample behind it.
      forever begin
        @(posedge dut.soft_reset[4] or posedge dut.soft_reset[5] or posedge dut.soft_reset[6]);
        if (link_data) link_resets++;
        else link_early++;
      end

      // A restore or bring-up resets the transmit and datapath domains, and
      // before it the pins may be a frame off by design. The pin checks are
      // held off while the domains restart, as in the testbench's own reset
      // cases, and the pins recorded before are dropped.
      forever begin
        int seen;
        @(posedge dut.soft_reset[4] or posedge dut.soft_reset[5]);
        if (!link_data) begin
          sinks_armed = 1'b0;
          do begin
            seen = link_early;
            wait (!dut.soft_reset[4] && !dut.soft_reset[5]);
            #(5 * US);
          end while (seen != link_early || dut.soft_reset[4] || dut.soft_reset[5]);
          link_restart_pins();
          sinks_armed = 1'b1;
          note("transmit domains restarted, transmit pins armed again");
        end
      end
    join_none
  endtask
  task automatic link_restart_pins();
    tb_restart_pins();
    port[0].sink.frame_errors = 0;    port[1].sink.frame_errors = 0;
    port[2].sink.frame_errors = 0;    port[3].sink.frame_errors = 0;
    port[0].sink.edge_errors = 0;     port[1].sink.edge_errors = 0;
    port[2].sink.edge_errors = 0;     port[3].sink.edge_errors = 0;
    port[0].sink.polarity_errors = 0; port[1].sink.polarity_errors = 0;
    port[2].sink.polarity_errors = 0; port[3].sink.polarity_errors = 0;
    port[0].sink.pattern_errors = 0;  port[1].sink.pattern_errors = 0;
    port[2].sink.pattern_errors = 0;  port[3].sink.pattern_errors = 0;
    port[0].sink.period_errors = 0;   port[1].sink.period_errors = 0;
    port[2].sink.period_errors = 0;   port[3].sink.period_errors = 0;
  endtask
`else
  task automatic link_observe();
    fail("+test=host_link needs the RTL build");
    finish_test();
  endtask
`endif

  // Transmitter test mode of one input, outside the USB bridge. The reply
  // follows once the samples already queued in the source have gone out, so
  // that the next register write sees the new pattern on the lanes.
  task automatic link_pattern(input int port_index, input int mode, input logic [31:0] word);
    source_word[port_index]    = word;
    source_pattern[port_index] = mode;
    #(16 * SAMPLE_PS);
    note($sformatf("host: source %0d in pattern %0d, word %08h", port_index, mode, word));
    tb_link_reply(REPLY_DONE, $time / 1000);
  endtask

  task automatic link_errors(input int port_index, input int lane, input int count, input int spacing);
    inject_lane_errors(port_index, lane, count, spacing, 0);
    tb_link_reply(REPLY_DONE, $time / 1000);
  endtask

  // Traffic for `samples` after the data start, then the model comparison
  task automatic link_compare(input longint samples);
    if (link_switches == 0) begin
      fail("no profile switch in the host link run, nothing to compare");
      return;
    end
    if (link_resets != 0) begin
      fail($sformatf("%0d transmit, datapath or coefficient resets after the data start, the comparison needs none",
                     link_resets));
      return;
    end
    wait (link_sending);
    #(samples * SAMPLE_PS);
    check_sinks();
    failures += tb_check(int'($test$plusargs("equal_latency") ||
                              port[0].source.arrival_ps == port[1].source.arrival_ps &&
                              port[0].source.arrival_ps == port[2].source.arrival_ps &&
                              port[0].source.arrival_ps == port[3].source.arrival_ps));
  endtask

  // ==========================================================================
  // Scenario probes
  // ==========================================================================
`ifndef NETLIST
  // "U count" moves UPDATE_COUNT and PROFILE_START together by a multiple of
  // 16, just after a boundary, so that a scenario can cross the wrap of
  // UPDATE_COUNT while the coefficient halves and the re-anchoring keep their
  // phase. The model is given every later start less the shift.
  task automatic link_count(input longint count);
    logic [31:0] now, shift;
    @(posedge dut.dp_clk iff dut.control.control.request_flip);
    #1000;
    now   = dut.control.update_index;
    shift = (32'(count) & ~32'hF) + (now & 32'hF) - now;
    dut.control.timing.update_index   = now + shift;
    dut.control.control.profile_start = dut.control.control.profile_start + shift;
    link_shift += shift;
    note($sformatf("host: UPDATE_COUNT moved from %0d to %0d", now, now + shift));
    tb_link_reply(REPLY_DONE, $time / 1000);
  endtask

  // +link_dump=FILE writes every output sample with the update count at
  // which it leaves the datapath, for the comparison of two runs
  task automatic link_dump_outputs();
    string path;
    if (!$value$plusargs("link_dump=%s", path)) return;
    link_dump_file = $fopen(path, "w");
    if (link_dump_file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    fork
      forever begin
        @(posedge dut.dp_clk);
        if (dut.ring_write)
          $fwrite(link_dump_file, "%0d %08h %08h %08h %08h\n", dut.update_count, dut.ring_sample[0], dut.ring_sample[1],
                  dut.ring_sample[2], dut.ring_sample[3]);
      end
    join_none
  endtask
`else
  task automatic link_count(input longint count);
    fail("+test=host_link needs the RTL build");
    finish_test();
  endtask
  task automatic link_dump_outputs();
  endtask
`endif

  task automatic host_link();
    int     from_host = -1, to_host = -1;
    int     kind;
    longint argument;

    if (!$value$plusargs("host_link_in=%d", from_host) || !$value$plusargs("host_link_out=%d", to_host) ||
        tb_link_open(from_host, to_host) != 0) begin
      fail("+host_link_in and +host_link_out must name open pipe descriptors");
      finish_test();
      return;
    end
    link_observe();
    link_dump_outputs();

    // $finish ends the run only at the end of the time step, so the loop
    // returns once a check has finished the test instead of reading on
    forever begin
      if (finishing) return;
      kind = tb_link_next(argument);
      if (finishing) return;
      case (kind)
        LINK_SEND: for (int b = 0; b < int'(argument); b++) fifo.send(8'(tb_link_byte(b)));
        LINK_RECEIVE: link_receive(int'(argument), reply_timeout_cycles);
        LINK_TIMEOUT: begin
          reply_timeout_cycles = int'(argument);
          tb_link_reply(REPLY_DONE, $time / 1000);
        end
        LINK_PATTERN: link_pattern(int'(tb_link_field(0)), int'(tb_link_field(1)), 32'(tb_link_field(2)));
        LINK_ERRORS: link_errors(int'(tb_link_field(0)), int'(tb_link_field(1)), int'(tb_link_field(2)),
                                 int'(tb_link_field(3)));
        LINK_COUNT: link_count(argument);
        LINK_WAIT: begin
          repeat (argument) @(posedge ref_clk);
          tb_link_reply(REPLY_DONE, $time / 1000);
        end
        LINK_FINISH: begin
          if (argument >= 0) link_compare(argument);
          if (link_dump_file != 0) $fclose(link_dump_file);
          note($sformatf("host link closed, %0d switches, %0d bytes to the emulator, %0d from it",
                         link_switches, fifo.bytes_in, fifo.bytes_out));
          finish_test();
          return;
        end
        default: begin
          fail("host link closed without a finish");
          finish_test();
          return;
        end
      endcase
    end
  endtask
