// The dual-clock FIFO testbench on the FIFO that reads through block RAM
// output registers
`timescale 1ns/1ps
module tb_async_fifo_block;

  tb_async_fifo #(.BLOCK_READ(1'b1)) run ();

endmodule
