// Feature buffer bank
module feature_bank (
  input  logic        clk_core,

  // lane read port
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [71:0] read_data,

  // loader and scrubber port
  input  logic        port_enable,
  input  logic        port_write,
  input  logic [9:0]  port_address,
  input  logic [71:0] port_write_data,
  output logic [71:0] port_read_data
);

  // Leave read-write collisions undefined so that Yosys maps straight to four
  // DP16KD. The scrubber and the copy hand-over keep port A off any address
  // that port B writes in the same cycle.
  (* no_rw_check *)
  logic [71:0] memory [1024];
  logic [71:0] read_word;
  logic [71:0] port_word;

  // read port A
  always_ff @(posedge clk_core)
    if (read_enable)
      read_word <= memory[read_address];

  // register the word in fabric to cut the block output delay
  always_ff @(posedge clk_core)
    read_data <= read_word;

  // port B
  always_ff @(posedge clk_core)
    if (port_enable) begin
      if (port_write)
        memory[port_address] <= port_write_data;
      port_word <= memory[port_address];
    end

  always_ff @(posedge clk_core)
    port_read_data <= port_word;

endmodule
