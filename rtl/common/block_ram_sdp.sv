// One DP16KD block as a simple dual-port memory of 1024 x 18: port A writes,
// port B reads
module block_ram_sdp #(
  // "OUTREG" reads through the block's output register, "NOREG" without it
  parameter string READ_REGMODE = "OUTREG"
) (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [9:0]  write_row,
  input  logic [17:0] write_data,

  input  logic        read_clk,
  input  logic        read_enable,
  input  logic        read_register_enable,
  input  logic [9:0]  read_row,
  output logic [17:0] read_data
);

  // Port A only writes, so its output is not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] write_port_out;
  /* verilator lint_on UNUSEDSIGNAL */

  DP16KD #(
    .DATA_WIDTH_A        (18),
    .DATA_WIDTH_B        (18),
    .REGMODE_A           ("NOREG"),
    .REGMODE_B           (READ_REGMODE),
    .CSDECODE_A          ("0b000"),
    .CSDECODE_B          ("0b000"),
    .WRITEMODE_A         ("NORMAL"),
    .WRITEMODE_B         ("NORMAL"),
    .GSR                 ("DISABLED"),
    .RESETMODE           ("SYNC"),
    .ASYNC_RESET_RELEASE ("SYNC"),
    .INIT_DATA           ("STATIC")
  ) memory (
    // port A, writes of both bytes together
    .CLKA  (write_clk),
    .CEA   (write_enable),
    .OCEA  (1'b0),
    .WEA   (1'b1),
    .RSTA  (1'b0),
    .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
    .ADA13 (write_row[9]), .ADA12 (write_row[8]), .ADA11 (write_row[7]),
    .ADA10 (write_row[6]), .ADA9  (write_row[5]), .ADA8  (write_row[4]),
    .ADA7  (write_row[3]), .ADA6  (write_row[2]), .ADA5  (write_row[1]),
    .ADA4  (write_row[0]), .ADA3  (1'b0), .ADA2 (1'b0), .ADA1 (1'b1), .ADA0 (1'b1),
    .DIA17 (write_data[17]), .DIA16 (write_data[16]), .DIA15 (write_data[15]),
    .DIA14 (write_data[14]), .DIA13 (write_data[13]), .DIA12 (write_data[12]),
    .DIA11 (write_data[11]), .DIA10 (write_data[10]), .DIA9  (write_data[9]),
    .DIA8  (write_data[8]),  .DIA7  (write_data[7]),  .DIA6  (write_data[6]),
    .DIA5  (write_data[5]),  .DIA4  (write_data[4]),  .DIA3  (write_data[3]),
    .DIA2  (write_data[2]),  .DIA1  (write_data[1]),  .DIA0  (write_data[0]),
    .DOA17 (write_port_out[17]), .DOA16 (write_port_out[16]), .DOA15 (write_port_out[15]),
    .DOA14 (write_port_out[14]), .DOA13 (write_port_out[13]), .DOA12 (write_port_out[12]),
    .DOA11 (write_port_out[11]), .DOA10 (write_port_out[10]), .DOA9  (write_port_out[9]),
    .DOA8  (write_port_out[8]),  .DOA7  (write_port_out[7]),  .DOA6  (write_port_out[6]),
    .DOA5  (write_port_out[5]),  .DOA4  (write_port_out[4]),  .DOA3  (write_port_out[3]),
    .DOA2  (write_port_out[2]),  .DOA1  (write_port_out[1]),  .DOA0  (write_port_out[0]),

    // port B, reads
    .CLKB  (read_clk),
    .CEB   (read_enable),
    .OCEB  (read_register_enable),
    .WEB   (1'b0),
    .RSTB  (1'b0),
    .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
    .ADB13 (read_row[9]), .ADB12 (read_row[8]), .ADB11 (read_row[7]),
    .ADB10 (read_row[6]), .ADB9  (read_row[5]), .ADB8  (read_row[4]),
    .ADB7  (read_row[3]), .ADB6  (read_row[2]), .ADB5  (read_row[1]),
    .ADB4  (read_row[0]), .ADB3  (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
    .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
    .DIB11 (1'b0), .DIB10 (1'b0), .DIB9  (1'b0), .DIB8  (1'b0), .DIB7  (1'b0), .DIB6  (1'b0),
    .DIB5  (1'b0), .DIB4  (1'b0), .DIB3  (1'b0), .DIB2  (1'b0), .DIB1  (1'b0), .DIB0  (1'b0),
    .DOB17 (read_data[17]), .DOB16 (read_data[16]), .DOB15 (read_data[15]),
    .DOB14 (read_data[14]), .DOB13 (read_data[13]), .DOB12 (read_data[12]),
    .DOB11 (read_data[11]), .DOB10 (read_data[10]), .DOB9  (read_data[9]),
    .DOB8  (read_data[8]),  .DOB7  (read_data[7]),  .DOB6  (read_data[6]),
    .DOB5  (read_data[5]),  .DOB4  (read_data[4]),  .DOB3  (read_data[3]),
    .DOB2  (read_data[2]),  .DOB1  (read_data[1]),  .DOB0  (read_data[0])
  );

endmodule
