// Result path block RAM
module result_ram #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 256
) (
  input  logic                     clk_core,

  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data,

  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data
);

  // Leave read-write collisions undefined so that Yosys maps to one
  // pseudo-dual-port DP16KD. Every user forwards the word it writes in the
  // cycle of a read of the same address.
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] read_word;

  always_ff @(posedge clk_core)
    if (read_enable)
      read_word <= memory[read_address];

  // Register the word in fabric to cut the block output delay, so data
  // follows a read by two cycles.
  always_ff @(posedge clk_core)
    read_data <= read_word;

  always_ff @(posedge clk_core)
    if (write_enable)
      memory[write_address] <= write_data;

endmodule
