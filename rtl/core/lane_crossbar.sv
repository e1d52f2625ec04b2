// Bank to lane crossbar, one side
//
// The crossbar is built as four bit slices, one for each block RAM column of
// the banks (see crossbar_slice). The slices together behave as one 16-to-12
// mux of 72-bit words with a one-cycle register, the select of each lane
// loaded with its first bank and rotated by one bank a cycle.
module lane_crossbar
  import sddmm_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst,
  input  logic [LANES-1:0]            load,
  input  logic [LANES*4-1:0]          load_bank,
  input  logic [BANKS*WORD_BITS-1:0]  bank_data,
  output logic [LANES*WORD_BITS-1:0]  lane_data
);

  localparam int SLICES     = 4;
  localparam int SLICE_BITS = WORD_BITS / SLICES;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic [BANKS*SLICE_BITS-1:0] slice_in;
    logic [LANES*SLICE_BITS-1:0] slice_out;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign slice_in[SLICE_BITS*b +: SLICE_BITS] = bank_data[WORD_BITS*b + SLICE_BITS*k +: SLICE_BITS];
    end

    crossbar_slice #(
      .SLICE (k),
      .WIDTH (SLICE_BITS)
    ) u_slice (
      .clk_core  (clk_core),
      .rst       (rst),
      .load      (load),
      .load_bank (load_bank),
      .bank_data (slice_in),
      .lane_data (slice_out)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_data[WORD_BITS*l + SLICE_BITS*k +: SLICE_BITS] = slice_out[SLICE_BITS*l +: SLICE_BITS];
    end
  end

endmodule
