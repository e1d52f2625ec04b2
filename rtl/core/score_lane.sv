// Dot-product lane
module score_lane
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

  logic                       first_word;
  logic [WORD_BITS-1:0]       user_operand, item_operand;
  logic                       active;
  logic [2:0]                 count;
  logic                       in_valid;
  logic [2:0]                 in_index;
  logic [CHECK_BITS-1:0]      user_recomputed;
  logic [CHECK_BITS-1:0]      item_recomputed;

  logic                       valid1, valid2, valid3, done4;
  logic [2:0]                 index1, index2, index3;
  logic                       user_bad1, user_bad2, user_bad3;
  logic                       item_bad1, item_bad2, item_bad3;
  logic signed [16:0]         pair_sum [4], pair_held [4];
  logic signed [18:0]         word_sum;
  logic signed [SCORE_BITS-1:0] score, accumulated;
  logic                       user_failed, item_failed;
  logic [2:0]                 user_failed_word, item_failed_word;
  logic                       final_word;

  logic                       held_flagged, late_flagged;
  logic signed [SCORE_BITS-1:0] held_score, late_score;
  logic                       held_user_fault, late_user_fault;
  logic [2:0]                 held_user_word, late_user_word;
  logic                       held_item_fault, late_item_fault;
  logic [2:0]                 held_item_word, late_item_word;

  logic [SPARE_BITS-1:0]      edge_rating [3];
  logic [2:0]                 edge_port;
  logic [8:0]                 residual_step;
  logic signed [17:0]         shifted;
  logic [SHIFT_CODE_BITS-1:0] shifts_left;
  logic signed [17:0]         scaled;
  logic signed [18:0]         difference;
  logic                       overflow;
  logic signed [17:0]         residual;
  logic                       present;

  // The product is below 2^33 in magnitude, so bits 35:34 repeat bit 33,
  // and the square is below 2^34
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]                scale_product, square_product;
  logic                       scale_signed, square_signed;
  logic [17:0]                scale_operand_a, scale_operand_b;
  logic [17:0]                square_operand_a, square_operand_b;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the words and the start at the lane input, because the crossbar
  // slices sit beside their block RAMs and their outputs cross the die to the
  // multiplier rows. The multiplier operands are registered inside the
  // MULT18X18D blocks, and these fabric copies feed only the syndrome check.
  always_ff @(posedge clk_core) begin
    if (rst)
      first_word <= 1'b0;
    else
      first_word <= start;
    user_operand <= user_word;
    item_operand <= item_word;
  end

  // count the eight words
  always_ff @(posedge clk_core)
    if (rst) begin
      active <= 1'b0;
      count  <= 3'd0;
    end else if (first_word) begin
      active <= 1'b1;
      count  <= 3'd1;
    end else if (active) begin
      count <= count + 3'd1;
      if (count == 3'd7)
        active <= 1'b0;
    end

  assign in_valid = first_word || active;
  assign in_index = first_word ? 3'd0 : count;

  // check both words, syndrome only
  secded_encode user_encoder (
    .data  (user_operand[DATA_BITS-1:0]),
    .check (user_recomputed)
  );

  secded_encode item_encoder (
    .data  (item_operand[DATA_BITS-1:0]),
    .check (item_recomputed)
  );

  // multiply byte pairs and add each pair in its DSP slice
  for (genvar k = 0; k < 4; k++) begin : g_pair
    lane_pair_alu pair (
      .clk_core   (clk_core),
      .user_bytes (user_word[16*k +: 16]),
      .item_bytes (item_word[16*k +: 16]),
      .pair_sum   (pair_sum[k])
    );
  end

  // compare the check bits
  always_ff @(posedge clk_core) begin
    user_bad1 <= (user_recomputed != user_operand[WORD_BITS-1:DATA_BITS]);
    item_bad1 <= (item_recomputed != item_operand[WORD_BITS-1:DATA_BITS]);
    index1    <= in_index;
  end

  // follow the pair sums
  always_ff @(posedge clk_core) begin
    user_bad2 <= user_bad1;
    item_bad2 <= item_bad1;
    index2    <= index1;
  end

  // Register the pair sums in the fabric before adding them, because nextpnr
  // has no timing for the ALU54B and leaves every path from its outputs
  // untimed. Only the wire from the ALU54B to these flip-flops is left so.
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++)
      pair_held[k] <= pair_sum[k];
    user_bad3 <= user_bad2;
    item_bad3 <= item_bad2;
    index3    <= index2;
  end

  // add four pair sums to one, accumulate and track the first failing word
  // of each side
  assign word_sum    = 19'(pair_held[0]) + 19'(pair_held[1]) + 19'(pair_held[2]) + 19'(pair_held[3]);
  assign accumulated = score + SCORE_BITS'(word_sum);

  always_ff @(posedge clk_core)
    if (valid3) begin
      if (index3 == 3'd0) begin
        score            <= SCORE_BITS'(word_sum);
        user_failed      <= user_bad3;
        item_failed      <= item_bad3;
        user_failed_word <= 3'd0;
        item_failed_word <= 3'd0;
      end else begin
        score <= accumulated;
        if (!user_failed && user_bad3) begin
          user_failed      <= 1'b1;
          user_failed_word <= index3;
        end
        if (!item_failed && item_bad3) begin
          item_failed      <= 1'b1;
          item_failed_word <= index3;
        end
      end
    end

  // valid pipeline
  assign final_word = valid3 && (index3 == 3'd7);

  always_ff @(posedge clk_core)
    if (rst) begin
      valid1        <= 1'b0;
      valid2        <= 1'b0;
      valid3        <= 1'b0;
      done4         <= 1'b0;
      residual_step <= '0;
      present       <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      valid1        <= in_valid;
      valid2        <= valid1;
      valid3        <= valid2;
      done4         <= final_word;
      residual_step <= {residual_step[7:0], done4};
      present       <= residual_step[8];
      result_valid  <= present;
    end

  // compare and hold the result
  always_ff @(posedge clk_core)
    if (done4) begin
      held_score      <= score;
      held_flagged    <= (score >= threshold);
      held_user_fault <= user_failed;
      held_user_word  <= user_failed_word;
      held_item_fault <= item_failed;
      held_item_word  <= item_failed_word;
    end

  // Carry the rating and the issue port of the edge to the residual stage in
  // three registers, because the next edge of the lane starts eight cycles
  // later. Stage 1 is loaded at the start, stage 2 with the last word and
  // stage 3 with the late copy of the result.
  always_ff @(posedge clk_core) begin
    if (start) begin
      edge_rating[0] <= rating;
      edge_port[0]   <= start_port;
    end
    if (active && count == 3'd7) begin
      edge_rating[1] <= edge_rating[0];
      edge_port[1]   <= edge_port[0];
    end
    if (residual_step[3]) begin
      edge_rating[2] <= edge_rating[1];
      edge_port[2]   <= edge_port[1];
    end
  end

  // hold the result until the square is ready
  always_ff @(posedge clk_core)
    if (residual_step[3]) begin
      late_score      <= held_score;
      late_flagged    <= held_flagged;
      late_user_fault <= held_user_fault;
      late_user_word  <= held_user_word;
      late_item_fault <= held_item_fault;
      late_item_word  <= held_item_word;
    end

  // Shift bits 21:4 of the final score right by one bit a cycle for the
  // shift code, then hold them. The scale multiplier registers the shifter
  // in every cycle, and the product used is the one taken in the eighth
  // cycle after the load, when every code has finished.
  always_ff @(posedge clk_core)
    if (final_word) begin
      shifted     <= accumulated[SCORE_BITS-1:4];
      shifts_left <= residual_shift;
    end else if (shifts_left != '0) begin
      shifted     <= shifted >>> 1;
      shifts_left <= shifts_left - 1'b1;
    end

  // scale the shifted score
  lane_multiplier #(
    .PIPELINE_REGISTER (1'b0),
    .OUTPUT_REGISTER   (1'b1)
  ) scale_multiplier (
    .clk_core       (clk_core),
    .a              (shifted),
    .b              (residual_scale),
    .product        (scale_product),
    .product_signed (scale_signed),
    .registered_a   (scale_operand_a),
    .registered_b   (scale_operand_b)
  );

  // Subtract the scaled score from the rating. Only the upper limit can
  // act, and the residual saturates to -131,071, whose square equals that
  // of 131,071 and whose bit 17 equals that of every overflowing difference.
  assign scaled     = scale_product[33:16];
  assign difference = $signed({7'b0, edge_rating[2]}) - 19'(scaled);
  assign overflow   = !difference[18] && difference[17];
  assign residual   = overflow ? 18'sh20001 : difference[17:0];

  // square the residual
  lane_multiplier #(
    .PIPELINE_REGISTER (1'b0),
    .OUTPUT_REGISTER   (1'b0)
  ) square_multiplier (
    .clk_core       (clk_core),
    .a              (residual),
    .b              (residual),
    .product        (square_product),
    .product_signed (square_signed),
    .registered_a   (square_operand_a),
    .registered_b   (square_operand_b)
  );

  // Drive zeros outside the result cycle, so that the datapath can gather
  // each port with an AND-OR over the lanes.
  always_ff @(posedge clk_core)
    if (!present) begin
      result_port     <= 1'b0;
      result_flagged  <= 1'b0;
      result_score    <= '0;
      user_fault      <= 1'b0;
      user_fault_word <= '0;
      item_fault      <= 1'b0;
      item_fault_word <= '0;
      result_square   <= '0;
    end else begin
      result_port     <= edge_port[2];
      result_flagged  <= late_flagged;
      result_score    <= late_score;
      user_fault      <= late_user_fault;
      user_fault_word <= late_user_word;
      item_fault      <= late_item_fault;
      item_fault_word <= late_item_word;
      result_square   <= square_product[SQUARE_BITS-1:0];
    end

endmodule
