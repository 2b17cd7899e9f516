// ============================================================================
// tx_core.sv  Transmit frame timing, ring read and word serialiser
// ============================================================================

module tx_core
  import link_pkg::*;
#(
  parameter int READ_CYCLE = 2           // frame cycle of the ring read, 0 to 3
) (
  input  logic               clk,        // tx word clock
  input  logic               rst,
  input  logic               anchor,     // async 25 MHz, edges 2.5 ns before the edge clock's
  output logic               align_word,
  input  logic [4:0]         wr_ptr_gray,
  output logic [3:0]         rd_addr,
  input  logic [3:0][31:0]   rd_data,
  output logic [3:0][3:0]    word_lane_clk,  // ODDRX2F D3..D0 per port, D0 sent first
  output logic [3:0][3:0]    word_frame,
  output logic [3:0][3:0]    word_i,
  output logic [3:0][3:0]    word_q,
  output logic [31:0]        slip_count,
  output logic               margin_fault,
  output logic               anchor_fault,
  input  logic [3:0][33:0]   pattern_setting,  // quasi-static {word, pattern} per port
  input  logic               setting_toggle    // flips with every write of pattern_setting
);

  localparam int FRAME_CYCLES = 4;

  // ==========================================================================
  // Anchor and divider phase
  // ==========================================================================

  // The anchor is sampled on both word-clock edges. In the wanted divider
  // phase the rising edge sees its rise first; in the other the falling edge
  // does, and ALIGNWD moves the divider by one edge-clock cycle.
  logic [2:0] anchor_rise;
  logic       anchor_fall;
  logic [1:0] anchor_fall_moved;
  logic       rise;
  logic       late;

  always_ff @(posedge clk) anchor_rise <= {anchor_rise[1:0], anchor};
  always_ff @(negedge clk) anchor_fall <= anchor;
  always_ff @(posedge clk) anchor_fall_moved <= {anchor_fall_moved[0], anchor_fall};

  assign rise = anchor_rise[1] && !anchor_rise[2];
  assign late = anchor_fall_moved[1];

  logic       aligned;
  logic [3:0] align_timer;
  logic [1:0] frame_cycle;
  logic       fault;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned     <= 1'b0;
      align_word  <= 1'b0;
      align_timer <= '0;
      frame_cycle <= '0;
      fault       <= 1'b0;
    end else begin
      frame_cycle <= frame_cycle + 2'd1;
      if (align_timer != '0) begin
        align_timer <= align_timer + 4'd1;
        if (align_timer == 4'd2) align_word <= 1'b0;
      end else if (rise) begin
        frame_cycle <= 2'd1;
        if (late) begin
          aligned     <= 1'b0;
          align_word  <= 1'b1;
          align_timer <= 4'd1;
        end else begin
          aligned <= 1'b1;
        end
        if (aligned && (late || frame_cycle != 2'd0)) fault <= 1'b1;
      end
    end
  end

  assign anchor_fault = fault;

  // ==========================================================================
  // Ring read
  // ==========================================================================

  logic [4:0]   pointer_gray;
  logic [4:0]   pointer;
  logic [4:0]   pointer_last;
  logic [4:0]   checked;
  logic [4:0]   arrived;
  logic [1:0]   arrival;
  logic         arrival_valid;
  logic [1:0]   distance;
  logic         read;
  logic [127:0] entry;
  logic [127:0] read_hold;
  logic [127:0] frame_data;
  logic         primed;
  logic [31:0]  slips = '0;

  cdc_sync #(.WIDTH(5), .STAGES(2)) sync_pointer (.clk(clk), .d(wr_ptr_gray), .q(pointer_gray));

  always_ff @(posedge clk) begin
    pointer      <= from_gray(pointer_gray);
    rd_addr      <= 4'(from_gray(pointer_gray) - 5'd1);
    pointer_last <= pointer;
  end

  assign arrived  = pointer - checked;
  assign read     = aligned && frame_cycle == 2'(READ_CYCLE);
  assign entry    = (arrived == '0) ? '0 : rd_data;
  assign distance = 2'(READ_CYCLE) - arrival;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked       <= pointer;
      arrival       <= '0;
      arrival_valid <= 1'b0;
      read_hold     <= '0;
      frame_data    <= '0;
      primed        <= 1'b0;
    end else begin
      if (aligned && pointer != pointer_last) begin
        arrival       <= frame_cycle;
        arrival_valid <= 1'b1;
      end
      if (read) begin
        checked   <= pointer;
        read_hold <= entry;
        primed    <= 1'b1;
      end else if (!aligned) begin
        checked   <= pointer;
        primed    <= 1'b0;
      end
      if (frame_cycle == 2'(FRAME_CYCLES - 1))
        frame_data <= (READ_CYCLE == FRAME_CYCLES - 1) ? entry : read_hold;
    end
  end

  // Slips are counted through every reset, from the second read after the
  // frame is aligned. The slip is registered before the count, which keeps
  // the reset's fanout off the counter's enable.
  logic slipped = 1'b0;

  always_ff @(posedge clk) begin
    slipped <= !rst && read && primed && arrived != 5'd1;
    if (slipped) slips <= slips + 32'd1;
  end

  assign slip_count   = slips;
  assign margin_fault = arrival_valid && distance != 2'd2;

  // ==========================================================================
  // Test patterns
  // ==========================================================================

  // The settings are taken one cycle after their toggle is seen through the
  // synchronizer, when they have settled for two word cycles
  logic             toggle_sync;
  logic             toggle_seen = 1'b0;
  logic             setting_arrived;
  logic [3:0][33:0] setting_used = '0;

  cdc_sync #(.WIDTH(1), .STAGES(2)) sync_toggle (.clk(clk), .d(setting_toggle), .q(toggle_sync));

  always_ff @(posedge clk) begin
    toggle_seen     <= toggle_sync;
    setting_arrived <= toggle_sync != toggle_seen;
    if (setting_arrived) setting_used <= pattern_setting;
  end

  // ==========================================================================
  // Words
  // ==========================================================================

  // In frame cycle k the word registers take slice k of the frame, most
  // significant bit first and D0 first on the wire
  function automatic logic [3:0] slice_of(input logic [15:0] value, input logic [1:0] slice);
    return value[4'd15 - {slice, 2'b00} -: 4];
  endfunction

  function automatic logic [3:0] wire_order(input logic [3:0] bits);
    return {bits[0], bits[1], bits[2], bits[3]};
  endfunction

  logic [3:0][3:0] nibble_i;
  logic [3:0][3:0] nibble_q;

  for (genvar port = 0; port < 4; port++) begin : patterns
    tx_pattern generator (
      .clk(clk), .aligned(aligned), .frame_cycle(frame_cycle),
      .next_pattern(setting_used[port][1:0]), .next_word(setting_used[port][33:2]),
      .traffic_i(slice_of(frame_data[32*port+16 +: 16], frame_cycle)),
      .traffic_q(slice_of(frame_data[32*port    +: 16], frame_cycle)),
      .nibble_i(nibble_i[port]), .nibble_q(nibble_q[port])
    );
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      word_lane_clk[port] <= 4'b0101;
      word_frame[port]    <= (aligned && !frame_cycle[1]) ? 4'hF : 4'h0;
      word_i[port]        <= aligned ? wire_order(nibble_i[port]) : '0;
      word_q[port]        <= aligned ? wire_order(nibble_q[port]) : '0;
    end
  end

endmodule
