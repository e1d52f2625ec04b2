// Long and short register paths
module path_pair (
  input  logic       clk,
  input  logic [7:0] a,
  input  logic [7:0] b,
  input  logic       d,
  output logic       long_q,
  output logic       short_q
);

  logic [7:0] a_q;
  logic [7:0] b_q;
  logic [7:0] sum;
  logic [7:0] mixed;
  logic [7:0] folded;
  logic       d_q;

  // chain three adders and a compare
  always_comb begin
    sum    = a_q + b_q;
    mixed  = (sum ^ {a_q[3:0], b_q[7:4]}) + (a_q - b_q);
    folded = (mixed ^ {mixed[0], mixed[7:1]}) + sum;
  end

  always_ff @(posedge clk) begin
    a_q     <= a;
    b_q     <= b;
    long_q  <= folded > (a_q ^ b_q);
    d_q     <= d;
    short_q <= d_q;
  end

endmodule
