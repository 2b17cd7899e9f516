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
  // edge by clock_phase_ps plus a slow sinusoidal wander. The bench sets
  // these before start.
  longint clock_phase_ps   = 0;
  longint arrival_ps       = 0;
  real    wander_ps        = 60.0;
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
  end

  // Data lanes
  initial begin : transmit
    longint bit_index;
    longint index;
    longint data_edge;
    int     position;
    logic   skip_last;
    logic [15:0] value_i;
    logic [15:0] value_q;

    wait (start);
    bit_index = 0;
    index     = 0;
    skip_last = 1'b0;
    value_i   = '0;
    value_q   = '0;
    forever begin
      data_edge = arrival_ps + bit_index * BIT_PS;
      if (data_edge > $time) #(data_edge - $time);

      position = int'(bit_index % 16);
      if (position == 0) begin
        if (skip && !skip_last) index = index + 1;
        skip_last    = skip;
        sample_index = index;
        value_i      = 16'(index);
        value_q      = q_of(value_i);
        index        = index + 1;
      end
      frame  = frame_break ? (((position + 4) % 16) < 8) : (position < 8);
      data_i = value_i[15 - position];
      data_q = value_q[15 - position];
      bit_index = bit_index + 1;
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
