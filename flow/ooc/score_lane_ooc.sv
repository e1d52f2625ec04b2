// Lane with registered ports
module score_lane_ooc
  import sddmm_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst,
  input  logic                         start,
  input  logic [WORD_BITS-1:0]         user_word,
  input  logic [WORD_BITS-1:0]         item_word,
  input  logic signed [SCORE_BITS-1:0] threshold,
  output logic                         result_valid,
  output logic                         result_flagged,
  output logic signed [SCORE_BITS-1:0] result_score,
  output logic                         user_fault,
  output logic [2:0]                   user_fault_word,
  output logic                         item_fault,
  output logic [2:0]                   item_fault_word
);

  logic                         unit_rst;
  logic                         unit_start;
  logic [WORD_BITS-1:0]         unit_user_word;
  logic [WORD_BITS-1:0]         unit_item_word;
  logic signed [SCORE_BITS-1:0] unit_threshold;
  logic                         unit_result_valid;
  logic                         unit_result_flagged;
  logic signed [SCORE_BITS-1:0] unit_result_score;
  logic                         unit_user_fault;
  logic [2:0]                   unit_user_fault_word;
  logic                         unit_item_fault;
  logic [2:0]                   unit_item_fault_word;

  // register the inputs
  always_ff @(posedge clk_core) begin
    unit_rst       <= rst;
    unit_start     <= start;
    unit_user_word <= user_word;
    unit_item_word <= item_word;
    unit_threshold <= threshold;
  end

  score_lane unit (
    .clk_core        (clk_core),
    .rst             (unit_rst),
    .start           (unit_start),
    .user_word       (unit_user_word),
    .item_word       (unit_item_word),
    .threshold       (unit_threshold),
    .result_valid    (unit_result_valid),
    .result_flagged  (unit_result_flagged),
    .result_score    (unit_result_score),
    .user_fault      (unit_user_fault),
    .user_fault_word (unit_user_fault_word),
    .item_fault      (unit_item_fault),
    .item_fault_word (unit_item_fault_word)
  );

  // register the outputs
  always_ff @(posedge clk_core) begin
    result_valid    <= unit_result_valid;
    result_flagged  <= unit_result_flagged;
    result_score    <= unit_result_score;
    user_fault      <= unit_user_fault;
    user_fault_word <= unit_user_fault_word;
    item_fault      <= unit_item_fault;
    item_fault_word <= unit_item_fault_word;
  end

endmodule
