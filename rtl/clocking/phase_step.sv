// ============================================================================
// phase_step.sv  Dynamic phase step sequencer for the core PLLs
// ============================================================================

module phase_step #(
  parameter logic [1:0] SELECT_CODE  = 2'b11,   // CLKOP of an EHXPLLL
  parameter int         SETUP_CYCLES = 8,
  parameter int         LOW_CYCLES   = 8,
  parameter int         HIGH_CYCLES  = 8
) (
  input  logic              clk,             // host clock, 60 MHz
  input  logic              rst,             // power-up reset only

  input  logic              start,
  input  logic              pll,             // 0 core PLL A, 1 core PLL B
  input  logic              direction,       // PHASEDIR value, 1 earlier
  input  logic [4:0]        count,
  output logic              busy,
  output logic [1:0][15:0]  offset,          // net steps, PLL B high

  output logic [1:0]        phase_select,
  output logic              phase_direction,
  output logic [1:0]        phase_step_n,    // PHASESTEP per PLL, idle high
  output logic              phase_load_n     // PHASELOADREG, idle high
);

  localparam int TIMER_BITS = 8;

  typedef enum logic [1:0] {IDLE, SETUP, LOW, HIGH} state_t;

  state_t                state;
  logic [TIMER_BITS-1:0] timer;
  logic [4:0]            remaining;
  logic                  target;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Select and direction are loaded before the first pulse and held through
  // the high time after the last one, so they are stable around both edges
  // of every pulse whichever edge the PLL acts on.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= IDLE;
      timer           <= '0;
      remaining       <= '0;
      target          <= 1'b0;
      phase_select    <= SELECT_CODE;
      phase_direction <= 1'b0;
      phase_step_n    <= 2'b11;
      offset          <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start && count != '0) begin
            state           <= SETUP;
            timer           <= TIMER_BITS'(SETUP_CYCLES - 1);
            remaining       <= count;
            target          <= pll;
            phase_select    <= SELECT_CODE;
            phase_direction <= direction;
          end
        end

        SETUP, HIGH: begin
          if (timer != '0) begin
            timer <= timer - 1'b1;
          end else if (remaining == '0) begin
            state <= IDLE;
          end else begin
            state                <= LOW;
            timer                <= TIMER_BITS'(LOW_CYCLES - 1);
            phase_step_n[target] <= 1'b0;
          end
        end

        LOW: begin
          if (timer != '0) begin
            timer <= timer - 1'b1;
          end else begin
            state                <= HIGH;
            timer                <= TIMER_BITS'(HIGH_CYCLES - 1);
            remaining            <= remaining - 1'b1;
            phase_step_n[target] <= 1'b1;
            offset[target]       <= phase_direction ? offset[target] - 1'b1 : offset[target] + 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign busy = (state != IDLE);

  // PHASELOADREG is never pulsed, so whatever its edge loads cannot undo the
  // steps that PHASE_OFFSET counts
  assign phase_load_n = 1'b1;

endmodule
