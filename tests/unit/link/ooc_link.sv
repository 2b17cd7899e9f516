// ============================================================================
// ooc_link.sv  Out-of-context tops for the receive and transmit fabric
// ============================================================================

// Receive: training, ring and release, without the I/O primitives, which
// out-of-context placement cannot pack
module ooc_rx (
  input  logic            word_clk,
  input  logic            word_rst,
  input  logic [2:0][3:0] word,
  input  logic [20:0]     trim,
  input  logic            clock_move_done,
  output logic [2:0]      delay_loadn,
  output logic [2:0]      delay_move,
  output logic            clock_move,
  output logic [31:0]     frame_errors,
  output logic [15:0]     lock_count,
  output logic [6:0]      delay_setting,
  output logic [1:0]      slip,
  input  logic [62:0]     setting,
  input  logic [2:0]      setting_toggles,
  input  logic            error_clear,
  output logic [27:0]     result,
  output logic            result_toggle,
  output logic [4:0]      pattern_status,
  output logic [1:0][31:0] lane_errors,
  output logic [31:0]     place_failures,
  input  logic            dp_clk,
  input  logic            dp_rst,
  input  logic [2:0]      phase,
  input  logic            tick,
  input  logic [2:0]      release_cycle,
  input  logic            clock_toggle,
  output logic            clock_lost,
  output logic [31:0]     sample,
  output logic [11:0]     count,
  output logic            enabled,
  output logic [2:0]      arrival,
  output logic            arrival_valid,
  output logic            margin_fault,
  output logic            mute_event
);

  logic        sample_valid;
  logic [32:0] ring_in;
  logic [4:0]  wr_ptr_gray;
  logic [3:0]  rd_addr;
  logic [32:0] rd_data;
  logic        locked;

  rx_train train (
    .clk(word_clk), .rst(word_rst), .word(word), .trim(trim),
    .delay_loadn(delay_loadn), .delay_move(delay_move),
    .clock_move(clock_move), .clock_move_done(clock_move_done),
    .sample_valid(sample_valid), .sample(ring_in), .locked(locked),
    .frame_errors(frame_errors), .lock_count(lock_count),
    .delay_setting(delay_setting), .slip(slip),
    .setting(setting), .setting_toggles(setting_toggles), .error_clear(error_clear), .result(result), .result_toggle(result_toggle),
    .pattern_status(pattern_status), .lane_errors(lane_errors), .place_failures(place_failures)
  );

  rx_ring ring (
    .clk(word_clk), .wr_en(sample_valid), .wr_data(ring_in), .wr_ptr_gray(wr_ptr_gray),
    .rd_addr(rd_addr), .rd_data(rd_data)
  );

  rx_release release_ring (
    .clk(dp_clk), .rst(dp_rst), .phase(phase), .tick(tick), .release_cycle(release_cycle), .release_age(1'b0),
    .wr_ptr_gray(wr_ptr_gray), .rd_addr(rd_addr), .rd_data(rd_data), .locked(locked),
    .clock_toggle(clock_toggle), .clock_lost(clock_lost), .sample(sample), .count(count),
    .enabled(enabled), .arrival(arrival), .arrival_valid(arrival_valid),
    .margin_fault(margin_fault), .mute_event(mute_event)
  );

endmodule

// Transmit: output ring and frame logic, without the edge clock and gearing
module ooc_tx (
  input  logic             dp_clk,
  input  logic             dp_rst,
  input  logic [3:0][31:0] out_sample,
  input  logic             out_valid,
  input  logic             word_clk,
  input  logic             word_rst,
  input  logic             anchor,
  output logic             align_word,
  output logic [3:0][3:0]  word_lane_clk,
  output logic [3:0][3:0]  word_frame,
  output logic [3:0][3:0]  word_i,
  output logic [3:0][3:0]  word_q,
  output logic [31:0]      slip_count,
  output logic             margin_fault,
  output logic             anchor_fault,
  input  logic [3:0][33:0] pattern_setting,
  input  logic             setting_toggle
);

  logic [4:0]       wr_ptr_gray;
  logic [3:0]       rd_addr;
  logic [3:0][31:0] rd_data;

  out_ring ring (
    .wr_clk(dp_clk), .wr_rst(dp_rst), .wr_en(out_valid), .wr_data(out_sample),
    .wr_ptr_gray(wr_ptr_gray), .rd_addr(rd_addr), .rd_data(rd_data)
  );

  tx_core core (
    .clk(word_clk), .rst(word_rst), .anchor(anchor), .align_word(align_word),
    .wr_ptr_gray(wr_ptr_gray), .rd_addr(rd_addr), .rd_data(rd_data),
    .word_lane_clk(word_lane_clk), .word_frame(word_frame), .word_i(word_i), .word_q(word_q),
    .slip_count(slip_count), .margin_fault(margin_fault), .anchor_fault(anchor_fault),
    .pattern_setting(pattern_setting), .setting_toggle(setting_toggle)
  );

endmodule
