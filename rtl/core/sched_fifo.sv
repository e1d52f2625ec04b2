// Scheduler FIFO
module sched_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                         clk_core,
  input  logic                         rst,
  input  logic                         clear,

  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,

  input  logic                         pop,
  output logic [WIDTH-1:0]             head,
  output logic                         empty,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int AW = $clog2(DEPTH);

  // Read the head asynchronously. Yosys maps a shallow FIFO to distributed
  // RAM and pulls the read pointer into the block RAM of a deep one.
  logic [WIDTH-1:0] memory [DEPTH];
  logic [AW-1:0]    write_pointer;
  logic [AW-1:0]    read_pointer;

  always_ff @(posedge clk_core)
    if (push)
      memory[write_pointer] <= push_data;

  assign head  = memory[read_pointer];
  assign empty = (count == '0);

  // advance pointers
  always_ff @(posedge clk_core) begin
    if (rst || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + ($bits(count))'(push) - ($bits(count))'(pop);
    end
  end

endmodule
