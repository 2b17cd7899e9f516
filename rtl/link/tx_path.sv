// ============================================================================
// tx_path.sv  LVDS transmit path: output ring, edge clock, gearing
// ============================================================================

module tx_path #(
  parameter int READ_CYCLE = 2
) (
  input  logic             dp_clk,
  input  logic             dp_rst,
  input  logic [3:0][31:0] out_sample,
  input  logic             out_valid,
  input  logic             tx_eclk,
  input  logic             tx_arst,
  input  logic             anchor,
  output logic [3:0]       pin_clk,
  output logic [3:0]       pin_frame,
  output logic [3:0]       pin_data_i,
  output logic [3:0]       pin_data_q,
  output logic             tx_clk_out,
  output logic [31:0]      slip_count,
  output logic             margin_fault,
  output logic             anchor_fault,
  input  logic [3:0][33:0] pattern_setting,
  input  logic             setting_toggle
);

  logic eclk;
  logic word_clk;
  logic rst;
  logic align_word;

  // ==========================================================================
  // Edge clock and word clock
  // ==========================================================================

  ECLKSYNCB edge_sync (.ECLKI(tx_eclk), .STOP(1'b0), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) word_divider (
    .CLKI(eclk), .RST(1'b0), .ALIGNWD(align_word), .CDIVX(word_clk)
  );

  reset_sync #(.STAGES(3)) sync_reset (.clk(word_clk), .arst(tx_arst), .rst(rst));

  assign tx_clk_out = word_clk;

  // ==========================================================================
  // Output ring and frame logic
  // ==========================================================================

  logic [4:0]       wr_ptr_gray;
  logic [3:0]       rd_addr;
  logic [3:0][31:0] rd_data;
  logic [3:0][3:0]  word_lane_clk;
  logic [3:0][3:0]  word_frame;
  logic [3:0][3:0]  word_i;
  logic [3:0][3:0]  word_q;

  out_ring ring (
    .wr_clk(dp_clk), .wr_rst(dp_rst), .wr_en(out_valid), .wr_data(out_sample),
    .wr_ptr_gray(wr_ptr_gray), .rd_addr(rd_addr), .rd_data(rd_data)
  );

  tx_core #(.READ_CYCLE(READ_CYCLE)) core (
    .clk(word_clk), .rst(rst), .anchor(anchor), .align_word(align_word),
    .wr_ptr_gray(wr_ptr_gray), .rd_addr(rd_addr), .rd_data(rd_data),
    .word_lane_clk(word_lane_clk), .word_frame(word_frame), .word_i(word_i), .word_q(word_q),
    .slip_count(slip_count), .margin_fault(margin_fault), .anchor_fault(anchor_fault),
    .pattern_setting(pattern_setting), .setting_toggle(setting_toggle)
  );

  // ==========================================================================
  // 4:1 gearing, one ODDRX2F per lane
  // ==========================================================================

  for (genvar port = 0; port < 4; port++) begin : ports
    ODDRX2F gear_clk (
      .D0(word_lane_clk[port][0]), .D1(word_lane_clk[port][1]), .D2(word_lane_clk[port][2]),
      .D3(word_lane_clk[port][3]), .SCLK(word_clk), .ECLK(eclk), .RST(rst), .Q(pin_clk[port])
    );
    ODDRX2F gear_frame (
      .D0(word_frame[port][0]), .D1(word_frame[port][1]), .D2(word_frame[port][2]),
      .D3(word_frame[port][3]), .SCLK(word_clk), .ECLK(eclk), .RST(rst), .Q(pin_frame[port])
    );
    ODDRX2F gear_i (
      .D0(word_i[port][0]), .D1(word_i[port][1]), .D2(word_i[port][2]),
      .D3(word_i[port][3]), .SCLK(word_clk), .ECLK(eclk), .RST(rst), .Q(pin_data_i[port])
    );
    ODDRX2F gear_q (
      .D0(word_q[port][0]), .D1(word_q[port][1]), .D2(word_q[port][2]),
      .D3(word_q[port][3]), .SCLK(word_clk), .ECLK(eclk), .RST(rst), .Q(pin_data_q[port])
    );
  end

endmodule
