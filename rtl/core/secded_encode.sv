// SECDED check-bit encoder
module secded_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Hsiao (72,64) columns: the 56 weight-3 bytes in ascending order, then
  // eight weight-5 bytes formed as the complement of 0x07 rotated left by k.
  function automatic logic [511:0] hsiao_columns();
    logic [511:0] columns;
    logic [7:0]   rotated;
    logic [7:0]   candidate;
    int           found;
    columns = '0;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      candidate = 8'(value);
      if ($countones(candidate) == 3) begin
        columns[8*found +: 8] = candidate;
        found++;
      end
    end
    for (int k = 0; k < 8; k++) begin
      rotated = (8'h07 << k) | (8'h07 >> (8 - k));
      columns[8*(56 + k) +: 8] = ~rotated;
    end
    return columns;
  endfunction

  localparam logic [511:0] COLUMNS = hsiao_columns();

  function automatic logic [63:0] row_mask(input int row);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++)
      mask[i] = COLUMNS[8*i + row];
    return mask;
  endfunction

  // form each check bit from its row
  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam logic [63:0] MASK = row_mask(row);

    assign check[row] = ^(data & MASK);
  end

endmodule
