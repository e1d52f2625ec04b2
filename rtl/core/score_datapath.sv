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
  output logic [1:0]                    result_user_fault,
  output logic [7:0]                    result_user_bank,
  output logic [19:0]                   result_user_addr,
  output logic [1:0]                    result_item_fault,
  output logic [7:0]                    result_item_bank,
  output logic [19:0]                   result_item_addr
);

  // Delays from a start output: crossbar select load, first word at the lane
  // input and lane result. Bank reads take three cycles, the crossbar one and
  // a lane 13 from its input port, its input register included.
  localparam int LOAD_TAP   = ISSUE_READ_LATENCY + 2;
  localparam int START_TAP  = ISSUE_READ_LATENCY + 4;
  localparam int RESULT_TAP = ISSUE_READ_LATENCY + 17;

  localparam int USER_LSB = ENTRY_EDGE_LSB + EDGE_USER_LSB;
  localparam int ITEM_LSB = ENTRY_EDGE_LSB + EDGE_ITEM_LSB;

  logic [RESULT_TAP:1][1:0]              valid_line;
  logic [RESULT_TAP:1][7:0]              lane_line;
  logic [RESULT_TAP:1][2*ENTRY_BITS-1:0] entry_line;

  logic [LANES-1:0]                 user_load, item_load, lane_start;
  logic [LANES*4-1:0]               user_load_bank, item_load_bank;
  logic [BANKS*WORD_BITS-1:0]       user_bank_data, item_bank_data;
  logic [LANES*WORD_BITS-1:0]       user_lane_data, item_lane_data;

  logic [LANES-1:0]                 lane_valid, lane_flagged;
  logic [LANES*SCORE_BITS-1:0]      lane_score;
  logic [LANES-1:0]                 lane_user_fault, lane_item_fault;
  logic [LANES*3-1:0]               lane_user_word, lane_item_word;

  // delay the start bus
  always_ff @(posedge clk_core) begin
    if (rst)
      valid_line <= '0;
    else
      valid_line <= {valid_line[RESULT_TAP-1:1], start_valid};
    lane_line  <= {lane_line[RESULT_TAP-1:1], start_lane};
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
  // die to the lanes' input registers.
  always_ff @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      lane_start[l] <= 1'b0;
      for (int p = 0; p < 2; p++)
        if (!rst && valid_line[START_TAP-1][p] && (lane_line[START_TAP-1][4*p +: 4] == 4'(l)))
          lane_start[l] <= 1'b1;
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
      .user_word       (user_lane_data[WORD_BITS*l +: WORD_BITS]),
      .item_word       (item_lane_data[WORD_BITS*l +: WORD_BITS]),
      .threshold       (threshold),
      .result_valid    (lane_valid[l]),
      .result_flagged  (lane_flagged[l]),
      .result_score    (lane_score[SCORE_BITS*l +: SCORE_BITS]),
      .user_fault      (lane_user_fault[l]),
      .user_fault_word (lane_user_word[3*l +: 3]),
      .item_fault      (lane_item_fault[l]),
      .item_fault_word (lane_item_word[3*l +: 3])
    );
  end

  // Route each lane result to the issue port of its start. The entry comes
  // from the start bus delay, so the lanes carry no entry of their own.
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [3:0]            lane;
    logic [ENTRY_BITS-1:0] entry;
    logic [INDEX_BITS-1:0] user_index, item_index;
    logic [2:0]            user_word, item_word;

    assign lane       = lane_line[RESULT_TAP][4*p +: 4];
    assign entry      = entry_line[RESULT_TAP][ENTRY_BITS*p +: ENTRY_BITS];
    assign user_index = entry[USER_LSB +: INDEX_BITS];
    assign item_index = entry[ITEM_LSB +: INDEX_BITS];
    assign user_word  = lane_user_word[3*lane +: 3];
    assign item_word  = lane_item_word[3*lane +: 3];

    always_ff @(posedge clk_core) begin
      if (rst)
        result_valid[p] <= 1'b0;
      else
        result_valid[p] <= valid_line[RESULT_TAP][p] && lane_valid[lane];
      result_flagged[p]                    <= lane_flagged[lane];
      result_poisoned[p]                   <= lane_user_fault[lane] || lane_item_fault[lane];
      result_score[SCORE_BITS*p +: SCORE_BITS] <= lane_score[SCORE_BITS*lane +: SCORE_BITS];
      result_entry[ENTRY_BITS*p +: ENTRY_BITS] <= entry;
      result_user_fault[p]                 <= lane_user_fault[lane];
      result_user_bank[4*p +: 4]           <= user_index[3:0] + 4'(user_word);
      result_user_addr[10*p +: 10]         <= {entry[ENTRY_UCOPY], user_index[9:4], user_word};
      result_item_fault[p]                 <= lane_item_fault[lane];
      result_item_bank[4*p +: 4]           <= item_index[3:0] + 4'(item_word);
      result_item_addr[10*p +: 10]         <= {entry[ENTRY_ICOPY], item_index[9:4], item_word};
    end
  end

endmodule
