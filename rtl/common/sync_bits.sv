// Two-flop synchronizer
module sync_bits #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Power-up values are given so that handshakes built on these flops start
  // from a known state in four-state simulation; the device clears them too.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [WIDTH-1:0] meta = '0;
  (* async_reg = "true" *) logic [WIDTH-1:0] stable = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    meta   <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule
