// ============================================================================
// tb_link_sink.sv  Receiver model and format check for one transmit port
// ============================================================================

`timescale 1ps/1ps

module tb_link_sink #(
  parameter int PORT = 0
) (
  input  logic        armed,
  input  logic        clk,
  input  logic        frame,
  input  logic        data_i,
  input  logic        data_q
);

  // The clock is edge-aligned, so each bit is taken a quarter clock period
  // after its edge. Data may move only within EDGE_WINDOW_PS after an edge.
  localparam longint SAMPLE_DELAY_PS = 1250;
  localparam longint EDGE_WINDOW_PS  = 400;

  int          samples       = 0;
  int          format_errors = 0;
  int          value_errors  = 0;
  longint      start_ps      = 0;
  logic [15:0] last_i        = '0;
  logic        have_last     = 1'b0;

  logic [15:0] frame_bits = '0;
  logic [15:0] i_bits     = '0;
  logic [15:0] q_bits     = '0;
  logic [15:0] levels     = '0;
  longint      edge_ps [16];
  longint      data_ps    = 0;
  int          bit_count  = 0;
  bit          framed     = 1'b0;

  // Edge-triggered, because Verilator runs a level-sensitive block that reads
  // none of its inputs only once
  always @(posedge frame or negedge frame or posedge data_i or negedge data_i or
          posedge data_q or negedge data_q) data_ps = $time;

  task automatic format_error(input string what, input longint at);
    if (armed) begin
      format_errors++;
      if (format_errors <= 4) $display("tx%0d: %s at %0d ps", PORT, what, at);
    end
  endtask

  always @(clk) begin : capture
    longint edge_at;
    logic   level;
    logic [15:0] expected_q;

    edge_at  = $time;
    level = clk;
    #(SAMPLE_DELAY_PS);

    if (data_ps > edge_at + EDGE_WINDOW_PS) format_error("data moved away from the clock edge", edge_at);

    frame_bits = {frame_bits[14:0], frame};
    i_bits     = {i_bits[14:0], data_i};
    q_bits     = {q_bits[14:0], data_q};
    levels     = {levels[14:0], level};
    for (int k = 15; k > 0; k--) edge_ps[k] = edge_ps[k-1];
    edge_ps[0] = edge_at;
    bit_count++;

    // Sample boundary: eight ones then eight zeros, MSB first
    if (frame_bits == 16'hFF00 && (!framed || bit_count == 16)) begin
      if (!levels[15]) format_error("clock low in the first bit of a sample", edge_ps[15]);
      framed     = 1'b1;
      bit_count  = 0;
      start_ps   = edge_ps[15];
      samples++;
      expected_q = 16'(32'(i_bits) * 32'd31 + 32'(PORT));
      if (armed) begin
        if (q_bits != expected_q || (have_last && i_bits != last_i + 16'd1)) begin
          value_errors++;
          if (value_errors <= 4)
            $display("tx%0d: sample %h %h after %h at %0d ps", PORT, i_bits, q_bits, last_i, start_ps);
        end
      end
      last_i    = i_bits;
      have_last = armed;
    end else if (framed && bit_count >= 16) begin
      framed = 1'b0;
      format_error("frame pattern lost", edge_at);
    end
  end

endmodule
