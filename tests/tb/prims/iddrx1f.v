// Behavioural model of the ECP5 IDDRX1F
`timescale 1ps/1fs
/* verilator lint_off DECLFILENAME */
module IDDRX1F (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);
  // Kept for the vendor port list, unused in the model
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";
  /* verilator lint_on UNUSEDPARAM */

  reg rise_sample;
  reg fall_sample;

  // Sample on both edges
  always @(posedge SCLK or posedge RST)
    if (RST) rise_sample <= 1'b0;
    else     rise_sample <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;

  // Present the pair on the next rising edge, rising sample in Q0
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end

endmodule
