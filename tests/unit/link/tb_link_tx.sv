// ============================================================================
// tb_link_tx.sv  Transmitter model for one receive port
// ============================================================================

`timescale 1ps/1ps

module tb_link_tx #(
  parameter int PORT = 0
) (
  input  logic   start,
  input  logic   clock_stop,
  input  logic   frame_break,
  input  logic   skip,             // drop one sample from the stream, once per rising edge
  output logic   clk,
  output logic   frame,
  output logic   data_i,
  output logic   data_q,
  output longint sample_index      // index of the sample now on the wire
);

  localparam longint BIT_PS = 2500;

  // Timing
  // Data sits on the reference grid. The forwarded clock follows each data
  // edge by clock_phase_ps plus a slow sinusoidal wander, by default 100 ps
  // peak to peak, the jitter limit of the receive tolerance. The bench sets
  // these before start.
  longint clock_phase_ps   = 0;
  longint arrival_ps       = 0;
  real    wander_ps        = 50.0;
  real    wander_period_ps = 30.0e6;

  function automatic logic [15:0] q_of(input logic [15:0] i_value);
    return 16'(32'(i_value) * 32'd40503 + 32'(PORT) * 32'd4099);
  endfunction

  initial begin
    clk          = 1'b0;
    frame        = 1'b0;
    data_i       = 1'b0;
    data_q       = 1'b0;
    sample_index = -1;
    void'($value$plusargs("wander=%f", wander_ps));
    void'($value$plusargs("wander_period=%f", wander_period_ps));
  end

  // Data-lane content and skew
  // The bench sets these at any time. A new pattern starts at the next
  // sample, and a skew delays a data lane against the frame lane.
  int          pattern      = 0;          // 0 traffic, 1 fixed word, 2 ramp
  logic [31:0] pattern_word = '0;         // bits 15:0 data_i, bits 31:16 data_q
  longint      skew_ps [2]  = '{0, 0};    // data_i, data_q

  // Each sample is formed two samples ahead, so that a lane up to one bit
  // early still finds its bits
  localparam int SLOTS = 8;

  logic [15:0] slot_value [2][SLOTS];
  longint      slot_index [SLOTS];

  // Frame lane and sample content
  initial begin : transmit
    longint bit_index;
    longint index;
    longint ramp;
    longint data_edge;
    longint next;
    int     position;
    logic   skip_last;

    wait (start);
    bit_index = 0;
    index     = 0;
    ramp      = 0;
    skip_last = 1'b0;
    for (longint sample = 0; sample < 2; sample++) begin
      slot_index[sample]    = index;
      slot_value[0][sample] = 16'(index);
      slot_value[1][sample] = q_of(16'(index));
      index = index + 1;
    end
    forever begin
      data_edge = arrival_ps + bit_index * BIT_PS;
      if (data_edge > $time) #(data_edge - $time);

      position = int'(bit_index % 16);
      if (position == 0) begin
        sample_index = slot_index[(bit_index / 16) % SLOTS];
        next         = (bit_index / 16 + 2) % SLOTS;
        if (skip && !skip_last) index = index + 1;
        skip_last        = skip;
        slot_index[next] = index;
        index            = index + 1;
        case (pattern)
          1: begin
            slot_value[0][next] = pattern_word[15:0];
            slot_value[1][next] = pattern_word[31:16];
          end
          2: begin
            slot_value[0][next] = 16'(ramp);
            slot_value[1][next] = ~16'(ramp);
          end
          default: begin
            slot_value[0][next] = 16'(slot_index[next]);
            slot_value[1][next] = q_of(16'(slot_index[next]));
          end
        endcase
        ramp = (pattern == 2) ? ramp + 1 : 0;
      end
      frame = frame_break ? (((position + 4) % 16) < 8) : (position < 8);
      bit_index = bit_index + 1;
    end
  end

  // Data lanes, each at its own skew
  for (genvar lane = 0; lane < 2; lane++) begin : data_lane
    initial begin
      longint bit_index;
      longint data_edge;
      logic   level;

      wait (start);
      #1;
      bit_index = 0;
      forever begin
        data_edge = arrival_ps + bit_index * BIT_PS + skew_ps[lane];
        if (data_edge > $time) #(data_edge - $time);
        level = slot_value[lane][(bit_index / 16) % SLOTS][15 - int'(bit_index % 16)];
        if (lane == 0) data_i = level;
        else data_q = level;
        bit_index = bit_index + 1;
      end
    end
  end

  // Forwarded clock, rising at the first bit of every sample
  initial begin : forward
    longint bit_index;
    longint clock_edge;

    wait (start);
    bit_index = 0;
    forever begin
      clock_edge = arrival_ps + bit_index * BIT_PS + clock_phase_ps +
                   longint'(wander_ps * $sin(6.283185307179586 *
                                             real'(bit_index * BIT_PS) / wander_period_ps));
      if (clock_edge > $time) #(clock_edge - $time);
      if (!clock_stop) clk = (bit_index % 2) == 0;
      bit_index = bit_index + 1;
    end
  end

endmodule
