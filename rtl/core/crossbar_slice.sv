// One bit slice of the bank to lane crossbar
//
// A feature bank is four block RAMs side by side, each holding 18 bits of
// the 72-bit word. Slice k of the crossbar takes block RAM k of all 16 banks
// and gives bits 18k to 18k+17 of every lane's word, so each slice sits next
// to its own 16 block RAMs and only its 12 narrow outputs cross the die. Each
// slice keeps its own copy of the lane selects for the same reason. The SLICE
// parameter makes every slice a module of its own, so synthesis keeps the
// copies apart.
//
// Each 16-to-1 select is built from the slice primitives of the device, so
// that it fills one logic tile: eight LUT4 as 2-to-1 muxes, then the PFUMX
// and L6MUX21 wide muxes, which use the tile's own wiring. Written as logic,
// synthesis gives eleven LUT4 and ten nets between them for every bit, and
// the full design did not route.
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

  // LUT4 output Z = C ? B : A
  localparam logic [15:0] SELECT_B_ON_C = 16'hCACA;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0]       bank;
    logic [WIDTH-1:0] picked;

    // The select is the lane's bank number, loaded with its first bank and
    // stepped by one bank a cycle, which is the word counter of the lane.
    always_ff @(posedge clk_core)
      if (rst)
        bank <= '0;
      else if (load[l])
        bank <= load_bank[4*l +: 4];
      else
        bank <= bank + 4'd1;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      logic [7:0] pair;
      logic [3:0] quad;
      logic [1:0] octet;

      // pick between banks 2j and 2j + 1
      for (genvar j = 0; j < 8; j++) begin : g_pair
        LUT4 #(
          .INIT (SELECT_B_ON_C)
        ) pick (
          .A (bank_data[WIDTH*(2*j) + i]),
          .B (bank_data[WIDTH*(2*j+1) + i]),
          .C (bank[0]),
          .D (1'b0),
          .Z (pair[j])
        );
      end

      // pick among four and eight banks
      for (genvar j = 0; j < 4; j++) begin : g_quad
        PFUMX pick (
          .ALUT (pair[2*j+1]),
          .BLUT (pair[2*j]),
          .C0   (bank[1]),
          .Z    (quad[j])
        );
      end

      for (genvar j = 0; j < 2; j++) begin : g_octet
        L6MUX21 pick (
          .D0 (quad[2*j]),
          .D1 (quad[2*j+1]),
          .SD (bank[2]),
          .Z  (octet[j])
        );
      end

      L6MUX21 pick_half (
        .D0 (octet[0]),
        .D1 (octet[1]),
        .SD (bank[3]),
        .Z  (picked[i])
      );
    end

    always_ff @(posedge clk_core)
      lane_data[WIDTH*l +: WIDTH] <= picked;
  end

endmodule
