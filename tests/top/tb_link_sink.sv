// ============================================================================
// tb_link_sink.sv  Receiver model for one LVDS transmit port
// ============================================================================

`timescale 1ps/1ps

module tb_link_sink #(
  parameter int PORT = 0
) (
  input logic armed,
  input logic clk,
  input logic frame,
  input logic data_i,
  input logic data_q
);

  import "DPI-C" function void tb_sink_sample(input int port, input longint time_ps,
                                              input int unsigned word, input int armed);

  // The emulator sends its clock edge-aligned, so each bit is taken a quarter
  // clock period after its edge, in the middle of the eye.
  longint sample_delay_ps = 1250;
  longint edge_window_ps  = 250;

  int     samples         = 0;
  int     frame_errors    = 0;
  int     edge_errors     = 0;
  int     polarity_errors = 0;
  bit     framed          = 1'b0;
  longint last_sample_ps  = 0;
  longint last_data_ps    = 0;

  logic [15:0] frame_bits = '0;
  logic [15:0] i_bits     = '0;
  logic [15:0] q_bits     = '0;
  logic [15:0] levels     = '0;
  longint      edge_ps [16];
  int          bit_count  = 0;

  // Edge-triggered, because Verilator runs a level-sensitive block that reads
  // none of its inputs only once
  always @(posedge frame or negedge frame or posedge data_i or negedge data_i or
          posedge data_q or negedge data_q) last_data_ps = $time;

  // Bit capture
  always @(clk) begin : capture
    longint clock_ps;
    logic   level;

    clock_ps = $time;
    level    = clk;
    #(sample_delay_ps);

    if (armed && last_data_ps > clock_ps + edge_window_ps) begin
      edge_errors++;
      if (edge_errors <= 4)
        $display("tx%0d: data changed %0d ps after the clock edge at %0d ps",
                 PORT, last_data_ps - clock_ps, clock_ps);
    end

    frame_bits = {frame_bits[14:0], frame};
    i_bits     = {i_bits[14:0], data_i};
    q_bits     = {q_bits[14:0], data_q};
    levels     = {levels[14:0], level};
    for (int k = 15; k > 0; k--) edge_ps[k] = edge_ps[k-1];
    edge_ps[0] = clock_ps;
    bit_count++;

    // Sample boundary
    if (frame_bits == 16'hFF00 && (!framed || bit_count == 16)) begin
      if (armed && !levels[15]) begin
        polarity_errors++;
        if (polarity_errors <= 4)
          $display("tx%0d: clock low in the first bit of the sample at %0d ps", PORT, edge_ps[15]);
      end
      framed         = 1'b1;
      bit_count      = 0;
      last_sample_ps = edge_ps[15];
      samples++;
      tb_sink_sample(PORT, edge_ps[15], {i_bits, q_bits}, int'(armed));
    end else if (framed && bit_count >= 16) begin
      framed = 1'b0;
      if (armed) begin
        frame_errors++;
        if (frame_errors <= 4)
          $display("tx%0d: frame pattern %h at %0d ps", PORT, frame_bits, edge_ps[15]);
      end
    end
  end

endmodule
