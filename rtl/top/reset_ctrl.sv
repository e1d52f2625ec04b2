// Reset controller
module reset_ctrl #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic board_reset_n,
  input  logic pll_eth_locked,
  input  logic pll_sdr_locked,

  input  logic clk_rx,
  input  logic clk_tx,
  input  logic clk_core,
  input  logic clk_sdr,
  input  logic clk_cap_a,
  input  logic clk_cap_b,
  input  logic clk_osc,

  input  logic rx_reset_request,
  input  logic sdr_reset_request,
  input  logic core_reset_request,

  output logic rst_rx,
  output logic rst_tx,
  output logic rst_core,
  output logic rst_sdr,
  output logic rst_cap_a,
  output logic rst_cap_b,
  output logic rst_osc,

  output logic rx_in_reset,
  output logic tx_in_reset,
  output logic sdr_in_reset,
  output logic pll_sdr_locked_core
);

  localparam int RX      = 0;
  localparam int TX      = 1;
  localparam int CORE    = 2;
  localparam int SDR     = 3;
  localparam int CAP_A   = 4;
  localparam int CAP_B   = 5;
  localparam int OSC     = 6;
  localparam int DOMAINS = 7;

  logic [DOMAINS-1:0] clocks;
  logic [DOMAINS-1:0] causes;
  logic [DOMAINS-1:0] resets;

  assign clocks = {clk_osc, clk_cap_b, clk_cap_a, clk_sdr, clk_core, clk_tx, clk_rx};

  // Every cause is a flop output or a PLL lock, and they are only ORed, so
  // a cause cannot glitch high. The capture domains share the sdr causes.
  assign causes[RX]    = !board_reset_n || rx_reset_request;
  assign causes[TX]    = !board_reset_n || !pll_eth_locked;
  assign causes[CORE]  = !board_reset_n || !pll_eth_locked || core_reset_request;
  assign causes[SDR]   = !board_reset_n || !pll_sdr_locked || sdr_reset_request;
  assign causes[CAP_A] = causes[SDR];
  assign causes[CAP_B] = causes[SDR];
  assign causes[OSC]   = !board_reset_n;

  // A cause sets the hold register at once, with or without a clock. The
  // domain reset itself is taken from the hold register through one more
  // flop, so it rises and falls on its own clock edge. The units use
  // synchronous resets, and an assertion in mid-cycle would be an untimed
  // change on every reset input of the domain. The hold registers power up
  // set, so every domain is in reset from configuration.
  logic [DOMAINS-1:0] pending;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    // The initial values are the power-up state after configuration
    /* verilator lint_off PROCASSINIT */
    logic [HOLD_CYCLES-1:0] hold = '1;
    logic                   reset = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clocks[d] or posedge causes[d]) begin
      if (causes[d])
        hold <= '1;
      else
        hold <= {hold[HOLD_CYCLES-2:0], 1'b0};
    end

    always_ff @(posedge clocks[d])
      reset <= hold[HOLD_CYCLES-1];

    assign pending[d] = hold[HOLD_CYCLES-1];
    assign resets[d]  = reset;
  end

  assign rst_rx    = resets[RX];
  assign rst_tx    = resets[TX];
  assign rst_core  = resets[CORE];
  assign rst_sdr   = resets[SDR];
  assign rst_cap_a = resets[CAP_A];
  assign rst_cap_b = resets[CAP_B];
  assign rst_osc   = resets[OSC];

  // Report the other domains in clk_core, from the hold registers so that
  // a domain without a clock still shows as in reset
  logic [3:0] status_meta;
  logic [3:0] status_core;

  always_ff @(posedge clk_core) begin
    status_meta <= {pll_sdr_locked, pending[SDR], pending[TX], pending[RX]};
    status_core <= status_meta;
  end

  assign rx_in_reset         = status_core[0];
  assign tx_in_reset         = status_core[1];
  assign sdr_in_reset        = status_core[2];
  assign pll_sdr_locked_core = status_core[3];

endmodule
