// Crossbar side with registered ports
module lane_crossbar_ooc
  import sddmm_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst,
  input  logic [LANES-1:0]            load,
  input  logic [LANES*4-1:0]          load_bank,
  input  logic [BANKS*WORD_BITS-1:0]  bank_data,
  output logic [LANES*WORD_BITS-1:0]  lane_data
);

  logic                        unit_rst;
  logic [LANES-1:0]            unit_load;
  logic [LANES*4-1:0]          unit_load_bank;
  logic [BANKS*WORD_BITS-1:0]  unit_bank_data;
  logic [LANES*WORD_BITS-1:0]  unit_lane_data;

  // register the inputs
  always_ff @(posedge clk_core) begin
    unit_rst       <= rst;
    unit_load      <= load;
    unit_load_bank <= load_bank;
    unit_bank_data <= bank_data;
  end

  lane_crossbar unit (
    .clk_core  (clk_core),
    .rst       (unit_rst),
    .load      (unit_load),
    .load_bank (unit_load_bank),
    .bank_data (unit_bank_data),
    .lane_data (unit_lane_data)
  );

  // register the outputs
  always_ff @(posedge clk_core)
    lane_data <= unit_lane_data;

endmodule
