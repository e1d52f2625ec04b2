// Flash engine with its trial-boot watchdog
module flash_unit #(
  parameter int WATCHDOG_BITS = 28,
  parameter int TIMEOUT_BITS  = 28
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_osc,
  input  logic        rst_osc,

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

  input  logic        confirm_write,
  output logic        trial,
  output logic [7:0]  flash_status,
  output logic [31:0] last_command,
  output logic [31:0] last_address,

  output logic        programn_low,
  output logic        flash_sck,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  logic watchdog_owner;
  logic watchdog_trial;
  logic watchdog_confirmed;
  logic watchdog_head_blank;
  /* verilator lint_off UNUSEDSIGNAL */
  // Read by the testbenches only
  logic watchdog_expired;
  /* verilator lint_on UNUSEDSIGNAL */
  logic watchdog_sck, watchdog_cs_n, watchdog_mosi;
  logic engine_sck, engine_cs_n, engine_mosi;
  logic confirm_toggle;
  logic reboot_toggle;

  boot_watchdog #(
    .WATCHDOG_BITS (WATCHDOG_BITS)
  ) u_watchdog (
    .clk_osc        (clk_osc),
    .rst            (rst_osc),
    .confirm_toggle (confirm_toggle),
    .reboot_toggle  (reboot_toggle),
    .owner          (watchdog_owner),
    .trial          (watchdog_trial),
    .confirmed      (watchdog_confirmed),
    .head_blank     (watchdog_head_blank),
    .expired        (watchdog_expired),
    .programn_low   (programn_low),
    .sck            (watchdog_sck),
    .cs_n           (watchdog_cs_n),
    .mosi           (watchdog_mosi),
    .miso           (flash_miso)
  );

  // Boot state into clk_core. Each bit is a level that changes at most once
  // after a board reset, so the bits need no common handshake.
  logic       owned;
  logic       confirmed;
  logic       head_blank;
  logic       settled;
  logic [1:0] upgrade_state;

  sync_bits #(.WIDTH(4)) u_boot_sync (
    .clk (clk_core),
    .d   ({!watchdog_owner, watchdog_trial, watchdog_confirmed, watchdog_head_blank}),
    .q   ({owned, trial, confirmed, head_blank})
  );

  // Register the boot bits of the status, so that the port leaves a flip-flop
  logic [3:0] boot_status;

  assign settled = owned || trial;

  always_ff @(posedge clk_core)
    boot_status <= {head_blank && settled, confirmed && settled, trial, owned};

  assign flash_status = {boot_status, 2'd0, upgrade_state};

  flash_engine #(
    .TIMEOUT_BITS (TIMEOUT_BITS)
  ) u_engine (
    .clk_core        (clk_core),
    .rst             (rst_core),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_head        (cmd_head),
    .cmd_address     (cmd_address),
    .cmd_body_length (cmd_body_length),
    .data_valid      (data_valid),
    .data_index      (data_index),
    .data_word       (data_word),
    .rsp_valid       (rsp_valid),
    .rsp_status      (rsp_status),
    .read_valid      (read_valid),
    .read_index      (read_index),
    .read_word       (read_word),
    .flash_owned     (owned),
    .trial           (trial),
    .confirm_write   (confirm_write),
    .confirm_toggle  (confirm_toggle),
    .reboot_toggle   (reboot_toggle),
    .upgrade_state   (upgrade_state),
    .last_command    (last_command),
    .last_address    (last_address),
    .sck             (engine_sck),
    .cs_n            (engine_cs_n),
    .mosi            (engine_mosi),
    .miso            (flash_miso)
  );

  // The watchdog hands the pins over once, with chip select high on both sides
  assign flash_sck  = watchdog_owner ? watchdog_sck  : engine_sck;
  assign flash_cs_n = watchdog_owner ? watchdog_cs_n : engine_cs_n;
  assign flash_mosi = watchdog_owner ? watchdog_mosi : engine_mosi;

endmodule
