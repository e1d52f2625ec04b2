// Registered copy of a domain reset
//
// Each large unit takes its reset through its own copy, so no reset net
// crosses the die within a cycle. Every copy of a domain's reset rises and
// falls one clock after the domain reset, in the same cycle as the others,
// so the units keep their order. The COPY parameter makes each copy a module
// of its own, so synthesis keeps the copies apart.
module reset_copy #(
  // verilator lint_off UNUSEDPARAM
  parameter int COPY = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // Power up in reset, as the domain reset does, so that no unit runs for a
  // cycle before the first clock edge reaches the copy.
  /* verilator lint_off PROCASSINIT */
  logic held = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    held <= rst_in;

  assign rst_out = held;

endmodule
