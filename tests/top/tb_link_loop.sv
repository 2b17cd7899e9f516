// ============================================================================
// tb_link_loop.sv  Cable from one transmit port to one receive port
// ============================================================================

`timescale 1ps/1ps

module tb_link_loop #(
  parameter int PORT = 0
) (
  input  logic enable,
  input  logic tx_clk,
  input  logic tx_frame,
  input  logic tx_data_i,
  input  logic tx_data_q,
  output logic clk,
  output logic frame,
  output logic data_i,
  output logic data_q
);

  localparam longint BIT_PS = 2500;

  // Every lane is delayed by the cable, the data lanes by their skew on top
  longint cable_ps  = 5000;
  longint skew_i_ps = 0;
  longint skew_q_ps = 0;

  // Bit errors on the data lanes (1 data_i, 2 data_q), by sample and bit
  longint sample_index    = -1;
  int     position        = 0;
  logic   frame_last      = 1'b0;
  longint error_sample [3] = '{default: -1};
  int     error_position [3] = '{default: 0};
  int     error_spacing [3]  = '{default: 0};
  int     errors_left [3]    = '{default: 0};
  int     errors_sent [3]    = '{default: 0};

  initial begin
    clk    = 1'b0;
    frame  = 1'b0;
    data_i = 1'b0;
    data_q = 1'b0;
    void'($value$plusargs($sformatf("loop_skew_i%0d=%%d", PORT), skew_i_ps));
    void'($value$plusargs($sformatf("loop_skew_q%0d=%%d", PORT), skew_q_ps));
    if (skew_i_ps < BIT_PS / 2 - cable_ps || skew_q_ps < BIT_PS / 2 - cable_ps ||
        skew_i_ps > 4 * BIT_PS || skew_q_ps > 4 * BIT_PS)
      $fatal(1, "loop %0d: lane skew %0d, %0d ps outside %0d to %0d ps", PORT, skew_i_ps, skew_q_ps,
             BIT_PS / 2 - cable_ps, 4 * BIT_PS);
  end

  function automatic logic flip(input int lane);
    if (errors_left[lane] == 0 || sample_index != error_sample[lane] || position != error_position[lane])
      return 1'b0;
    errors_left[lane]--;
    errors_sent[lane]++;
    error_sample[lane] += longint'(error_spacing[lane]);
    return 1'b1;
  endfunction

  task automatic inject_errors(input int lane, input int count, input int spacing, input int position_in_sample);
    error_sample[lane]   = sample_index + 2;
    error_position[lane] = position_in_sample;
    error_spacing[lane]  = spacing;
    errors_left[lane]    = count;
    $display("%0d ns: loop %0d: %0d bit errors on %s from sample %0d, bit %0d, every %0d samples",
             $time / 1000, PORT, count, lane == 1 ? "data_i" : "data_q", sample_index + 2,
             position_in_sample, spacing);
  endtask

  // The transmit port sends its clock edge-aligned, so each bit is taken in
  // the middle of its eye and sent on with clean edges
  task automatic send(input int lane, input logic level, input longint delay_ps);
    fork
      begin
        #(delay_ps);
        case (lane)
          0:       frame  = level;
          1:       data_i = level;
          2:       data_q = level;
          default: clk    = level;
        endcase
      end
    join_none
  endtask

  initial begin : retime
    logic level;
    logic frame_bit, i_bit, q_bit;

    wait (enable);
    forever begin
      @(tx_clk);
      level = tx_clk;
      send(3, level, cable_ps);
      #(BIT_PS / 2);

      frame_bit = tx_frame;
      if (frame_bit && !frame_last) begin
        sample_index++;
        position = 0;
      end else begin
        position++;
      end
      frame_last = frame_bit;
      i_bit = tx_data_i ^ flip(1);
      q_bit = tx_data_q ^ flip(2);

      send(0, frame_bit, cable_ps - BIT_PS / 2);
      send(1, i_bit, cable_ps + skew_i_ps - BIT_PS / 2);
      send(2, q_bit, cable_ps + skew_q_ps - BIT_PS / 2);
    end
  end

endmodule
