// OBZ behavioural model
`timescale 1ns / 1ps

module OBZ (
  input  wire I,
  input  wire T,
  output wire O
);

  assign O = T ? 1'bz : I;

endmodule
