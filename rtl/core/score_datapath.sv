// Scoring datapath
module score_datapath
  import sddmm_pkg::*;
#(
  parameter int ISSUE_READ_LATENCY = 0
) (
  input  logic                          clk_core,
  input  logic                          rst,
  input  logic                          rst_next,

  // starts and bank reads from the issue unit
  input  logic [1:0]                    start_valid,
  input  logic [7:0]                    start_lane,
  input  logic [2*ENTRY_BITS-1:0]       start_entry,
  input  logic [BANKS-1:0]              user_bank_read,
  input  logic [BANKS*10-1:0]           user_bank_addr,
  input  logic [BANKS-1:0]              item_bank_read,
  input  logic [BANKS*10-1:0]           item_bank_addr,
  input  logic signed [SCORE_BITS-1:0]  threshold,

  // residual scoring, pass copies that hold for the whole pass
  input  logic [SHIFT_CODE_BITS-1:0]    residual_shift,
  input  logic signed [SCALE_BITS-1:0]  residual_scale,
  input  logic [RESIDUAL_THRESHOLD_BITS-1:0] residual_threshold,
  input  logic                          residual_flag_enable,

  // user loader
  input  logic                          user_load_valid,
  output logic                          user_load_ready,
  input  logic                          user_load_copy,
  input  logic [INDEX_BITS-1:0]         user_load_vector,
  input  logic [2:0]                    user_load_word,
  input  logic [DATA_BITS-1:0]          user_load_data,

  // item loader
  input  logic                          item_load_valid,
  output logic                          item_load_ready,
  input  logic                          item_load_copy,
  input  logic [INDEX_BITS-1:0]         item_load_vector,
  input  logic [2:0]                    item_load_word,
  input  logic [DATA_BITS-1:0]          item_load_data,

  // user scrubber
  input  logic                          user_scrub_valid,
  output logic                          user_scrub_ready,
  input  logic                          user_scrub_inject,
  input  logic [3:0]                    user_scrub_bank,
  input  logic [9:0]                    user_scrub_addr,
  input  logic [WORD_BITS-1:0]          user_scrub_mask,
  output logic                          user_scrub_done,
  output logic [1:0]                    user_scrub_status,
  output logic [CHECK_BITS-1:0]         user_scrub_syndrome,
  output logic [DATA_BITS-1:0]          user_scrub_data,

  // item scrubber
  input  logic                          item_scrub_valid,
  output logic                          item_scrub_ready,
  input  logic                          item_scrub_inject,
  input  logic [3:0]                    item_scrub_bank,
  input  logic [9:0]                    item_scrub_addr,
  input  logic [WORD_BITS-1:0]          item_scrub_mask,
  output logic                          item_scrub_done,
  output logic [1:0]                    item_scrub_status,
  output logic [CHECK_BITS-1:0]         item_scrub_syndrome,
  output logic [DATA_BITS-1:0]          item_scrub_data,

  // results, one per issue port
  output logic [1:0]                    result_valid,
  output logic [1:0]                    result_poisoned,
  output logic [1:0]                    result_flagged,
  output logic [2*SCORE_BITS-1:0]       result_score,
  output logic [2*ENTRY_BITS-1:0]       result_entry,
  output logic [2*SQUARE_BITS-1:0]      result_square,
  output logic [1:0]                    result_user_fault,
  output logic [7:0]                    result_user_bank,
  output logic [19:0]                   result_user_addr,
  output logic [1:0]                    result_item_fault,
  output logic [7:0]                    result_item_bank,
  output logic [19:0]                   result_item_addr
);

  // Delays from a start output: crossbar select load, first word at the lane
  // input, lane result and result port register. Bank reads take three
  // cycles, the crossbar one and a lane 13 + RESIDUAL_CYCLES from its input
  // port, its input register included. The gathered results take one more
  // cycle for the residual compare.
  localparam int LOAD_TAP   = ISSUE_READ_LATENCY + 2;
  localparam int START_TAP  = ISSUE_READ_LATENCY + 4;
  localparam int GATHER_TAP = ISSUE_READ_LATENCY + 17 + RESIDUAL_CYCLES;
  localparam int RESULT_TAP = GATHER_TAP + 1;

  localparam int USER_LSB   = ENTRY_EDGE_LSB + EDGE_USER_LSB;
  localparam int ITEM_LSB   = ENTRY_EDGE_LSB + EDGE_ITEM_LSB;
  localparam int RATING_LSB = ENTRY_EDGE_LSB + EDGE_SPARE_LSB;

  logic [GATHER_TAP:1][1:0]              valid_line;
  logic [START_TAP-1:1][7:0]             lane_line;
  logic [RESULT_TAP:1][2*ENTRY_BITS-1:0] entry_line;

  logic [LANES-1:0]                 user_load, item_load, lane_start, lane_port;
  logic [SPARE_BITS-1:0]            lane_rating [LANES];
  logic [LANES*4-1:0]               user_load_bank, item_load_bank;
  logic [BANKS*WORD_BITS-1:0]       user_bank_data, item_bank_data;
  logic [LANES*WORD_BITS-1:0]       user_lane_data, item_lane_data;

  logic [SHIFT_CODE_BITS-1:0]       shift_code;
  logic signed [SCALE_BITS-1:0]     scale;
  logic [SQUARE_BITS-1:0]           square_limit;
  logic                             square_check;

  logic [LANES-1:0]                 lane_valid, lane_result_port, lane_flagged;
  logic [LANES*SCORE_BITS-1:0]      lane_score;
  logic [LANES-1:0]                 lane_user_fault, lane_item_fault;
  logic [LANES*3-1:0]               lane_user_word, lane_item_word;
  logic [LANES*SQUARE_BITS-1:0]     lane_square;

  // Register the residual configuration once before it fans out to the
  // lanes. A threshold of 2^34 or more is never reached.
  always_ff @(posedge clk_core) begin
    shift_code   <= residual_shift;
    scale        <= residual_scale;
    square_limit <= residual_threshold[SQUARE_BITS-1:0];
    square_check <= residual_flag_enable
                    && residual_threshold[RESIDUAL_THRESHOLD_BITS-1:SQUARE_BITS] == '0;
  end

  // delay the start bus
  always_ff @(posedge clk_core) begin
    if (rst)
      valid_line <= '0;
    else
      valid_line <= {valid_line[GATHER_TAP-1:1], start_valid};
    lane_line  <= {lane_line[START_TAP-2:1], start_lane};
    entry_line <= {entry_line[RESULT_TAP-1:1], start_entry};
  end

  // Decode crossbar loads and lane starts. The loads are decoded a cycle
  // early into registers, since they fan out to the four slices of each
  // crossbar side, which sit next to their block RAMs across the die.
  always_ff @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        user_load[l] <= 1'b0;
        item_load[l] <= 1'b0;
      end else begin
        user_load[l] <= 1'b0;
        item_load[l] <= 1'b0;
      end
      for (int p = 0; p < 2; p++) begin
        if (valid_line[LOAD_TAP-1][p] && (lane_line[LOAD_TAP-1][4*p +: 4] == 4'(l))) begin
          if (!rst) begin
            user_load[l] <= 1'b1;
            item_load[l] <= 1'b1;
          end
          user_load_bank[4*l +: 4] <= entry_line[LOAD_TAP-1][ENTRY_BITS*p + USER_LSB +: 4];
          item_load_bank[4*l +: 4] <= entry_line[LOAD_TAP-1][ENTRY_BITS*p + ITEM_LSB +: 4];
        end
      end
    end
  end

  // The lane starts are decoded a cycle early too, because they cross the
  // die to the lanes' input registers. Each lane takes the port and the
  // rating of its edge with the start.
  always_ff @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      lane_start[l] <= 1'b0;
      for (int p = 0; p < 2; p++)
        if (valid_line[START_TAP-1][p] && (lane_line[START_TAP-1][4*p +: 4] == 4'(l))) begin
          if (!rst)
            lane_start[l] <= 1'b1;
          lane_port[l]   <= 1'(p);
          lane_rating[l] <= entry_line[START_TAP-1][ENTRY_BITS*p + RATING_LSB +: SPARE_BITS];
        end
    end
  end

  // user side
  feature_side user_side (
    .clk_core       (clk_core),
    .rst            (rst),
    .rst_next       (rst_next),
    .bank_read      (user_bank_read),
    .bank_addr      (user_bank_addr),
    .bank_data      (user_bank_data),
    .load_valid     (user_load_valid),
    .load_ready     (user_load_ready),
    .load_copy      (user_load_copy),
    .load_vector    (user_load_vector),
    .load_word      (user_load_word),
    .load_data      (user_load_data),
    .scrub_valid    (user_scrub_valid),
    .scrub_ready    (user_scrub_ready),
    .scrub_inject   (user_scrub_inject),
    .scrub_bank     (user_scrub_bank),
    .scrub_addr     (user_scrub_addr),
    .scrub_mask     (user_scrub_mask),
    .scrub_done     (user_scrub_done),
    .scrub_status   (user_scrub_status),
    .scrub_syndrome (user_scrub_syndrome),
    .scrub_data     (user_scrub_data)
  );

  lane_crossbar user_crossbar (
    .clk_core  (clk_core),
    .rst       (rst),
    .load      (user_load),
    .load_bank (user_load_bank),
    .bank_data (user_bank_data),
    .lane_data (user_lane_data)
  );

  // item side
  feature_side item_side (
    .clk_core       (clk_core),
    .rst            (rst),
    .rst_next       (rst_next),
    .bank_read      (item_bank_read),
    .bank_addr      (item_bank_addr),
    .bank_data      (item_bank_data),
    .load_valid     (item_load_valid),
    .load_ready     (item_load_ready),
    .load_copy      (item_load_copy),
    .load_vector    (item_load_vector),
    .load_word      (item_load_word),
    .load_data      (item_load_data),
    .scrub_valid    (item_scrub_valid),
    .scrub_ready    (item_scrub_ready),
    .scrub_inject   (item_scrub_inject),
    .scrub_bank     (item_scrub_bank),
    .scrub_addr     (item_scrub_addr),
    .scrub_mask     (item_scrub_mask),
    .scrub_done     (item_scrub_done),
    .scrub_status   (item_scrub_status),
    .scrub_syndrome (item_scrub_syndrome),
    .scrub_data     (item_scrub_data)
  );

  lane_crossbar item_crossbar (
    .clk_core  (clk_core),
    .rst       (rst),
    .load      (item_load),
    .load_bank (item_load_bank),
    .bank_data (item_bank_data),
    .lane_data (item_lane_data)
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    score_lane lane (
      .clk_core        (clk_core),
      .rst             (rst),
      .start           (lane_start[l]),
      .start_port      (lane_port[l]),
      .rating          (lane_rating[l]),
      .user_word       (user_lane_data[WORD_BITS*l +: WORD_BITS]),
      .item_word       (item_lane_data[WORD_BITS*l +: WORD_BITS]),
      .threshold       (threshold),
      .residual_shift  (shift_code),
      .residual_scale  (scale),
      .result_valid    (lane_valid[l]),
      .result_port     (lane_result_port[l]),
      .result_flagged  (lane_flagged[l]),
      .result_score    (lane_score[SCORE_BITS*l +: SCORE_BITS]),
      .user_fault      (lane_user_fault[l]),
      .user_fault_word (lane_user_word[3*l +: 3]),
      .item_fault      (lane_item_fault[l]),
      .item_fault_word (lane_item_word[3*l +: 3]),
      .result_square   (lane_square[SQUARE_BITS*l +: SQUARE_BITS])
    );
  end

  // Gather each issue port with an AND-OR over the lanes, since a lane
  // drives zeros outside its result cycle and names the port of its edge.
  // The entry comes from the start bus delay, so the lanes carry no entry of
  // their own.
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic                   lanes_valid, lanes_flagged, lanes_user_fault, lanes_item_fault;
    logic [SCORE_BITS-1:0]  lanes_score;
    logic [2:0]             lanes_user_word, lanes_item_word;
    logic [SQUARE_BITS-1:0] lanes_square;

    logic                   valid, flagged, user_fault, item_fault;
    logic [SCORE_BITS-1:0]  score;
    logic [2:0]             user_word, item_word;
    logic [SQUARE_BITS-1:0] square;

    logic [ENTRY_BITS-1:0]  entry;
    logic [INDEX_BITS-1:0]  user_index, item_index;

    // merge the lane outputs of the port
    always_comb begin
      lanes_valid      = 1'b0;
      lanes_flagged    = 1'b0;
      lanes_user_fault = 1'b0;
      lanes_item_fault = 1'b0;
      lanes_score      = '0;
      lanes_user_word  = '0;
      lanes_item_word  = '0;
      lanes_square     = '0;
      for (int l = 0; l < LANES; l++)
        if (lane_result_port[l] == 1'(p)) begin
          lanes_valid      |= lane_valid[l];
          lanes_flagged    |= lane_flagged[l];
          lanes_user_fault |= lane_user_fault[l];
          lanes_item_fault |= lane_item_fault[l];
          lanes_score      |= lane_score[SCORE_BITS*l +: SCORE_BITS];
          lanes_user_word  |= lane_user_word[3*l +: 3];
          lanes_item_word  |= lane_item_word[3*l +: 3];
          lanes_square     |= lane_square[SQUARE_BITS*l +: SQUARE_BITS];
        end
    end

    // register the gathered result
    always_ff @(posedge clk_core) begin
      if (rst)
        valid <= 1'b0;
      else
        valid <= valid_line[GATHER_TAP][p] && lanes_valid;
      flagged    <= lanes_flagged;
      user_fault <= lanes_user_fault;
      item_fault <= lanes_item_fault;
      score      <= lanes_score;
      user_word  <= lanes_user_word;
      item_word  <= lanes_item_word;
      square     <= lanes_square;
    end

    assign entry      = entry_line[RESULT_TAP][ENTRY_BITS*p +: ENTRY_BITS];
    assign user_index = entry[USER_LSB +: INDEX_BITS];
    assign item_index = entry[ITEM_LSB +: INDEX_BITS];

    // compare the square and register the port
    always_ff @(posedge clk_core) begin
      if (rst)
        result_valid[p] <= 1'b0;
      else
        result_valid[p] <= valid;
      result_flagged[p]                           <= flagged || (square_check && square >= square_limit);
      result_poisoned[p]                          <= user_fault || item_fault;
      result_score[SCORE_BITS*p +: SCORE_BITS]    <= score;
      result_square[SQUARE_BITS*p +: SQUARE_BITS] <= square;
      result_entry[ENTRY_BITS*p +: ENTRY_BITS]    <= entry;
      result_user_fault[p]                        <= user_fault;
      result_user_bank[4*p +: 4]                  <= user_index[3:0] + 4'(user_word);
      result_user_addr[10*p +: 10]                <= {entry[ENTRY_UCOPY], user_index[9:4], user_word};
      result_item_fault[p]                        <= item_fault;
      result_item_bank[4*p +: 4]                  <= item_index[3:0] + 4'(item_word);
      result_item_addr[10*p +: 10]                <= {entry[ENTRY_ICOPY], item_index[9:4], item_word};
    end
  end

endmodule
