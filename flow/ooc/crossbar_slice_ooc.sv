// Crossbar slice with registered ports
module crossbar_slice_ooc
  import sddmm_pkg::*;
#(
  parameter int WIDTH = WORD_BITS / 4
) (
  input  logic                    clk_core,
  input  logic                    rst,
  input  logic [LANES-1:0]        load,
  input  logic [LANES*4-1:0]      load_bank,
  input  logic [BANKS*WIDTH-1:0]  bank_data,
  output logic [LANES*WIDTH-1:0]  lane_data
);

  logic                    unit_rst;
  logic [LANES-1:0]        unit_load;
  logic [LANES*4-1:0]      unit_load_bank;
  logic [BANKS*WIDTH-1:0]  unit_bank_data;
  logic [LANES*WIDTH-1:0]  unit_lane_data;

  // register the inputs
  always_ff @(posedge clk_core) begin
    unit_rst       <= rst;
    unit_load      <= load;
    unit_load_bank <= load_bank;
    unit_bank_data <= bank_data;
  end

  crossbar_slice #(
    .SLICE (0),
    .WIDTH (WIDTH)
  ) unit (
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
