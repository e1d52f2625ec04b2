// Start-up sequencer netlist testbench
`timescale 1ns/1ps
module tb_start_state;

  logic clk = 1'b0, rst = 1'b1;
  logic [1:0] command;
  logic done;
  int passed = 0, failed = 0;

  always #5 clk = ~clk;

  start_state dut (.clk, .rst, .command, .done);

  // Gather the outputs first, because Icarus 13 gives wrong results for
  // $isunknown of some concatenations
  logic [2:0] outputs;

  assign outputs = {command, done};

  // Check the outputs on every falling edge after the reset
  always @(negedge clk)
    if (!rst) begin
      if ($isunknown(outputs)) begin
        failed++;
        if (failed <= 5) $display("  FAIL at %0t: output unknown, command %b done %b", $time, command, done);
      end else begin
        passed++;
      end
    end

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (30) @(posedge clk);
    if (done !== 1'b1) begin
      failed++;
      $display("  FAIL: start-up not finished");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
