// Engine placeholder
module sddmm_engine_stub (
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic        clk_tx,
  input  logic        clk_tx90,
  input  logic        rst_tx,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_sdr,
  input  logic        rst_sdr,
  input  logic        clk_cap_a,
  input  logic        rst_cap_a,
  input  logic        clk_cap_b,
  input  logic        rst_cap_b,
  input  logic        clk_osc,
  input  logic        rst_osc,

  output logic        rx_reset_request,
  output logic        sdr_reset_request,
  output logic        core_reset_request,
  input  logic        rx_in_reset,
  input  logic        tx_in_reset,
  input  logic        sdr_in_reset,
  input  logic        pll_sdr_locked,

  output logic        cap_phase_side,
  output logic        cap_phase_dir,
  output logic        cap_phase_step,
  output logic        cap_phase_load,

  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  output logic        phy_mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic        phy_reset_n,
  input  logic        phy_int_n,

  output logic        sdram_a_clk,
  output logic        sdram_a_cke,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [12:0] sdram_a_addr,
  output logic [3:0]  sdram_a_dqm,
  inout  wire  [31:0] sdram_a_dq,

  output logic        sdram_b_clk,
  output logic        sdram_b_cke,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [12:0] sdram_b_addr,
  output logic [3:0]  sdram_b_dqm,
  inout  wire  [31:0] sdram_b_dq,

  output logic        flash_sck,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,

  output logic        programn_low,
  output logic [5:0]  led
);

  // Hold every external device idle and leave both DQ buses undriven
  assign rx_reset_request   = 1'b0;
  assign sdr_reset_request  = 1'b0;
  assign core_reset_request = 1'b0;

  assign cap_phase_side = 1'b0;
  assign cap_phase_dir  = 1'b0;
  assign cap_phase_step = 1'b0;
  assign cap_phase_load = 1'b0;

  assign rgmii_txc    = 1'b0;
  assign rgmii_tx_ctl = 1'b0;
  assign rgmii_txd    = 4'h0;

  assign phy_mdc     = 1'b0;
  assign mdio_out    = 1'b0;
  assign mdio_oe     = 1'b0;
  assign phy_reset_n = 1'b0;

  assign sdram_a_clk   = 1'b0;
  assign sdram_a_cke   = 1'b0;
  assign sdram_a_cs_n  = 1'b1;
  assign sdram_a_ras_n = 1'b1;
  assign sdram_a_cas_n = 1'b1;
  assign sdram_a_we_n  = 1'b1;
  assign sdram_a_ba    = 2'b00;
  assign sdram_a_addr  = 13'h0000;
  assign sdram_a_dqm   = 4'hf;

  assign sdram_b_clk   = 1'b0;
  assign sdram_b_cke   = 1'b0;
  assign sdram_b_cs_n  = 1'b1;
  assign sdram_b_ras_n = 1'b1;
  assign sdram_b_cas_n = 1'b1;
  assign sdram_b_we_n  = 1'b1;
  assign sdram_b_ba    = 2'b00;
  assign sdram_b_addr  = 13'h0000;
  assign sdram_b_dqm   = 4'hf;

  assign flash_sck  = 1'b0;
  assign flash_cs_n = 1'b1;
  assign flash_mosi = 1'b0;

  assign programn_low = 1'b0;

  // Blink one LED for each clock domain so that every clock and reset
  // stays in the netlist for packing and timing.
  logic [23:0] count_core;
  logic [23:0] count_sdr;
  logic [23:0] count_tx;
  logic [23:0] count_rx;
  logic [23:0] count_cap_a;
  logic [23:0] count_cap_b;
  logic [15:0] count_osc;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      count_core <= '0;
    else
      count_core <= count_core + 24'd1;
  end

  always_ff @(posedge clk_sdr) begin
    if (rst_sdr)
      count_sdr <= '0;
    else
      count_sdr <= count_sdr + 24'd1;
  end

  always_ff @(posedge clk_tx) begin
    if (rst_tx)
      count_tx <= '0;
    else
      count_tx <= count_tx + 24'd1;
  end

  always_ff @(posedge clk_rx) begin
    if (rst_rx)
      count_rx <= '0;
    else
      count_rx <= count_rx + 24'd1;
  end

  always_ff @(posedge clk_cap_a) begin
    if (rst_cap_a)
      count_cap_a <= '0;
    else
      count_cap_a <= count_cap_a + 24'd1;
  end

  always_ff @(posedge clk_cap_b) begin
    if (rst_cap_b)
      count_cap_b <= '0;
    else
      count_cap_b <= count_cap_b + 24'd1;
  end

  always_ff @(posedge clk_osc) begin
    if (rst_osc)
      count_osc <= '0;
    else
      count_osc <= count_osc + 16'd1;
  end

  assign led = {count_osc[15], count_cap_a[23] ^ count_cap_b[23], count_rx[23], count_tx[23],
                count_sdr[23], count_core[23] ^ rx_in_reset ^ tx_in_reset ^
                sdr_in_reset ^ pll_sdr_locked};

  // Inputs that only the real engine reads
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{clk_tx90, rgmii_rx_ctl, rgmii_rxd, mdio_in, phy_int_n,
                    flash_miso, sdram_a_dq, sdram_b_dq};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
