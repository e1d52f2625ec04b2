// PFUMX simulation model
module PFUMX (
  input  ALUT,
  input  BLUT,
  input  C0,
  output Z
);

  assign Z = C0 ? ALUT : BLUT;

endmodule
