// USRMCLK behavioural model
`timescale 1ns / 1ps

// The dedicated MCLK pin has no port, so a flash model in a testbench reads
// the wire mclk of this instance by its hierarchical name.
module USRMCLK (
  input wire USRMCLKI,
  input wire USRMCLKTS
);

  /* verilator lint_off UNUSEDSIGNAL */
  wire mclk;
  /* verilator lint_on UNUSEDSIGNAL */

  assign mclk = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
