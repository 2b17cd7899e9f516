// ============================================================================
// coef_seq.sv  Coefficient request handling and update sequence
// ============================================================================

module coef_seq
  import fce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         req_toggle,
  input  logic [31:0]  req_index,
  input  logic [2:0]   req_cmd,
  input  logic         req_bank,
  output logic         done_toggle,
  output logic [31:0]  done_index,

  output logic         prepare_start,
  output logic         load_start,
  output logic         prepare_bank,
  output logic         shadow_half,
  input  logic         prepare_finished,

  output logic         issue,
  output logic [8:0]   oscillator,
  output logic         step_zero,
  output logic         anchor,
  output logic         active_half,

  output logic         product_start,
  output logic         switch_mode,
  output logic         kept_valid,
  output logic         set_half,
  output logic         matrix_load,
  input  logic         product_finished,

  output logic         zero_wr_en,
  output logic [7:0]   zero_wr_addr,
  output logic         product_abort,

  output logic [15:0]  max_cycles
);

  // ==========================================================================
  // Request capture
  // ==========================================================================

  logic        request_event;
  logic        pending;
  logic [31:0] pending_index;
  logic [2:0]  pending_cmd;
  logic        pending_bank;
  logic [15:0] pending_stamp;
  logic [15:0] now;
  logic        unused_level;

  toggle_rx request_rx (
    .clk(clk), .rst(rst), .toggle_in(req_toggle),
    .event_out(request_event), .level_out(unused_level)
  );

  always_ff @(posedge clk) begin
    if (rst) now <= 16'd0;
    else     now <= now + 16'd1;
  end

  // ==========================================================================
  // Update sequence
  // ==========================================================================

  typedef enum logic [2:0] {IDLE, ENGINES, PRODUCT, ZERO, FINISH, COMPLETE} state_t;

  state_t      state;
  logic [31:0] index;
  logic [15:0] stamp;
  logic        running, prepared, awaiting_prepare;
  logic [3:0]  step;
  logic [8:0]  count;
  logic        dispatch;
  logic        abort;
  logic        los_slots;
  logic [2:0]  los_count;

  logic        done_level = 1'b0;

  // Configuration value, because the engine pipeline takes the issue strobe at
  // the first edge, before the reset has cleared it
  initial issue = 1'b0;

  // The index is held through a reset, because the datapath may still be
  // reading the last completion
  initial done_index = 32'd0;

  assign done_toggle = done_level;

  assign dispatch = (state == IDLE) && pending;

  // A request can meet a running update only after a datapath reset has moved
  // the boundaries, and that restart discards the update. The update is
  // dropped without a completion and the sequencer then waits for a PREPARE as
  // after its own reset, so the new request is never held behind it.
  assign abort = request_event && (state == ENGINES || state == PRODUCT || state == ZERO);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (request_event) begin
      pending       <= 1'b1;
      pending_index <= req_index;
      pending_cmd   <= req_cmd;
      pending_bank  <= req_bank;
      pending_stamp <= now;
    end else if (dispatch) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    prepare_start <= 1'b0;
    load_start    <= 1'b0;
    matrix_load   <= 1'b0;
    product_start <= 1'b0;
    issue         <= 1'b0;
    zero_wr_en    <= 1'b0;
    product_abort <= 1'b0;

    if (prepare_finished) prepared <= 1'b1;

    if (rst) begin
      state            <= IDLE;
      awaiting_prepare <= 1'b1;
      running          <= 1'b0;
      prepared         <= 1'b0;
      kept_valid       <= 1'b0;
      active_half      <= 1'b0;
      max_cycles       <= 16'd0;
    end else if (abort) begin
      state            <= IDLE;
      awaiting_prepare <= 1'b1;
      running          <= 1'b0;
      prepared         <= 1'b0;
      kept_valid       <= 1'b0;
      product_abort    <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          if (dispatch) begin
            index     <= pending_index;
            stamp     <= pending_stamp;
            set_half  <= !pending_index[0];
            count     <= 9'd0;
            los_slots <= 1'b0;
            los_count <= 3'd0;
            // A switch without a complete preparation, or a normal update
            // before the first PREPARE after a reset, gets no completion, so
            // the datapath counts an overrun and restarts the profile.
            if (pending_cmd == CMD_SWITCH) begin
              if (prepared || prepare_finished) begin
                state         <= ENGINES;
                running       <= 1'b1;
                prepared      <= 1'b0;
                active_half   <= !active_half;
                matrix_load   <= 1'b1;
                step          <= 4'd0;
                step_zero     <= 1'b1;
                switch_mode   <= 1'b1;
                product_start <= 1'b1;
              end
            end else if (pending_cmd == CMD_PREPARE || !awaiting_prepare) begin
              if (pending_cmd == CMD_PREPARE) begin
                prepare_start    <= 1'b1;
                prepare_bank     <= pending_bank;
                shadow_half      <= !active_half;
                prepared         <= 1'b0;
                awaiting_prepare <= 1'b0;
              end
              // A continuing switch reads the new bank's amplitudes and
              // matrices in update k and takes them, with its L matrices, at
              // the start of update S - 2. The oscillators step on.
              if (pending_cmd == CMD_LOAD) begin
                load_start   <= 1'b1;
                prepare_bank <= pending_bank;
              end
              if (running) begin
                state         <= ENGINES;
                step          <= step + 4'd1;
                step_zero     <= 1'b0;
                switch_mode   <= 1'b0;
                matrix_load   <= (pending_cmd == CMD_KEEP);
                product_start <= 1'b1;
              end else begin
                state <= ZERO;
              end
            end
          end
        end

        // The six LOS oscillators 504 + l follow tap 1, where the engines are
        // ahead of the correlation product, and always re-anchor
        ENGINES: begin
          issue <= 1'b1;
          if (los_slots) begin
            oscillator <= {6'b111111, los_count};
            anchor     <= 1'b1;
            los_count  <= los_count + 3'd1;
            if (los_count == 3'd5) los_slots <= 1'b0;
          end else begin
            oscillator <= count;
            anchor     <= step_zero || (count[3:0] == step);
            count      <= count + 9'd1;
            if (count == 9'd127) los_slots <= 1'b1;
            if (count == 9'(OSCILLATORS / 4 - 1)) state <= PRODUCT;
          end
        end

        PRODUCT: begin
          if (product_finished) begin
            state      <= FINISH;
            kept_valid <= 1'b1;
          end
        end

        ZERO: begin
          zero_wr_en   <= 1'b1;
          zero_wr_addr <= {set_half, count[6:0]};
          count        <= count + 9'd1;
          if (count == 9'(COEFS - 1)) begin
            state      <= FINISH;
            kept_valid <= 1'b0;
          end
        end

        FINISH: begin
          done_index <= index;
          state      <= COMPLETE;
        end

        COMPLETE: begin
          if (now - stamp + 16'd1 > max_cycles) max_cycles <= now - stamp + 16'd1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Completion toggle, power-up only
  always_ff @(posedge clk) begin
    if (!rst && state == COMPLETE) done_level <= !done_level;
  end

endmodule
