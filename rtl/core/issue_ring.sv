// Bank read ring
module issue_ring (
  input  logic         clk_core,
  input  logic         rst,

  input  logic [1:0]   mark_valid,
  input  logic [19:0]  mark_vector,
  input  logic [1:0]   mark_copy,

  output logic [15:0]  busy_ahead,
  output logic [15:0]  bank_read,
  output logic [159:0] bank_addr
);

  logic [15:0]       read_q;
  logic [15:0]       copy_q;
  logic [15:0][5:0]  block_q;
  logic [15:0][2:0]  word_q;

  // place new marks and rotate the rest
  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 16; b++) begin
      if (mark_valid[0] && mark_vector[3:0] == 4'(b)) begin
        read_q[b]  <= 1'b1;
        copy_q[b]  <= mark_copy[0];
        block_q[b] <= mark_vector[9:4];
        word_q[b]  <= 3'd0;
      end else if (mark_valid[1] && mark_vector[13:10] == 4'(b)) begin
        read_q[b]  <= 1'b1;
        copy_q[b]  <= mark_copy[1];
        block_q[b] <= mark_vector[19:14];
        word_q[b]  <= 3'd0;
      end else begin
        read_q[b]  <= read_q[(b + 15) % 16] && word_q[(b + 15) % 16] != 3'd7;
        copy_q[b]  <= copy_q[(b + 15) % 16];
        block_q[b] <= block_q[(b + 15) % 16];
        word_q[b]  <= word_q[(b + 15) % 16] + 3'd1;
      end
    end
    if (rst)
      read_q <= '0;
  end

  // The ring holds the reads of two cycles ago, so looking three positions
  // back gives the banks taken in the next cycle.
  always_comb begin
    for (int b = 0; b < 16; b++)
      busy_ahead[b] = read_q[(b + 13) % 16] && word_q[(b + 13) % 16] <= 3'd4;
  end

  // drive the bank commands straight from the ring
  always_comb begin
    bank_read = read_q;
    for (int b = 0; b < 16; b++)
      bank_addr[b*10 +: 10] = {copy_q[b], block_q[b], word_q[b]};
  end

endmodule
