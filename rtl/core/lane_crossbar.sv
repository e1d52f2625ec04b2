// Bank to lane crossbar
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

  logic [LANES*BANKS-1:0] select;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [BANKS-1:0]     lane_select;
    logic [WORD_BITS-1:0] picked;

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
        picked = picked | (bank_data[WORD_BITS*b +: WORD_BITS] & {WORD_BITS{lane_select[b]}});
    end

    always_ff @(posedge clk_core)
      lane_data[WORD_BITS*l +: WORD_BITS] <= picked;
  end

endmodule
