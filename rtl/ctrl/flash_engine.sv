// Flash update engine
module flash_engine #(
  parameter int TIMEOUT_BITS = 28
) (
  input  logic        clk_core,
  input  logic        rst,

  // FLASH requests from the frame handler
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_head,
  input  logic [31:0] cmd_address,
  input  logic [15:0] cmd_body_length,
  input  logic        data_valid,
  input  logic [5:0]  data_index,
  input  logic [31:0] data_word,
  output logic        rsp_valid,
  output logic [3:0]  rsp_status,
  output logic        read_valid,
  output logic [5:0]  read_index,
  output logic [31:0] read_word,

  // boot state from the watchdog, synchronized
  input  logic        flash_owned,
  input  logic        trial,
  input  logic        confirm_write,
  output logic        confirm_toggle,
  output logic        reboot_toggle,

  // registers
  output logic [1:0]  upgrade_state,
  output logic [31:0] last_command,
  output logic [31:0] last_address,

  output logic        sck,
  output logic        cs_n,
  output logic        mosi,
  input  logic        miso
);

  localparam logic [7:0] ERASE   = 8'd1;
  localparam logic [7:0] PROGRAM = 8'd2;
  localparam logic [7:0] READ    = 8'd3;
  localparam logic [7:0] REBOOT  = 8'd4;

  localparam logic [3:0] OK              = 4'd0;
  localparam logic [3:0] BAD_OPCODE      = 4'd2;
  localparam logic [3:0] BAD_LENGTH      = 4'd3;
  localparam logic [3:0] BAD_ALIGN       = 4'd4;
  localparam logic [3:0] BAD_ADDRESS     = 4'd5;
  localparam logic [3:0] FLASH_PROTECTED = 4'd11;
  localparam logic [3:0] UPGRADE_CLOSED  = 4'd12;
  localparam logic [3:0] FLASH_TRIAL     = 4'd13;
  localparam logic [3:0] FLASH_TIMEOUT   = 4'd14;

  localparam logic [1:0] CLOSED = 2'd0;
  localparam logic [1:0] OPEN   = 2'd1;
  localparam logic [1:0] HEAD   = 2'd2;

  localparam logic [23:0] MARK_BASE = 24'h80_0000;

  typedef enum logic [2:0] {E_IDLE, E_CHECK, E_DECIDE, E_WAIT, E_RUN, E_NEXT, E_ANSWER} state_t;

  state_t      state;
  logic [7:0]  command;
  logic [7:0]  zero;
  logic [15:0] length;
  logic [31:0] address;
  logic [15:0] data_bytes;

  // Run the engine from its own copy of the reset, so that the port reset
  // arrives a cycle ahead of the state it clears and the registered ready
  // can be dropped in the first cycle of the reset
  /* verilator lint_off PROCASSINIT */
  logic reset = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_core)
    reset <= rst;

  // Register the checks that need no state
  logic        bad_opcode;
  logic        bad_length;
  logic        bad_align;
  logic        bad_address;
  logic        length_ok;
  logic [32:0] end_address;
  logic [8:0]  page_end;
  logic        in_slot;
  logic        in_head;

  assign length_ok   = length >= 16'd4 && length <= 16'd256 && length[1:0] == 2'd0;
  assign end_address = {1'b0, address} + {17'd0, length};
  assign page_end    = {1'b0, address[7:0]} + length[8:0];

  always_ff @(posedge clk_core) begin
    bad_opcode  <= zero != 8'd0 || command == 8'd0 || command > REBOOT;
    case (command)
      PROGRAM: bad_length <= data_bytes != length || !length_ok;
      READ:    bad_length <= data_bytes != 16'd0 || !length_ok;
      default: bad_length <= data_bytes != 16'd0 || length != 16'd0;
    endcase
    bad_align   <= (command == ERASE && address[15:0] != 16'd0) ||
                   ((command == PROGRAM || command == READ) && address[1:0] != 2'd0) ||
                   (command == PROGRAM && (page_end > 9'd256 || length > 16'd256));
    bad_address <= command != REBOOT && (address[31:24] != 8'd0 || end_address > 33'h100_0000);
    in_slot     <= address[23:22] == 2'd0;
    in_head     <= address[23:9] == 15'd0;
  end

  // Hold the page to program
  logic [31:0] buffer [64];

  always_ff @(posedge clk_core)
    if (data_valid)
      buffer[data_index] <= data_word;

  // Run one flash operation at a time
  logic        op_valid;
  logic        op_ready;
  logic [1:0]  op_kind;
  logic [23:0] op_address;
  logic        op_done;
  logic        op_timeout;
  // A page is 256 bytes, so the top index bits stay zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  byte_index;
  logic [9:0]  byte_number;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] byte_word;
  logic [7:0]  program_byte;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        erase_mark;
  logic        op_sent;

  assign byte_word    = buffer[byte_index[7:2]];
  assign program_byte = byte_word[{~byte_index[1:0], 3'b000} +: 8];

  assign op_valid   = state == E_RUN && !op_sent;
  assign op_kind    = command == READ ? 2'd0 : command == PROGRAM ? 2'd1 : 2'd2;
  assign op_address = erase_mark ? MARK_BASE : address[23:0];

  flash_sequencer #(
    .DIVIDE       (4),
    .CS_HIGH      (8),
    .TIMEOUT_BITS (TIMEOUT_BITS)
  ) u_sequencer (
    .clk        (clk_core),
    .rst        (reset),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_kind    (op_kind),
    .op_address (op_address),
    .op_length  (length[9:0]),
    .op_stop    (1'b0),
    .op_done    (op_done),
    .op_timeout (op_timeout),
    .data_index (byte_index),
    .data_byte  (program_byte),
    .read_valid (byte_valid),
    .read_byte  (byte_data),
    .read_index (byte_number),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .sck        (sck),
    .cs_n       (cs_n),
    .mosi       (mosi),
    .miso       (miso)
  );

  // Pack read bytes into body words, first byte highest
  always_ff @(posedge clk_core) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= byte_valid && byte_number[1:0] == 2'd3;
      if (byte_valid) begin
        read_word  <= {read_word[23:0], byte_data};
        read_index <= byte_number[7:2];
      end
    end
  end

  // Offer the next command when the next state is idle
  always_ff @(posedge clk_core) begin
    if (rst)
      cmd_ready <= 1'b0;
    else if (reset)
      cmd_ready <= 1'b1;
    else
      case (state)
        E_IDLE:                                        cmd_ready <= !cmd_valid;
        E_CHECK, E_DECIDE, E_WAIT, E_RUN, E_NEXT:      cmd_ready <= 1'b0;
        default:                                       cmd_ready <= 1'b1;
      endcase
  end

  // Keep the toggles through a core reset, which would otherwise look like a request
  initial confirm_toggle = 1'b0;
  initial reboot_toggle  = 1'b0;

  always_ff @(posedge clk_core)
    if (!reset && confirm_write)
      confirm_toggle <= !confirm_toggle;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      state         <= E_IDLE;
      command       <= '0;
      zero          <= '0;
      length        <= '0;
      address       <= '0;
      data_bytes    <= '0;
      erase_mark    <= 1'b0;
      op_sent       <= 1'b0;
      rsp_valid     <= 1'b0;
      rsp_status    <= OK;
      upgrade_state <= CLOSED;
      last_command  <= '0;
      last_address  <= '0;
    end else begin
      rsp_valid <= 1'b0;

      case (state)
        E_IDLE: if (cmd_valid) begin
          command    <= cmd_head[31:24];
          zero       <= cmd_head[23:16];
          length     <= cmd_head[15:0];
          address    <= cmd_address;
          data_bytes <= cmd_body_length - 16'd8;
          state      <= E_CHECK;
        end

        E_CHECK: state <= E_DECIDE;

        // Refuse in the order of the host interface, or run the operations
        E_DECIDE: begin
          erase_mark <= 1'b0;
          op_sent    <= 1'b0;
          state      <= E_ANSWER;
          if (bad_opcode)
            rsp_status <= BAD_OPCODE;
          else if (bad_length)
            rsp_status <= BAD_LENGTH;
          else if (bad_align)
            rsp_status <= BAD_ALIGN;
          else if (bad_address)
            rsp_status <= BAD_ADDRESS;
          else if (command == REBOOT) begin
            rsp_status    <= OK;
            reboot_toggle <= !reboot_toggle;
          end else
            state <= E_WAIT;
        end

        // Wait until the watchdog hands over the flash
        E_WAIT: begin
          if (trial) begin
            rsp_status <= FLASH_TRIAL;
            state      <= E_ANSWER;
          end else if (flash_owned) begin
            rsp_status <= OK;
            state      <= E_RUN;
            if (command != READ && !in_slot) begin
              rsp_status <= FLASH_PROTECTED;
              state      <= E_ANSWER;
            end else if (command == ERASE && address[21:16] == 6'd0) begin
              erase_mark <= 1'b1;
            end else if ((command == ERASE && upgrade_state != OPEN) ||
                         (command == PROGRAM && !in_head && upgrade_state != OPEN) ||
                         (command == PROGRAM && in_head && upgrade_state == CLOSED)) begin
              rsp_status <= UPGRADE_CLOSED;
              state      <= E_ANSWER;
            end
          end
        end

        E_RUN: begin
          if (op_valid && op_ready)
            op_sent <= 1'b1;
          if (op_done) begin
            op_sent <= 1'b0;
            state   <= E_NEXT;
          end
        end

        // Erase the mark sector before sector 0
        E_NEXT: begin
          state <= E_ANSWER;
          if (op_timeout) begin
            rsp_status    <= FLASH_TIMEOUT;
            upgrade_state <= CLOSED;
          end else if (erase_mark) begin
            erase_mark <= 1'b0;
            state      <= E_RUN;
          end else if (command == ERASE && address[21:16] == 6'd0) begin
            upgrade_state <= OPEN;
          end else if (command == PROGRAM && in_head) begin
            upgrade_state <= HEAD;
          end
        end

        default: begin
          rsp_valid    <= 1'b1;
          last_command <= {length, 4'd0, rsp_status, command};
          last_address <= address;
          state        <= E_IDLE;
        end
      endcase
    end
  end

endmodule
