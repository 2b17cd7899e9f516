// ============================================================================
// tb_sampling_point.sv  Receive sampling point against the eye centre
// ============================================================================

`timescale 1ps/1ps

module tb_sampling_point #(
  parameter int PORT = 0
) (
  input logic       capture_clk,
  input logic [2:0] lane,                    // frame, data_i, data_q after the DELAYF
  input logic       locked
);

  localparam longint BIT_PS = 2500;
  localparam int     LANES  = 3;

  longint last_change [LANES];
  bit     pending     [LANES];
  longint total       [LANES];
  longint count       [LANES];
  longint earliest    [LANES];
  longint latest      [LANES];

  initial
    for (int k = 0; k < LANES; k++) begin
      last_change[k] = 0;
      pending[k]     = 1'b0;
      total[k]       = 0;
      count[k]       = 0;
      earliest[k]    = BIT_PS;
      latest[k]      = 0;
    end

  for (genvar k = 0; k < LANES; k++) begin : watch
    always @(posedge lane[k] or negedge lane[k]) begin
      last_change[k] = $time;
      pending[k]     = 1'b1;
    end
  end

  // Distance from each transition to the capture edge that follows it, on
  // either clock edge, gathered only since the port last locked
  always @(capture_clk) begin
    longint offset;
    for (int k = 0; k < LANES; k++) begin
      if (!locked) begin
        total[k]    = 0;
        count[k]    = 0;
        earliest[k] = BIT_PS;
        latest[k]   = 0;
      end else if (pending[k]) begin
        offset = $time - last_change[k];
        if (offset < BIT_PS) begin
          total[k]    += offset;
          count[k]    += 1;
          earliest[k] = (offset < earliest[k]) ? offset : earliest[k];
          latest[k]   = (offset > latest[k]) ? offset : latest[k];
        end
      end
      pending[k] = 1'b0;
    end
  end

  // Mean position against the middle of the bit, positive when late
  function automatic real from_centre(input int k);
    return (count[k] == 0) ? 0.0 : real'(total[k]) / real'(count[k]) - real'(BIT_PS) / 2.0;
  endfunction

  function automatic bit measured();
    return count[0] != 0 && count[1] != 0 && count[2] != 0;
  endfunction

  function automatic string report();
    string frame_part;
    frame_part = $sformatf("rx%0d sampling point from the eye centre: frame %0.1f ps (%0d to %0d ps)",
                           PORT, from_centre(0), earliest[0] - BIT_PS / 2, latest[0] - BIT_PS / 2);
    return $sformatf("%s, data_i %0.1f ps, data_q %0.1f ps, %0d frame transitions", frame_part,
                     from_centre(1), from_centre(2), count[0]);
  endfunction

endmodule
