// One bit slice of the bank to lane crossbar
//
// A feature bank is four block RAMs side by side, each holding 18 bits of
// the 72-bit word. Slice k of the crossbar takes block RAM k of all 16 banks
// and gives bits 18k to 18k+17 of every lane's word, so each slice sits next
// to its own 16 block RAMs and only its 12 narrow outputs cross the die. Each
// slice keeps its own copy of the lane selects for the same reason. The SLICE
// parameter makes every slice a module of its own, so synthesis keeps the
// copies apart.
module crossbar_slice
  import sddmm_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int SLICE = 0,
  // verilator lint_on UNUSEDPARAM
  parameter int WIDTH = 18
) (
  input  logic                    clk_core,
  input  logic                    rst,
  input  logic [LANES-1:0]        load,
  input  logic [LANES*4-1:0]      load_bank,
  input  logic [BANKS*WIDTH-1:0]  bank_data,
  output logic [LANES*WIDTH-1:0]  lane_data
);

  logic [LANES*BANKS-1:0] select;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [BANKS-1:0] lane_select;
    logic [WIDTH-1:0] picked;

    assign lane_select = select[BANKS*l +: BANKS];

    // Keep the select one-hot and rotate it by one bank a cycle, which is the
    // word counter of the lane. The mux becomes an AND-OR of depth three.
    always_ff @(posedge clk_core)
      if (rst)
        select[BANKS*l +: BANKS] <= '0;
      else if (load[l])
        select[BANKS*l +: BANKS] <= BANKS'(1) << load_bank[4*l +: 4];
      else
        select[BANKS*l +: BANKS] <= {lane_select[BANKS-2:0], lane_select[BANKS-1]};

    // select the bank word
    always_comb begin
      picked = '0;
      for (int b = 0; b < BANKS; b++)
        picked = picked | (bank_data[WIDTH*b +: WIDTH] & {WIDTH{lane_select[b]}});
    end

    always_ff @(posedge clk_core)
      lane_data[WIDTH*l +: WIDTH] <= picked;
  end

endmodule
