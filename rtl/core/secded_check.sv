// SECDED syndrome decoder
module secded_check (
  input  logic [71:0] word,
  input  logic [7:0]  syndrome,
  output logic        single_error,
  output logic        double_error,
  output logic [71:0] corrected
);

  logic [64*8-1:0]  columns;
  logic [71:0]      flip;

  // take each H column as the check byte of a one-hot data word
  for (genvar column_bit = 0; column_bit < 64; column_bit++) begin : g_column
    logic [63:0] one_hot;
    logic [7:0]  column;

    // Icarus 13 needs the genvar expressions ahead of the instance and out of
    // its port list, or it leaves them unknown.
    assign one_hot = 64'd1 << column_bit;
    assign columns[8*column_bit +: 8] = column;

    secded_encode column_encoder (
      .data  (one_hot),
      .check (column)
    );
  end

  // locate the failing bit
  always_comb begin
    for (int i = 0; i < 64; i++)
      flip[i] = (syndrome == columns[8*i +: 8]);
    for (int j = 0; j < 8; j++)
      flip[64 + j] = (syndrome == 8'(1 << j));
  end

  assign single_error = |flip;
  assign double_error = (syndrome != 8'h00) && !single_error;
  assign corrected    = word ^ flip;

endmodule
