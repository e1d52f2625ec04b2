// Lane with registered ports
module score_lane_ooc
  import sddmm_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst,
  input  logic                         start,
  input  logic                         start_port,
  input  logic [SPARE_BITS-1:0]        rating,
  input  logic [WORD_BITS-1:0]         user_word,
  input  logic [WORD_BITS-1:0]         item_word,
  input  logic signed [SCORE_BITS-1:0] threshold,
  input  logic [SHIFT_CODE_BITS-1:0]   residual_shift,
  input  logic signed [SCALE_BITS-1:0] residual_scale,
  output logic                         result_valid,
  output logic                         result_port,
  output logic                         result_flagged,
  output logic [SCORE_BITS-1:0]        result_score,
  output logic                         user_fault,
  output logic [2:0]                   user_fault_word,
  output logic                         item_fault,
  output logic [2:0]                   item_fault_word,
  output logic [SQUARE_BITS-1:0]       result_square
);

  logic                         unit_rst;
  logic                         unit_start;
  logic                         unit_start_port;
  logic [SPARE_BITS-1:0]        unit_rating;
  logic [WORD_BITS-1:0]         unit_user_word;
  logic [WORD_BITS-1:0]         unit_item_word;
  logic signed [SCORE_BITS-1:0] unit_threshold;
  logic [SHIFT_CODE_BITS-1:0]   unit_residual_shift;
  logic signed [SCALE_BITS-1:0] unit_residual_scale;
  logic                         unit_result_valid;
  logic                         unit_result_port;
  logic                         unit_result_flagged;
  logic [SCORE_BITS-1:0]        unit_result_score;
  logic                         unit_user_fault;
  logic [2:0]                   unit_user_fault_word;
  logic                         unit_item_fault;
  logic [2:0]                   unit_item_fault_word;
  logic [SQUARE_BITS-1:0]       unit_result_square;

  // register the inputs
  always_ff @(posedge clk_core) begin
    unit_rst            <= rst;
    unit_start          <= start;
    unit_start_port     <= start_port;
    unit_rating         <= rating;
    unit_user_word      <= user_word;
    unit_item_word      <= item_word;
    unit_threshold      <= threshold;
    unit_residual_shift <= residual_shift;
    unit_residual_scale <= residual_scale;
  end

  score_lane unit (
    .clk_core        (clk_core),
    .rst             (unit_rst),
    .start           (unit_start),
    .start_port      (unit_start_port),
    .rating          (unit_rating),
    .user_word       (unit_user_word),
    .item_word       (unit_item_word),
    .threshold       (unit_threshold),
    .residual_shift  (unit_residual_shift),
    .residual_scale  (unit_residual_scale),
    .result_valid    (unit_result_valid),
    .result_port     (unit_result_port),
    .result_flagged  (unit_result_flagged),
    .result_score    (unit_result_score),
    .user_fault      (unit_user_fault),
    .user_fault_word (unit_user_fault_word),
    .item_fault      (unit_item_fault),
    .item_fault_word (unit_item_fault_word),
    .result_square   (unit_result_square)
  );

  // register the outputs
  always_ff @(posedge clk_core) begin
    result_valid    <= unit_result_valid;
    result_port     <= unit_result_port;
    result_flagged  <= unit_result_flagged;
    result_score    <= unit_result_score;
    user_fault      <= unit_user_fault;
    user_fault_word <= unit_user_fault_word;
    item_fault      <= unit_item_fault;
    item_fault_word <= unit_item_fault_word;
    result_square   <= unit_result_square;
  end

endmodule
