// Behavioural model of the ECP5 ODDRX1F
`timescale 1ps/1fs
/* verilator lint_off DECLFILENAME */
module ODDRX1F (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);
  // Kept for the vendor port list, unused in the model
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";
  /* verilator lint_on UNUSEDPARAM */

  reg first;
  reg second_hold;
  reg second;

  // Register both halves on the rising edge
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first       <= 1'b0;
      second_hold <= 1'b0;
    end else begin
      first       <= D0;
      second_hold <= D1;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) second <= 1'b0;
    else     second <= second_hold;

  // Drive D0 in the high phase and D1 in the low phase
  assign Q = SCLK ? first : second;

endmodule
