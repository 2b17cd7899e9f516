// ============================================================================
// dp_timing.sv  Anchored sample tick, phase and update counters
// ============================================================================

module dp_timing (
  input  logic        clk,
  input  logic        reset,
  input  logic        anchor,
  output logic [2:0]  phase,
  output logic        tick,
  output logic        boundary_early,
  output logic        window_early,
  output logic        prefetch_start,
  output logic [31:0] update_index,
  output logic        anchor_fault
);

  // The set for the next boundary counts only if it is complete at this
  // sample, 21 samples ahead of the boundary (the specification's overrun
  // rule); its half is chosen here too.
  localparam logic [7:0] PREFETCH_SAMPLE = 8'd229;

  logic       anchor_synced;
  logic       anchor_last    = 1'b0;
  logic       rise;
  logic       anchored       = 1'b0;
  logic       boundary_mid   = 1'b0;
  logic       boundary_next  = 1'b0;
  logic       boundary_soon  = 1'b0;
  logic [7:0] sample         = '0;

  initial begin
    phase          = '0;
    tick           = 1'b0;
    window_early   = 1'b0;
    prefetch_start = 1'b0;
  end

  // Anchor edge
  cdc_sync #(.WIDTH(1), .STAGES(2)) anchor_sync (
    .clk(clk), .d(anchor), .q(anchor_synced)
  );

  assign rise = anchor_synced && !anchor_last;

  // Phase counter, realigned by every anchor edge until anchored. It is not
  // reset, so a reset that spans no anchor edge still restarts on the old grid.
  always_ff @(posedge clk) begin
    anchor_last <= anchor_synced;

    if (rise && !anchored)  phase <= 3'd3;
    else if (phase == 3'd4) phase <= 3'd0;
    else                    phase <= phase + 3'd1;
  end

  // The boundary decision is taken two cycles ahead of the edge that applies
  // it. Before the first tick that is the anchor edge itself.
  assign boundary_early = anchored ? boundary_soon : (rise && !reset);

  // Sample and update counters
  always_ff @(posedge clk) begin
    if (reset) begin
      anchored      <= 1'b0;
      boundary_mid  <= 1'b0;
      boundary_next <= 1'b0;
      sample        <= '0;
      update_index  <= '0;
      anchor_fault  <= 1'b0;
    end else begin
      boundary_mid  <= boundary_early;
      boundary_next <= boundary_mid;

      if (rise) anchored <= 1'b1;

      if (boundary_next)                  sample <= '0;
      else if (anchored && phase == 3'd4) sample <= sample + 8'd1;

      if (boundary_next) update_index <= update_index + 32'd1;

      // Every edge must meet phase 2, and phase 2 must see an edge
      if (anchored && (rise != (phase == 3'd2))) anchor_fault <= 1'b1;
    end
  end

  // Strobes, each decoded a cycle ahead and registered
  always_ff @(posedge clk) begin
    if (reset || !anchored) begin
      tick           <= 1'b0;
      boundary_soon  <= 1'b0;
      window_early   <= 1'b0;
      prefetch_start <= 1'b0;
    end else begin
      tick           <= (phase == 3'd4);
      boundary_soon  <= (phase == 3'd1) && (sample == 8'd249);
      prefetch_start <= (phase == 3'd4) && (sample == PREFETCH_SAMPLE - 8'd1);

      // Five cycles that compute the values for the boundary sample
      window_early <= ((sample == 8'd248) && (phase >= 3'd2)) ||
                      ((sample == 8'd249) && (phase <= 3'd1));
    end
  end

endmodule
