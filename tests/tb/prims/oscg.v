// OSCG behavioural model
`timescale 1ns / 1ps

// The nominal 310 MHz base is used. The device tolerance is not modelled.
module OSCG #(
  parameter integer DIV = 128
) (
  output reg OSC
);

  initial OSC = 1'b0;

  always #(DIV * 1000.0 / 310.0 / 2.0) OSC = ~OSC;

endmodule
