// ============================================================================
// los_unit.sv  Line-of-sight phasors and products e * L
// ============================================================================

module los_unit (
  input  logic               clk,
  input  logic               rst,

  // Update sequence
  input  logic               active_half,
  input  logic               step_zero,
  input  logic               prepare_start,
  input  logic               prepare_bank,
  input  logic               switch_load,
  input  logic               tap_begin,
  input  logic [2:0]         tap,
  input  logic               product_finished,
  output logic               busy,

  // Shadow words from the preparation
  input  logic               increment_wr_en,
  input  logic [3:0]         increment_wr_addr,      // {half, tap}
  input  logic [26:0]        increment_wr_data,
  input  logic               phase_wr_en,
  input  logic [2:0]         phase_wr_tap,
  input  logic [31:0]        phase_wr_data,
  input  logic               anchor_wr_en,
  input  logic [2:0]         anchor_wr_tap,
  input  logic [35:0]        anchor_wr_data,

  // Table path of engine 0, lane 0
  output logic               lane_issue,
  output logic [31:0]        lane_phase,
  input  logic signed [17:0] lane_cosine,
  input  logic signed [17:0] lane_sine,

  // LOS memory read port
  output logic [8:0]         lm_addr,                // {bank, tap, entry, part}
  input  logic [17:0]        lm_data,

  // Products for the H rounding, {re, im} per column
  input  logic [2:0]         product_rd_addr,        // {tap parity, row}
  output logic [3:0][71:0]   product_rd_data
);

  // Rounding constant of H, added once to every product sum
  localparam logic signed [35:0] ROUND_BIAS = 36'sd131072;

  // ==========================================================================
  // Phasor memories
  // ==========================================================================

  // Distributed RAM with asynchronous read. Each has a single writer, so the
  // preparation and the step never meet on a write port.
  (* no_rw_check *) logic [26:0] increment [16];      // Phi, {half, tap}
  (* no_rw_check *) logic [31:0] psi       [8];       // shadow profile
  (* no_rw_check *) logic [31:0] phase     [8];       // p(s) of the running profile
  (* no_rw_check *) logic [35:0] anchor    [8];       // cs(psi) of the shadow profile
  (* no_rw_check *) logic [35:0] phasor    [8];       // e(s), {cosine, sine}

  always_ff @(posedge clk) begin
    if (increment_wr_en) increment[increment_wr_addr] <= increment_wr_data;
    if (phase_wr_en)     psi[phase_wr_tap]            <= phase_wr_data;
    if (anchor_wr_en)    anchor[anchor_wr_tap]        <= anchor_wr_data;
  end

  // LOS memory bank of the shadow and the running profile
  logic shadow_bank, running_bank;

  always_ff @(posedge clk) begin
    if (prepare_start) shadow_bank  <= prepare_bank;
    if (switch_load)   running_bank <= shadow_bank;
  end

  // ==========================================================================
  // Phasor step
  // ==========================================================================

  // After the products of update k, p(s+1) = p(s) + Phi and e(s+1) = cs(p(s+1))
  // are formed for update k+1 on the table path of lane 0, which is idle from
  // then to the next request. The step-zero update starts from psi.
  localparam int TABLE_LATENCY = 8;
  localparam int STEP_CYCLES   = 6 + TABLE_LATENCY;

  logic        stepping;
  logic [4:0]  step_count;
  logic [2:0]  step_tap, result_tap;
  logic [31:0] step_source, step_next;
  logic        step_write, result_valid;

  assign step_tap    = step_count[2:0];
  assign step_source = step_zero ? psi[step_tap] : phase[step_tap];
  assign step_next   = step_source + {{5{increment[{active_half, step_tap}][26]}},
                                      increment[{active_half, step_tap}]};

  assign step_write   = stepping && step_count < 5'd6;
  assign result_tap   = 3'(step_count - 5'(TABLE_LATENCY));
  assign result_valid = stepping && step_count >= 5'(TABLE_LATENCY);

  always_ff @(posedge clk) begin
    if (rst) begin
      stepping <= 1'b0;
    end else if (product_finished) begin
      stepping   <= 1'b1;
      step_count <= 5'd0;
    end else if (stepping) begin
      step_count <= step_count + 5'd1;
      if (step_count == 5'(STEP_CYCLES - 1)) stepping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    lane_issue <= step_write;
    lane_phase <= step_next;
    if (step_write)   phase[step_tap]     <= step_next;
    if (result_valid) phasor[result_tap] <= {lane_cosine, lane_sine};
  end

  assign busy = stepping;

  // ==========================================================================
  // Products e * L
  // ==========================================================================

  // Four real products per entry, in the order c Lr, s Li, c Li, s Lr, so
  // Re = c Lr - s Li and Im = c Li + s Lr close on the second and fourth.
  logic        issuing;
  logic [5:0]  issue_count;
  logic [2:0]  issue_tap;
  logic [1:0]  part;
  logic [35:0] phasor_now;
  logic [17:0] factor;
  logic [35:0] product;

  assign part       = issue_count[1:0];
  assign phasor_now = step_zero ? anchor[issue_tap] : phasor[issue_tap];
  assign lm_addr    = {running_bank, issue_tap, issue_count[5:2], part[0] ^ part[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (tap_begin) begin
      issuing     <= 1'b1;
      issue_count <= 6'd0;
      issue_tap   <= tap;
    end else if (issuing) begin
      issue_count <= issue_count + 6'd1;
      if (issue_count == 6'd63) issuing <= 1'b0;
    end
  end

  // Factor beside the memory word, both one cycle after the issue
  always_ff @(posedge clk) factor <= part[0] ? phasor_now[17:0] : phasor_now[35:18];

  mult18 multiplier (.clk(clk), .a(factor), .b(lm_data), .p(product));

  // Sums, three multiplier stages behind the factor
  logic [4:1]         issued;
  logic [5:0]         sum_count;
  logic               sum_parity;
  logic signed [35:0] sum, real_part;
  logic               write_pending;
  logic [3:0]         write_entry;

  always_ff @(posedge clk) begin
    if (rst) issued <= '0;
    else     issued <= {issued[3:1], issuing};
  end

  always_ff @(posedge clk) begin
    write_pending <= 1'b0;
    if (tap_begin) begin
      sum_count  <= 6'd0;
      sum_parity <= tap[0];
    end else if (issued[4]) begin
      sum_count <= sum_count + 6'd1;
      case (sum_count[1:0])
        2'd0: sum <= ROUND_BIAS + $signed(product);
        2'd1: sum <= sum - $signed(product);
        2'd2: begin
          real_part <= sum;
          sum       <= ROUND_BIAS + $signed(product);
        end
        default: begin
          sum           <= sum + $signed(product);
          write_pending <= 1'b1;
          write_entry   <= sum_count[5:2];
        end
      endcase
    end
  end

  // Product memories, one per column, two taps deep
  for (genvar t = 0; t < 4; t++) begin : columns
    (* no_rw_check *) logic [71:0] products [8];

    always_ff @(posedge clk) begin
      if (write_pending && write_entry[1:0] == 2'(t))
        products[{sum_parity, write_entry[3:2]}] <= {real_part, sum};
    end

    assign product_rd_data[t] = products[product_rd_addr];
  end

endmodule
