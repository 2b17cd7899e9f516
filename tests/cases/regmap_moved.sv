// ============================================================================
// regmap_moved.sv  Register localparams with TX_SLIPS moved, a bad input
// ============================================================================

// check_regmap.py must report TX_SLIPS at 0x002A against 0x0021 of the
// interface. The other lines are those of rtl/host/host_regs.sv.
  localparam logic [15:0] A_ID               = 16'h0000;
  localparam logic [15:0] A_CONTROL          = 16'h0001;
  localparam logic [15:0] A_SOFT_RESET       = 16'h0002;
  localparam logic [15:0] A_STATUS           = 16'h0003;
  localparam logic [15:0] A_STICKY           = 16'h0004;
  localparam logic [15:0] A_COEF_OVERRUNS    = 16'h001C;
  localparam logic [15:0] A_UPDATE_COUNT     = 16'h001D;
  localparam logic [15:0] A_PROFILE_START    = 16'h001E;
  localparam logic [15:0] A_REFUSED_WRITES   = 16'h001F;
  localparam logic [15:0] A_COEF_SATURATIONS = 16'h0020;
  localparam logic [15:0] A_TX_SLIPS         = 16'h002A;
  localparam logic [15:0] A_COEF_MAX_CYCLES  = 16'h0022;
  localparam logic [15:0] A_COMMAND_TIMEOUTS = 16'h0023;
  localparam logic [15:0] A_COMMAND_IDLE     = 16'h0024;
  localparam logic [15:0] A_SNAP_STATUS      = 16'h0025;
  localparam logic [15:0] A_SNAP_UPDATES     = 16'h0026;
  localparam logic [15:0] A_SNAP_START       = 16'h0027;
  localparam logic [15:0] A_PHASE_STEP       = 16'h0028;
  localparam logic [15:0] A_PHASE_OFFSET     = 16'h0029;

  localparam logic [13:0] A_RX_RELEASE       = 14'h0002;   // 0x0008 to 0x000B
  localparam logic [13:0] A_RX_TRIM          = 14'h0003;   // 0x000C to 0x000F
  localparam logic [13:0] A_RX_STATE         = 14'h0004;   // 0x0010 to 0x0013
  localparam logic [13:0] A_RX_FRAME_ERRORS  = 14'h0005;   // 0x0014 to 0x0017
  localparam logic [13:0] A_OUT_SATURATIONS  = 14'h0006;   // 0x0018 to 0x001B
  localparam logic [6:0]  A_PROFILE          = 7'h08;      // 0x1000 to 0x11FF

  localparam logic [31:0] ID_VALUE           = 32'h46434531;
  localparam int          SOFT_RESET_DP      = 5;
  localparam int          RELEASE_AGE_BIT    = 4;
  localparam int          HOST_RESET_BIT     = 7;
  localparam logic [23:0] IDLE_LIMIT_DEFAULT = 24'd1048576;   // 17.5 ms

  // Sticky bit positions
  localparam int S_WRITE_REFUSED    = 0;
  localparam int S_SWITCH_REFUSED   = 1;
  localparam int S_PROTOCOL_ERROR   = 9;
  localparam int S_COMMAND_TIMEOUT  = 10;
  localparam int S_PHASE_REFUSED    = 11;
