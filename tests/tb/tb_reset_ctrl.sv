// Reset controller testbench
`timescale 1ns / 1ps

module tb_reset_ctrl;

  localparam int HOLD = 16;

  logic board_reset_n = 1'b0;
  logic pll_eth_locked = 1'b0;
  logic pll_sdr_locked = 1'b0;

  logic clk_rx = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_core = 1'b0;
  logic clk_sdr = 1'b0;
  logic clk_cap_a = 1'b0;
  logic clk_cap_b = 1'b0;
  logic clk_osc = 1'b0;

  logic rx_reset_request = 1'b0;
  logic sdr_reset_request = 1'b0;
  logic core_reset_request = 1'b0;

  logic rst_rx;
  logic rst_tx;
  logic rst_core;
  logic rst_sdr;
  logic rst_cap_a;
  logic rst_cap_b;
  logic rst_osc;
  logic rx_in_reset;
  logic tx_in_reset;
  logic sdr_in_reset;
  logic pll_sdr_locked_core;

  logic rx_running = 1'b1;

  int passed = 0;
  int failed = 0;

  reset_ctrl #(
    .HOLD_CYCLES (HOLD)
  ) dut (
    .board_reset_n       (board_reset_n),
    .pll_eth_locked      (pll_eth_locked),
    .pll_sdr_locked      (pll_sdr_locked),
    .clk_rx              (clk_rx),
    .clk_tx              (clk_tx),
    .clk_core            (clk_core),
    .clk_sdr             (clk_sdr),
    .clk_cap_a           (clk_cap_a),
    .clk_cap_b           (clk_cap_b),
    .clk_osc             (clk_osc),
    .rx_reset_request    (rx_reset_request),
    .sdr_reset_request   (sdr_reset_request),
    .core_reset_request  (core_reset_request),
    .rst_rx              (rst_rx),
    .rst_tx              (rst_tx),
    .rst_core            (rst_core),
    .rst_sdr             (rst_sdr),
    .rst_cap_a           (rst_cap_a),
    .rst_cap_b           (rst_cap_b),
    .rst_osc             (rst_osc),
    .rx_in_reset         (rx_in_reset),
    .tx_in_reset         (tx_in_reset),
    .sdr_in_reset        (sdr_in_reset),
    .pll_sdr_locked_core (pll_sdr_locked_core)
  );

  // Clocks, with RXC slightly off the local 125 MHz
  always #4.004 if (rx_running) clk_rx = !clk_rx;
  always #4.0 clk_tx = !clk_tx;
  always #6.667 clk_core = !clk_core;
  always #3.75 clk_sdr = !clk_sdr;
  initial begin
    #1.1;
    forever #3.75 clk_cap_a = !clk_cap_a;
  end
  initial begin
    #2.3;
    forever #3.75 clk_cap_b = !clk_cap_b;
  end
  always #206.5 clk_osc = !clk_osc;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  wire [6:0] resets = {rst_osc, rst_cap_b, rst_cap_a, rst_sdr, rst_core, rst_tx, rst_rx};

  function automatic bit in_range(input int value, input int low, input int high);
    return value >= low && value <= high;
  endfunction

  // Count clock edges from now until a reset is released
  task automatic release_cycles(input int domain, output int cycles);
    cycles = 0;
    while (resets[domain] === 1'b1) begin
      case (domain)
        0: @(posedge clk_rx);
        1: @(posedge clk_tx);
        2: @(posedge clk_core);
        3: @(posedge clk_sdr);
        4: @(posedge clk_cap_a);
        5: @(posedge clk_cap_b);
        default: @(posedge clk_osc);
      endcase
      #0.001;
      cycles++;
      if (cycles > 4 * HOLD)
        break;
    end
  endtask

  // Record any reset edge that is not on its own clock
  int unaligned_edges = 0;

  always @(posedge rst_rx)    if ($time > 0 && !(clk_rx === 1'b1))    unaligned_edges++;
  always @(posedge rst_tx)    if ($time > 0 && !(clk_tx === 1'b1))    unaligned_edges++;
  always @(posedge rst_core)  if ($time > 0 && !(clk_core === 1'b1))  unaligned_edges++;
  always @(posedge rst_sdr)   if ($time > 0 && !(clk_sdr === 1'b1))   unaligned_edges++;
  always @(posedge rst_cap_a) if ($time > 0 && !(clk_cap_a === 1'b1)) unaligned_edges++;
  always @(posedge rst_cap_b) if ($time > 0 && !(clk_cap_b === 1'b1)) unaligned_edges++;
  always @(negedge rst_rx)    if ($time > 0 && !(clk_rx === 1'b1))    unaligned_edges++;
  always @(negedge rst_tx)    if ($time > 0 && !(clk_tx === 1'b1))    unaligned_edges++;
  always @(negedge rst_core)  if ($time > 0 && !(clk_core === 1'b1))  unaligned_edges++;
  always @(negedge rst_sdr)   if ($time > 0 && !(clk_sdr === 1'b1))   unaligned_edges++;
  always @(negedge rst_cap_a) if ($time > 0 && !(clk_cap_a === 1'b1)) unaligned_edges++;
  always @(negedge rst_cap_b) if ($time > 0 && !(clk_cap_b === 1'b1)) unaligned_edges++;

  int cycles;

  initial begin
    $display("tb_reset_ctrl: power-up with board reset held");
    #50;
    check(resets === 7'h7f, "every reset asserted during board reset");

    // Release board reset with both PLLs locked
    pll_eth_locked = 1'b1;
    pll_sdr_locked = 1'b1;
    #100;
    check(resets === 7'h7f, "every reset still asserted before the board reset ends");
    board_reset_n = 1'b1;
    fork
      begin release_cycles(0, cycles); check(in_range(cycles, HOLD - 1, HOLD + 1), $sformatf("rx release after %0d cycles", cycles)); end
      begin release_cycles(1, cycles); check(in_range(cycles, HOLD - 1, HOLD + 1), $sformatf("tx release after %0d cycles", cycles)); end
      begin release_cycles(2, cycles); check(in_range(cycles, HOLD - 1, HOLD + 1), $sformatf("core release after %0d cycles", cycles)); end
      begin release_cycles(3, cycles); check(in_range(cycles, HOLD - 1, HOLD + 1), $sformatf("sdr release after %0d cycles", cycles)); end
      begin release_cycles(4, cycles); check(in_range(cycles, HOLD - 1, HOLD + 1), $sformatf("cap_a release after %0d cycles", cycles)); end
      begin release_cycles(5, cycles); check(in_range(cycles, HOLD - 1, HOLD + 1), $sformatf("cap_b release after %0d cycles", cycles)); end
      begin release_cycles(6, cycles); check(in_range(cycles, HOLD - 1, HOLD + 1), $sformatf("osc release after %0d cycles", cycles)); end
    join
    #200;
    check(resets === 7'h00, "every reset released");
    // Reduce instead of $isunknown, which Icarus 13 gets wrong on a concatenation
    check((^{resets, rx_in_reset, tx_in_reset, sdr_in_reset, pll_sdr_locked_core}) !== 1'bx,
          "status outputs known after reset");
    check({rx_in_reset, tx_in_reset, sdr_in_reset, pll_sdr_locked_core} === 4'b0001,
          "status shows every domain running");

    // Reset rx alone by request from the core
    $display("tb_reset_ctrl: rx reset by request");
    @(posedge clk_core);
    #0.5 rx_reset_request = 1'b1;
    #0.1;
    check(dut.pending[0] === 1'b1, "rx reset request is taken without waiting for a clock");
    @(posedge clk_rx);
    #0.001;
    check(rst_rx === 1'b1, "rx reset asserts on the next rx clock edge");
    #40;
    check(resets === 7'h01, "only rx is reset");
    repeat (3) @(posedge clk_core);
    #0.1;
    check(rx_in_reset === 1'b1, "core sees rx in reset");
    #0.4 rx_reset_request = 1'b0;
    release_cycles(0, cycles);
    check(in_range(cycles, HOLD - 1, HOLD + 1), $sformatf("rx request release after %0d cycles", cycles));
    repeat (3) @(posedge clk_core);
    #0.1;
    check(rx_in_reset === 1'b0, "core sees rx running again");
    check(resets === 7'h00, "no other domain was touched by the rx reset");

    // A stopped RXC keeps the rx reset asserted
    $display("tb_reset_ctrl: rx reset with RXC stopped");
    rx_running = 1'b0;
    #100;
    @(posedge clk_core);
    #0.5 rx_reset_request = 1'b1;
    #0.1;
    check(dut.pending[0] === 1'b1, "rx reset request is taken with RXC stopped");
    repeat (4) @(posedge clk_core);
    #0.5 rx_reset_request = 1'b0;
    #2000;
    check(dut.pending[0] === 1'b1, "rx reset stays pending while RXC is stopped");
    check(rx_in_reset === 1'b1, "core sees rx in reset while RXC is stopped");
    rx_running = 1'b1;
    @(posedge clk_rx);
    #0.001;
    check(rst_rx === 1'b1, "rx reset asserts on the first edge of the restarted RXC");
    release_cycles(0, cycles);
    check(in_range(cycles, HOLD - 1, HOLD + 1), $sformatf("rx release after RXC restart took %0d cycles", cycles));

    // Reset sdr alone by request, which takes both capture domains along
    $display("tb_reset_ctrl: sdr reset by request");
    @(posedge clk_core);
    #0.5 sdr_reset_request = 1'b1;
    #20;
    check(resets === 7'b0111000, "sdr and both capture domains reset, nothing else");
    repeat (3) @(posedge clk_core);
    #0.1;
    check(sdr_in_reset === 1'b1, "core sees sdr in reset");
    #0.4 sdr_reset_request = 1'b0;
    fork
      begin release_cycles(3, cycles); check(in_range(cycles, HOLD - 1, HOLD + 1), $sformatf("sdr request release after %0d cycles", cycles)); end
      begin release_cycles(4, cycles); check(in_range(cycles, HOLD - 1, HOLD + 1), $sformatf("cap_a request release after %0d cycles", cycles)); end
      begin release_cycles(5, cycles); check(in_range(cycles, HOLD - 1, HOLD + 1), $sformatf("cap_b request release after %0d cycles", cycles)); end
    join
    repeat (3) @(posedge clk_core);
    #0.1;
    check(sdr_in_reset === 1'b0, "core sees sdr running again");

    // Core soft reset from a one-cycle request
    $display("tb_reset_ctrl: core soft reset");
    @(posedge clk_core);
    #0.5 core_reset_request = 1'b1;
    @(posedge clk_core);
    #0.001;
    check(resets === 7'b0000100, "only core is reset by the soft reset");
    #0.5 core_reset_request = 1'b0;
    release_cycles(2, cycles);
    check(in_range(cycles, HOLD, HOLD + 1), $sformatf("soft reset held %0d more cycles after the request", cycles));
    check(resets === 7'h00, "soft reset leaves other domains running");

    // PLL_ETH unlock resets tx and core only
    $display("tb_reset_ctrl: PLL_ETH unlock");
    #3.3 pll_eth_locked = 1'b0;
    #20;
    check(resets === 7'b0000110, "PLL_ETH unlock resets tx and core only");
    #500 pll_eth_locked = 1'b1;
    fork
      begin release_cycles(1, cycles); check(in_range(cycles, HOLD - 1, HOLD + 1), $sformatf("tx relock release after %0d cycles", cycles)); end
      begin release_cycles(2, cycles); check(in_range(cycles, HOLD - 1, HOLD + 1), $sformatf("core relock release after %0d cycles", cycles)); end
    join

    // PLL_SDR unlock resets sdr and capture domains only
    $display("tb_reset_ctrl: PLL_SDR unlock");
    #1.7 pll_sdr_locked = 1'b0;
    #20;
    check(resets === 7'b0111000, "PLL_SDR unlock resets sdr and capture domains only");
    repeat (3) @(posedge clk_core);
    #0.1;
    check(pll_sdr_locked_core === 1'b0, "core sees PLL_SDR unlocked");
    #500 pll_sdr_locked = 1'b1;
    release_cycles(3, cycles);
    check(in_range(cycles, HOLD - 1, HOLD + 1), $sformatf("sdr relock release after %0d cycles", cycles));

    // Board reset in mid-operation
    $display("tb_reset_ctrl: board reset in operation");
    #5000;
    #0.3 board_reset_n = 1'b0;
    #0.1;
    check(dut.pending === 7'h7f, "board reset is taken by every domain at once");
    #500;
    check(resets === 7'h7f, "board reset asserts every domain");
    #300 board_reset_n = 1'b1;
    #8000;
    check(resets === 7'h00, "every domain released after board reset");

    check(unaligned_edges == 0, $sformatf("%0d reset edges away from their clock edge", unaligned_edges));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $stop(0);
    $finish(0);
  end

endmodule
