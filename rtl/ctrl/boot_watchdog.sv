// Trial-boot watchdog on the on-chip oscillator
module boot_watchdog #(
  parameter int WATCHDOG_BITS = 28,
  parameter int HEAD_BYTES    = 512,
  parameter int DELAY_BITS    = 10,
  parameter int PULSE_CYCLES  = 16,
  parameter int TIMEOUT_BITS  = 23
) (
  input  logic clk_osc,
  input  logic rst,

  // requests from clk_core, as toggles
  input  logic confirm_toggle,
  input  logic reboot_toggle,

  // boot state, levels read in clk_core through synchronizers
  output logic owner,
  output logic trial,
  output logic confirmed,
  output logic head_blank,
  output logic expired,

  output logic programn_low,

  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  // Take the board reset through a register of its own, powered up set as
  // the domain reset is, so that rst_osc meets one flip-flop at the port
  /* verilator lint_off PROCASSINIT */
  logic reset = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_osc)
    reset <= rst;

  localparam logic [23:0] MARK_BASE = 24'h80_0000;
  localparam logic [31:0] MARK_WORD = 32'hC0FF_EE01;

  typedef enum logic [3:0] {
    W_START, W_MARK, W_HEAD, W_DECIDE, W_ARMED, W_CONFIRM, W_SETTLED, W_ERASE, W_DELAY, W_PULSE, W_STOP
  } state_t;

  state_t state;

  // Synchronize the toggles from clk_core
  /* verilator lint_off PROCASSINIT */
  logic [2:0] confirm_sync = '0;
  logic [2:0] reboot_sync = '0;
  /* verilator lint_on PROCASSINIT */
  logic       confirm_edge;
  logic       reboot_edge;
  logic       reboot_pending;

  always_ff @(posedge clk_osc) begin
    confirm_sync <= {confirm_sync[1:0], confirm_toggle};
    reboot_sync  <= {reboot_sync[1:0], reboot_toggle};
  end

  assign confirm_edge = confirm_sync[2] != confirm_sync[1];
  assign reboot_edge  = reboot_sync[2] != reboot_sync[1];

  // Run one flash operation at a time
  logic        op_valid;
  logic        op_ready;
  logic [1:0]  op_kind;
  logic [23:0] op_address;
  logic [9:0]  op_length;
  logic        op_stop;
  logic        op_done;
  logic        op_timeout;
  logic        op_sent;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  data_index;
  logic [9:0]  byte_number;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        byte_valid;
  logic [7:0]  byte_data;

  flash_sequencer #(
    .DIVIDE       (2),
    .CS_HIGH      (1),
    .TIMEOUT_BITS (TIMEOUT_BITS)
  ) u_sequencer (
    .clk        (clk_osc),
    .rst        (reset),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_kind    (op_kind),
    .op_address (op_address),
    .op_length  (op_length),
    .op_stop    (op_stop),
    .op_done    (op_done),
    .op_timeout (op_timeout),
    .data_index (data_index),
    .data_byte  (MARK_WORD[{~data_index[1:0], 3'b000} +: 8]),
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

  always_comb begin
    op_valid   = !op_sent && (state == W_MARK || state == W_HEAD || state == W_CONFIRM ||
                              state == W_ERASE);
    op_kind    = 2'd0;
    op_address = 24'd0;
    op_length  = 10'd4;
    case (state)
      W_MARK:    op_address = MARK_BASE;
      W_HEAD:    op_length  = 10'(HEAD_BYTES);
      W_CONFIRM: begin
        op_kind    = 2'd1;
        op_address = MARK_BASE;
      end
      W_ERASE:   op_kind = 2'd2;
      default: ;
    endcase
  end

  // Stop the head read at the first byte that is not erased
  assign op_stop = state == W_HEAD && byte_valid && byte_data != 8'hFF;

  logic                   mark_blank;
  logic [WATCHDOG_BITS:0] count;
  logic [DELAY_BITS:0]    delay;
  logic [7:0]             pulse;

  always_ff @(posedge clk_osc) begin
    if (reset) begin
      state          <= W_START;
      op_sent        <= 1'b0;
      owner          <= 1'b1;
      trial          <= 1'b0;
      confirmed      <= 1'b0;
      head_blank     <= 1'b0;
      expired        <= 1'b0;
      mark_blank     <= 1'b1;
      reboot_pending <= 1'b0;
      count          <= '0;
      delay          <= '0;
      pulse          <= '0;
      programn_low   <= 1'b0;
    end else begin
      if (op_valid && op_ready)
        op_sent <= 1'b1;
      if (op_done)
        op_sent <= 1'b0;
      if (reboot_edge)
        reboot_pending <= 1'b1;

      case (state)
        W_START: begin
          head_blank <= 1'b1;
          state      <= W_MARK;
        end

        // Read the confirmed mark, then the head of the upgrade slot
        W_MARK: begin
          if (byte_valid && byte_data != 8'hFF)
            mark_blank <= 1'b0;
          if (op_done && op_timeout)
            state <= W_DECIDE;
          else if (op_done)
            state <= W_HEAD;
        end

        W_HEAD: begin
          if (byte_valid && byte_data != 8'hFF)
            head_blank <= 1'b0;
          if (op_done)
            state <= W_DECIDE;
        end

        // Arm for data in the head and a blank mark, never for a flash that stays busy
        W_DECIDE: begin
          confirmed <= !mark_blank;
          if (mark_blank && !head_blank && !op_timeout) begin
            trial <= 1'b1;
            state <= W_ARMED;
          end else begin
            owner <= 1'b0;
            state <= W_SETTLED;
          end
        end

        W_ARMED: begin
          count <= count + 1'b1;
          if (reboot_pending)
            state <= W_DELAY;
          else if (confirm_edge)
            state <= W_CONFIRM;
          else if (count[WATCHDOG_BITS])
            state <= W_ERASE;
        end

        // Program the mark, then give the flash to the engine
        W_CONFIRM: if (op_done) begin
          trial     <= 1'b0;
          confirmed <= 1'b1;
          owner     <= 1'b0;
          state     <= W_SETTLED;
        end

        W_SETTLED: if (reboot_pending) state <= W_DELAY;

        W_ERASE: if (op_done) begin
          expired <= 1'b1;
          state   <= W_PULSE;
        end

        // Let the response to the reboot request leave before PROGRAMN
        W_DELAY: begin
          delay <= delay + 1'b1;
          if (delay[DELAY_BITS])
            state <= W_PULSE;
        end

        W_PULSE: begin
          programn_low <= 1'b1;
          pulse        <= pulse + 8'd1;
          if (pulse == 8'(PULSE_CYCLES - 1)) begin
            programn_low <= 1'b0;
            state        <= W_STOP;
          end
        end

        default: ;
      endcase
    end
  end

endmodule
