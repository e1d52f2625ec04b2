// Top-level power-up testbench
`timescale 1ns / 1ps

module tb_top_smoke;

  logic clk_ref = 1'b0;
  logic board_reset_n = 1'b0;
  logic rgmii_rxc = 1'b0;
  logic rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = 4'h0;
  logic phy_int_n = 1'b1;
  logic flash_miso = 1'b1;

  wire rgmii_txc;
  wire rgmii_tx_ctl;
  wire [3:0] rgmii_txd;
  wire phy_mdc;
  wire phy_mdio;
  wire phy_reset_n;
  wire sdram_a_clk;
  wire sdram_a_cke;
  wire sdram_a_cs_n;
  wire sdram_a_ras_n;
  wire sdram_a_cas_n;
  wire sdram_a_we_n;
  wire [1:0] sdram_a_ba;
  wire [12:0] sdram_a_addr;
  wire [3:0] sdram_a_dqm;
  wire [31:0] sdram_a_dq;
  wire sdram_b_clk;
  wire sdram_b_cke;
  wire sdram_b_cs_n;
  wire sdram_b_ras_n;
  wire sdram_b_cas_n;
  wire sdram_b_we_n;
  wire [1:0] sdram_b_ba;
  wire [12:0] sdram_b_addr;
  wire [3:0] sdram_b_dqm;
  wire [31:0] sdram_b_dq;
  wire flash_cs_n;
  wire flash_mosi;
  wire programn_drive;
  wire [5:0] led;

  // Board pull-ups
  pullup (phy_mdio);
  pullup (programn_drive);

  int passed = 0;
  int failed = 0;

  sddmm_top dut (
    .clk_ref        (clk_ref),
    .board_reset_n  (board_reset_n),
    .rgmii_rxc      (rgmii_rxc),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_txc      (rgmii_txc),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .rgmii_txd      (rgmii_txd),
    .phy_mdc        (phy_mdc),
    .phy_mdio       (phy_mdio),
    .phy_reset_n    (phy_reset_n),
    .phy_int_n      (phy_int_n),
    .sdram_a_clk    (sdram_a_clk),
    .sdram_a_cke    (sdram_a_cke),
    .sdram_a_cs_n   (sdram_a_cs_n),
    .sdram_a_ras_n  (sdram_a_ras_n),
    .sdram_a_cas_n  (sdram_a_cas_n),
    .sdram_a_we_n   (sdram_a_we_n),
    .sdram_a_ba     (sdram_a_ba),
    .sdram_a_addr   (sdram_a_addr),
    .sdram_a_dqm    (sdram_a_dqm),
    .sdram_a_dq     (sdram_a_dq),
    .sdram_b_clk    (sdram_b_clk),
    .sdram_b_cke    (sdram_b_cke),
    .sdram_b_cs_n   (sdram_b_cs_n),
    .sdram_b_ras_n  (sdram_b_ras_n),
    .sdram_b_cas_n  (sdram_b_cas_n),
    .sdram_b_we_n   (sdram_b_we_n),
    .sdram_b_ba     (sdram_b_ba),
    .sdram_b_addr   (sdram_b_addr),
    .sdram_b_dqm    (sdram_b_dqm),
    .sdram_b_dq     (sdram_b_dq),
    .flash_cs_n     (flash_cs_n),
    .flash_mosi     (flash_mosi),
    .flash_miso     (flash_miso),
    .programn_drive (programn_drive),
    .led            (led)
  );

  // Board oscillator and a PHY receive clock 50 ppm off
  always #20.0 clk_ref = !clk_ref;
  always #4.0002 rgmii_rxc = !rgmii_rxc;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Control outputs that must never be unknown once reset is over
  wire [31:0] controls = {rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc, phy_reset_n,
                          sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n,
                          sdram_a_cas_n, sdram_a_we_n,
                          sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n,
                          sdram_b_cas_n, sdram_b_we_n,
                          flash_cs_n, flash_mosi, programn_drive, led, phy_mdio};

  int unknown_samples = 0;
  logic watching = 1'b0;

  always @(posedge dut.clk_core)
    if (watching && (^controls) === 1'bx)
      unknown_samples++;

  initial begin
    $display("tb_top_smoke: board reset held");
    #2000;
    check(dut.rst_core === 1'b1 && dut.rst_sdr === 1'b1 && dut.rst_tx === 1'b1 && dut.rst_rx === 1'b1,
          "every domain in reset while the board reset is held");
    board_reset_n = 1'b1;

    $display("tb_top_smoke: waiting for lock and reset release");
    wait (dut.pll_eth_locked && dut.pll_sdr_locked);
    wait (!dut.rst_core && !dut.rst_sdr && !dut.rst_tx && !dut.rst_rx && !dut.rst_osc);
    check(1'b1, "both PLLs lock and every domain leaves reset");

    // Four-state outputs after reset
    repeat (2) @(posedge dut.clk_core);
    watching = 1'b1;
    repeat (2000) @(posedge dut.clk_core);
    check(unknown_samples == 0, $sformatf("%0d clk_core samples with an unknown control output", unknown_samples));
    check(programn_drive === 1'b1, "PROGRAMN left to its pull-up");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $stop(0);
    $finish(0);
  end

  initial begin
    #2000000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $stop(0);
  end

endmodule
