// ============================================================================
// cmd_parser.sv  Host byte protocol to register bus
// ============================================================================

module cmd_parser (
  input  logic        clk,
  input  logic        rst,

  // Bytes from the bridge
  input  logic        rx_valid,
  input  logic [7:0]  rx_data,
  output logic        rx_ready,

  // Reply bytes to the bridge
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  input  logic        tx_ready,

  // Register bus
  output logic        bus_write,
  output logic        bus_read,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic [31:0] bus_read_data,
  input  logic        bus_read_valid,

  // Idle limit, 0 for none
  input  logic [23:0] idle_limit,

  // Events
  output logic        protocol_error,
  output logic        command_timeout,
  output logic        command_done
);

  localparam logic [7:0] OP_NOP   = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'hA1;
  localparam logic [7:0] OP_READ  = 8'hA2;
  localparam logic [7:0] OP_BURST = 8'hA3;

  typedef enum logic [2:0] {
    OPCODE, ADDRESS_HIGH, ADDRESS_LOW, COUNT, DATA, READ_WAIT, REPLY
  } state_t;

  state_t      state;
  logic [7:0]  opcode;
  logic [8:0]  words_left;
  logic [1:0]  byte_index;
  logic [23:0] data_shift;
  logic [31:0] reply;
  logic [2:0]  reply_left;
  logic        take;
  logic        in_command;
  logic        expired;
  logic [23:0] idle_count;
  logic [24:0] idle_next;

  // Configuration values, because the power-up-only switch state samples
  // these strobes at the first edge, before the reset has cleared them
  initial begin
    bus_write       = 1'b0;
    bus_read        = 1'b0;
    protocol_error  = 1'b0;
    command_timeout = 1'b0;
    command_done    = 1'b0;
  end

  // No byte is taken in the cycle a command completes or while the reset is
  // asserted, because a host reset may follow at the next edge and the byte
  // would be lost with the parser
  assign rx_ready = !rst && !command_done && (state != READ_WAIT) && (state != REPLY);
  assign take     = rx_valid && rx_ready;

  assign tx_valid = (state == REPLY);
  assign tx_data  = reply[31:24];

  // Idle time inside a command. A reply is not counted, because the host
  // may take as long as it likes to read it.
  assign in_command = (state == ADDRESS_HIGH) || (state == ADDRESS_LOW) || (state == COUNT) || (state == DATA);
  assign idle_next  = {1'b0, idle_count} + 25'd1;
  assign expired    = in_command && !take && (idle_limit != '0) && (idle_next >= {1'b0, idle_limit});

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= OPCODE;
      opcode          <= OP_NOP;
      words_left      <= '0;
      byte_index      <= '0;
      data_shift      <= '0;
      reply           <= '0;
      reply_left      <= '0;
      bus_write       <= 1'b0;
      bus_read        <= 1'b0;
      bus_address     <= '0;
      bus_write_data  <= '0;
      protocol_error  <= 1'b0;
      command_done    <= 1'b0;
      command_timeout <= 1'b0;
      idle_count      <= '0;
    end else begin
      bus_write       <= 1'b0;
      bus_read        <= 1'b0;
      protocol_error  <= 1'b0;
      command_done    <= 1'b0;
      command_timeout <= 1'b0;

      // Burst addresses step after each word
      if (bus_write) bus_address <= bus_address + 1'b1;

      unique case (state)
        OPCODE: if (take) begin
          opcode <= rx_data;
          unique case (rx_data)
            OP_WRITE, OP_READ, OP_BURST: state <= ADDRESS_HIGH;
            OP_NOP:  command_done <= 1'b1;
            default: begin
              protocol_error <= 1'b1;
              command_done   <= 1'b1;
            end
          endcase
        end

        ADDRESS_HIGH: if (take) begin
          bus_address[15:8] <= rx_data;
          state             <= ADDRESS_LOW;
        end

        ADDRESS_LOW: if (take) begin
          bus_address[7:0] <= rx_data;
          byte_index       <= '0;
          words_left       <= 9'd1;
          unique case (opcode)
            OP_READ: begin
              bus_read <= 1'b1;
              state    <= READ_WAIT;
            end
            OP_BURST: state <= COUNT;
            default:  state <= DATA;
          endcase
        end

        // A count of zero stands for 256 words
        COUNT: if (take) begin
          words_left <= (rx_data == 8'd0) ? 9'd256 : {1'b0, rx_data};
          state      <= DATA;
        end

        DATA: if (take) begin
          byte_index <= byte_index + 1'b1;
          data_shift <= {data_shift[15:0], rx_data};
          if (byte_index == 2'd3) begin
            bus_write      <= 1'b1;
            bus_write_data <= {data_shift, rx_data};
            words_left     <= words_left - 1'b1;
            if (words_left == 9'd1) begin
              command_done <= 1'b1;
              state        <= OPCODE;
            end
          end
        end

        READ_WAIT: if (bus_read_valid) begin
          reply      <= bus_read_data;
          reply_left <= 3'd4;
          state      <= REPLY;
        end

        REPLY: if (tx_ready) begin
          reply      <= {reply[23:0], 8'h00};
          reply_left <= reply_left - 1'b1;
          if (reply_left == 3'd1) begin
            command_done <= 1'b1;
            state        <= OPCODE;
          end
        end

        default: state <= OPCODE;
      endcase

      // Partial command dropped, ending like a command so that a pending
      // host reset is not held over to the next one
      if (take || !in_command) begin
        idle_count <= '0;
      end else if (expired) begin
        idle_count      <= '0;
        state           <= OPCODE;
        command_timeout <= 1'b1;
        command_done    <= 1'b1;
      end else begin
        idle_count <= idle_next[23:0];
      end
    end
  end

endmodule
