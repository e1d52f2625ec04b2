// Replay queue and scrub sequencer
module result_replay
  import sddmm_pkg::*;
#(
  parameter int DEPTH = 64
) (
  input  logic                        clk_core,
  input  logic                        rst,
  input  logic                        flush,
  input  logic                        flush_start,
  output logic                        idle,
  output logic [$clog2(DEPTH):0]      free,

  // poisoned results
  input  logic [1:0]                  poison_valid,
  input  logic [2*ENTRY_BITS-1:0]     poison_entry,
  input  logic [1:0]                  poison_user_fault,
  input  logic [7:0]                  poison_user_bank,
  input  logic [19:0]                 poison_user_addr,
  input  logic [1:0]                  poison_item_fault,
  input  logic [7:0]                  poison_item_bank,
  input  logic [19:0]                 poison_item_addr,

  // replays to the tile scheduler
  output logic                        replay_valid,
  output logic [ENTRY_BITS-1:0]       replay_entry,
  input  logic                        replay_ready,

  // slow corrected results to the counting stage
  output logic                        slow_valid,
  output logic [ENTRY_BITS-1:0]       slow_entry,
  output logic signed [SCORE_BITS-1:0] slow_score,
  output logic                        slow_flagged,
  input  logic                        slow_taken,
  output logic                        slow_active,
  output logic [33:0]                 slow_square,
  input  logic signed [SCORE_BITS-1:0] threshold,
  input  logic                        residual_flag_enable,
  input  logic [2:0]                  residual_shift,
  input  logic signed [17:0]          residual_scale,
  input  logic [35:0]                 residual_threshold,
  input  logic                        replay_room,

  // vector refetch through the tile scheduler
  output logic                        refetch_valid,
  output logic                        refetch_side,
  output logic                        refetch_copy,
  output logic [INDEX_BITS-1:0]       refetch_vector,
  input  logic                        refetch_done,

  // error injection
  input  logic                        inject_valid,
  input  logic                        inject_side,
  input  logic [3:0]                  inject_bank,
  input  logic [9:0]                  inject_address,
  input  logic [6:0]                  inject_bit,

  // scrubbers of the two feature sides
  output logic                        user_scrub_valid,
  input  logic                        user_scrub_ready,
  output logic                        user_scrub_inject,
  output logic [3:0]                  user_scrub_bank,
  output logic [9:0]                  user_scrub_addr,
  output logic [WORD_BITS-1:0]        user_scrub_mask,
  input  logic                        user_scrub_done,
  input  logic [1:0]                  user_scrub_status,
  input  logic [DATA_BITS-1:0]        user_scrub_data,
  output logic                        item_scrub_valid,
  input  logic                        item_scrub_ready,
  output logic                        item_scrub_inject,
  output logic [3:0]                  item_scrub_bank,
  output logic [9:0]                  item_scrub_addr,
  output logic [WORD_BITS-1:0]        item_scrub_mask,
  input  logic                        item_scrub_done,
  input  logic [1:0]                  item_scrub_status,
  input  logic [DATA_BITS-1:0]        item_scrub_data,

  output logic                        uncorrectable,
  output logic [31:0]                 ecc_corrected,
  output logic [31:0]                 ecc_uncorrectable,
  output logic [31:0]                 replays,
  output logic [31:0]                 ecc_slow
);

  // Every replay carries ENTRY_REPLAY, so a replay that comes back
  // poisoned is recognized and goes to the slow path.
  localparam int ROW_BITS     = ENTRY_BITS + 30;
  localparam int AW           = $clog2(DEPTH / 2);
  localparam int INJECT_DEPTH = 8;
  localparam int REPLAY_LIMIT = 16;

  localparam logic [1:0] STATUS_CORRECTED     = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;

  localparam logic [3:0] S_IDLE         = 4'd0;
  localparam logic [3:0] S_SCRUB        = 4'd1;
  localparam logic [3:0] S_SCRUB_WAIT   = 4'd2;
  localparam logic [3:0] S_REFETCH      = 4'd3;
  localparam logic [3:0] S_REFETCH_WAIT = 4'd4;
  localparam logic [3:0] S_REPLAY       = 4'd5;
  localparam logic [3:0] S_MULTIPLY     = 4'd6;
  localparam logic [3:0] S_COMPARE      = 4'd7;
  localparam logic [3:0] S_DELIVER      = 4'd8;
  localparam logic [3:0] S_INJECT       = 4'd9;
  localparam logic [3:0] S_INJECT_WAIT  = 4'd10;
  localparam logic [3:0] S_HALT         = 4'd11;
  localparam logic [3:0] S_SHIFT        = 4'd12;
  localparam logic [3:0] S_SCALE        = 4'd13;
  localparam logic [3:0] S_SQUARE       = 4'd14;
  localparam logic [3:0] S_HOLD         = 4'd15;

  logic [3:0] state;

  // ---------------------------------------------------------------------
  // Queue of poisoned edges, two writes a cycle into even and odd rows

  logic [1:0]            accept;
  logic [2*ROW_BITS-1:0] row_in;
  logic [$clog2(DEPTH)-1:0] write_pointer, read_pointer;
  logic [$clog2(DEPTH):0]   fill;
  logic [1:0]            pushes;
  logic                  pop;
  logic [ROW_BITS-1:0]   head;
  logic [2*ROW_BITS-1:0] bank_head;

  always_comb
    for (int p = 0; p < 2; p++) begin
      accept[p]        = poison_valid[p] && !flush;
      row_in[ROW_BITS*p +: ROW_BITS] = {poison_item_fault[p], poison_item_bank[4*p +: 4],
                                        poison_item_addr[10*p +: 10],
                                        poison_user_fault[p], poison_user_bank[4*p +: 4],
                                        poison_user_addr[10*p +: 10],
                                        poison_entry[ENTRY_BITS*p +: ENTRY_BITS]};
    end

  // compact so that a lone port 1 result takes slot 0
  logic [1:0]            slot_valid;
  logic [2*ROW_BITS-1:0] slot_row;
  assign slot_valid = accept[0] ? accept : {1'b0, accept[1]};
  assign slot_row   = accept[0] ? row_in
                                : {row_in[0 +: ROW_BITS], row_in[ROW_BITS +: ROW_BITS]};
  assign pushes     = 2'(slot_valid[0]) + 2'(slot_valid[1]);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [ROW_BITS-1:0] memory [DEPTH/2];
    logic                slot0_here, slot1_here;
    logic [AW-1:0]       address;

    assign slot0_here = slot_valid[0] && (write_pointer[0] == 1'(b));
    assign slot1_here = slot_valid[1] && (write_pointer[0] != 1'(b));
    assign address    = slot0_here ? write_pointer[AW:1]
                                   : AW'(write_pointer[AW:1] + AW'(write_pointer[0]));

    always_ff @(posedge clk_core)
      if (slot0_here || slot1_here)
        memory[address] <= slot0_here ? slot_row[0 +: ROW_BITS] : slot_row[ROW_BITS +: ROW_BITS];

    assign bank_head[ROW_BITS*b +: ROW_BITS] = memory[read_pointer[AW:1]];
  end

  assign head = read_pointer[0] ? bank_head[ROW_BITS +: ROW_BITS] : bank_head[0 +: ROW_BITS];

  // Take the head from a register, so that the sequencer's next state does
  // not wait for the distributed RAM read. The register lags the queue by a
  // cycle after a pop, a pointer reset or a write into the empty queue, and
  // head_ready holds the sequencer in S_IDLE for that cycle.
  logic [ROW_BITS-1:0] head_held;
  logic                head_ready;

  always_ff @(posedge clk_core) begin
    head_held  <= head;
    head_ready <= !rst && !(flush && state == S_IDLE) && fill != '0 && !pop;
  end

`ifdef SIMULATION
  // An entry stays at the head while the sequencer works on it, so this
  // covers every state that reads the held head
  always @(posedge clk_core)
    if (!rst && head_ready && head_held !== head)
      $fatal(1, "result_replay: held head differs from the queue head in state %0d", state);
`endif

  always_ff @(posedge clk_core) begin
    if (rst || (flush && state == S_IDLE)) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      write_pointer <= write_pointer + $clog2(DEPTH)'(pushes);
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      fill <= fill + ($clog2(DEPTH)+1)'(pushes) - ($clog2(DEPTH)+1)'(pop);
    end
  end

  assign free = ($clog2(DEPTH)+1)'(DEPTH) - fill;

`ifdef SIMULATION
  // Stop on a push into a full queue, which the reservation must rule out
  always @(posedge clk_core)
    if (!rst && !(flush && state == S_IDLE) && 32'(fill) + 32'(pushes) - 32'(pop) > DEPTH)
      $fatal(1, "%m: replay queue overflow, %0d entries, %0d pushes, %0d pops", fill, pushes, pop);
`endif

  // ---------------------------------------------------------------------
  // Injections wait in a small queue

  logic [21:0]                     inject_rows [INJECT_DEPTH];
  logic [$clog2(INJECT_DEPTH):0]   inject_fill;
  logic [$clog2(INJECT_DEPTH)-1:0] inject_write, inject_read;
  logic                            inject_pending;
  logic                            inject_push;
  logic                            inject_take;
  logic                            inject_op_side;
  logic [3:0]                      inject_op_bank;
  logic [9:0]                      inject_op_address;
  logic [6:0]                      inject_op_bit;

  assign inject_pending = inject_fill != '0;
  assign inject_push    = inject_valid && inject_fill != ($bits(inject_fill))'(INJECT_DEPTH);
  assign {inject_op_side, inject_op_bank, inject_op_address, inject_op_bit} = inject_rows[inject_read];

  always_ff @(posedge clk_core)
    if (inject_push)
      inject_rows[inject_write] <= {inject_side, inject_bank, inject_address, inject_bit};

  always_ff @(posedge clk_core) begin
    if (rst) begin
      inject_fill  <= '0;
      inject_write <= '0;
      inject_read  <= '0;
    end else begin
      if (inject_push)
        inject_write <= inject_write + 1'b1;
      if (inject_take)
        inject_read <= inject_read + 1'b1;
      inject_fill <= inject_fill + ($bits(inject_fill))'(inject_push) - ($bits(inject_fill))'(inject_take);
    end
  end

  // ---------------------------------------------------------------------
  // Scrub each faulty word, refetch a vector that stays uncorrectable, then
  // replay the edge or score it on the slow path

  logic [ENTRY_BITS-1:0] head_entry;
  logic                  head_user_fault, head_item_fault;
  logic [3:0]            head_user_bank, head_item_bank;
  logic [9:0]            head_user_addr, head_item_addr;
  assign {head_item_fault, head_item_bank, head_item_addr,
          head_user_fault, head_user_bank, head_user_addr, head_entry} = head_held;

  logic [INDEX_BITS-1:0] head_user, head_item;
  assign head_user = head_entry[ENTRY_EDGE_LSB + EDGE_USER_LSB +: INDEX_BITS];
  assign head_item = head_entry[ENTRY_EDGE_LSB + EDGE_ITEM_LSB +: INDEX_BITS];

  logic                 slow;
  logic                 word_side;
  logic [3:0]           word_bank;
  logic [9:0]           word_addr;
  logic [2:0]           word_index;
  logic                 refetched;
  logic                 scrub_done;
  logic [1:0]           scrub_status;
  logic [DATA_BITS-1:0] scrub_data;
  logic [DATA_BITS-1:0] user_word;

  // Register the answer of the side being scrubbed, because the feature
  // sides sit at the top and bottom of the die and their answers otherwise
  // pass the sequencer's next-state logic on their way to the word and
  // multiplier registers. A scrub then ends a cycle later. The side is
  // steady from the request to its answer.
  always_ff @(posedge clk_core) begin
    scrub_done   <= !rst && (word_side ? item_scrub_done : user_scrub_done);
    scrub_status <= word_side ? item_scrub_status : user_scrub_status;
    scrub_data   <= word_side ? item_scrub_data : user_scrub_data;
  end

  // serial multiplier, one bit of the user word a cycle
  logic [DATA_BITS-1:0]        multiplier;
  logic [DATA_BITS-1:0]        item_bytes;
  logic signed [SCORE_BITS-1:0] multiplicand;
  logic [5:0]                  step;
  logic signed [SCORE_BITS-1:0] addend;

  assign addend = (step[2:0] == 3'd7) ? -multiplicand : multiplicand;

  // Residual of the slow path, one multiplier bit a step. The product
  // shifts out of res_high into the top of res_low while the multiplier
  // bits leave at its bottom.
  logic signed [18:0] res_high;
  logic [17:0]        res_low;
  logic signed [17:0] res_factor;
  logic               res_borrow;
  logic               res_saturated;
  logic               score_flagged;
  logic               res_step, res_bit, res_negate, res_difference;
  logic [18:0]        res_addend;
  logic [18:0]        res_sum;
  logic [15:0]        rating_wide;
  logic               rating_bit;

  assign rating_wide = 16'(head_entry[ENTRY_EDGE_LSB + EDGE_SPARE_LSB +: SPARE_BITS]);
  assign res_step   = (state == S_SCALE && step <= 6'd17) || state == S_SQUARE;
  assign res_negate = step == 6'd17;

  // A saturated residual is 131,071, whose bits below 17 are all ones
  always_comb
    if (state == S_SQUARE && res_saturated)
      res_bit = res_step && !res_negate;
    else
      res_bit = res_step && res_low[0];

  assign res_addend = {19{res_bit}} & (19'(res_factor) ^ {19{res_negate}});
  assign res_sum    = 19'(res_high) + res_addend + 19'(res_bit && res_negate);

  // Subtract the scaled score (product bits 34:16) from the rating, bit by bit
  assign rating_bit     = step[5:4] == 2'b01 && rating_wide[step[3:0]];
  assign res_difference = rating_bit ^ res_sum[0] ^ res_borrow;

  // A flush resets both ends of the replay stream. The offer is withdrawn in
  // the cycle after the flush starts, and the edge queue drops any replay it
  // took in the cycle of the start.
  logic stopping;
  logic enter_replay;

  assign stopping     = flush || flush_start;
  assign enter_replay = !stopping && state == S_SCRUB_WAIT && scrub_done &&
                        !(user_scrub_valid || item_scrub_valid) &&
                        scrub_status != STATUS_UNCORRECTABLE && !slow &&
                        !(!word_side && head_item_fault) && replay_ready;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      state             <= S_IDLE;
      uncorrectable     <= 1'b0;
      refetch_valid     <= 1'b0;
      user_scrub_valid  <= 1'b0;
      item_scrub_valid  <= 1'b0;
      ecc_corrected     <= '0;
      ecc_uncorrectable <= '0;
      replays           <= '0;
      ecc_slow          <= '0;
    end else begin
      uncorrectable <= 1'b0;
      refetch_valid <= 1'b0;

      // drop a scrub request once taken
      if (user_scrub_valid && user_scrub_ready)
        user_scrub_valid <= 1'b0;
      if (item_scrub_valid && item_scrub_ready)
        item_scrub_valid <= 1'b0;

      case (state)
        S_IDLE:
          if (inject_pending) begin
            state             <= S_INJECT;
            user_scrub_valid  <= !inject_op_side;
            item_scrub_valid  <= inject_op_side;
            user_scrub_inject <= 1'b1;
            item_scrub_inject <= 1'b1;
            word_side         <= inject_op_side;
            word_bank         <= inject_op_bank;
            word_addr         <= inject_op_address;
            user_scrub_mask   <= WORD_BITS'(1) << inject_op_bit;
          end else if (head_ready && !flush) begin
            state             <= S_SCRUB;
            slow              <= head_entry[ENTRY_REPLAY];
            refetched         <= 1'b0;
            word_index        <= '0;
            user_scrub_inject <= 1'b0;
            item_scrub_inject <= 1'b0;
            user_scrub_mask   <= '0;
            slow_score        <= '0;

            // the slow path scrubs every word, from user word 0
            if (head_entry[ENTRY_REPLAY] || head_user_fault) begin
              word_side <= 1'b0;
              word_bank <= head_entry[ENTRY_REPLAY] ? head_user[3:0] : head_user_bank;
              word_addr <= head_entry[ENTRY_REPLAY] ? {head_entry[ENTRY_UCOPY], head_user[9:4], 3'd0}
                                                    : head_user_addr;
            end else begin
              word_side <= 1'b1;
              word_bank <= head_item_bank;
              word_addr <= head_item_addr;
            end
          end

        // request one scrub, unless a flush came first
        S_SCRUB:
          if (flush) begin
            state <= S_IDLE;
          end else begin
            state            <= S_SCRUB_WAIT;
            user_scrub_valid <= !word_side;
            item_scrub_valid <= word_side;
          end

        S_SCRUB_WAIT:
          if (scrub_done && !(user_scrub_valid || item_scrub_valid)) begin
            if (scrub_status == STATUS_CORRECTED)
              ecc_corrected <= ecc_corrected + 1'b1;
            if (scrub_status == STATUS_UNCORRECTABLE)
              ecc_uncorrectable <= ecc_uncorrectable + 1'b1;

            if (flush) begin
              state <= S_IDLE;
            end else if (scrub_status == STATUS_UNCORRECTABLE && refetched) begin
              state         <= S_HALT;
              uncorrectable <= 1'b1;
            end else if (scrub_status == STATUS_UNCORRECTABLE) begin
              state <= S_REFETCH;
            end else if (!slow) begin
              // first pass: the item word, if faulty, then the replay
              refetched <= 1'b0;
              if (!word_side && head_item_fault) begin
                state     <= S_SCRUB;
                word_side <= 1'b1;
                word_bank <= head_item_bank;
                word_addr <= head_item_addr;
              end else if (stopping) begin
                state <= S_IDLE;
              end else begin
                state <= replay_ready ? S_REPLAY : S_HOLD;
              end
            end else if (!word_side) begin
              // slow path: the item word of the same index next
              state      <= S_SCRUB;
              refetched  <= 1'b0;
              user_word  <= scrub_data;
              word_side  <= 1'b1;
              word_bank  <= head_item[3:0] + 4'(word_index);
              word_addr  <= {head_entry[ENTRY_ICOPY], head_item[9:4], word_index};
            end else begin
              state        <= S_MULTIPLY;
              refetched    <= 1'b0;
              step         <= '0;
              multiplier   <= user_word;
              item_bytes   <= scrub_data >> 8;
              multiplicand <= SCORE_BITS'(signed'(scrub_data[7:0]));
            end
          end

        // ask for the vector again and scrub the word once it is written
        S_REFETCH: begin
          state          <= S_REFETCH_WAIT;
          refetch_valid  <= 1'b1;
          refetch_side   <= word_side;
          refetch_copy   <= word_addr[9];
          refetch_vector <= {word_addr[8:3], word_bank - {1'b0, word_addr[2:0]}};
        end

        S_REFETCH_WAIT:
          if (flush) begin
            state <= S_IDLE;
          end else if (refetch_done) begin
            state     <= S_SCRUB;
            refetched <= 1'b1;
          end

        // Offer the replay only once the scheduler's replay register is
        // free, so the offer is taken in its first cycle. While the replay
        // reservation holds the issue unit with more than REPLAY_LIMIT
        // entries queued, the register may never drain, and the edge goes
        // to the slow path instead of waiting for it.
        S_HOLD:
          if (stopping)
            state <= S_IDLE;
          else if (replay_ready)
            state <= S_REPLAY;
          else if (!replay_room && fill > ($bits(fill))'(REPLAY_LIMIT)) begin
            state     <= S_SCRUB;
            slow      <= 1'b1;
            word_side <= 1'b0;
            word_bank <= head_user[3:0];
            word_addr <= {head_entry[ENTRY_UCOPY], head_user[9:4], 3'd0};
          end

        S_REPLAY:
          if (replay_ready || stopping) begin
            state <= S_IDLE;
            if (!stopping)
              replays <= replays + 1'b1;
          end

        // Multiply the word pair over 64 cycles. Bit 7 of each user byte
        // weighs -128, so its partial product is subtracted.
        S_MULTIPLY: begin
          step       <= step + 1'b1;
          multiplier <= multiplier >> 1;
          if (multiplier[0])
            slow_score <= slow_score + addend;
          if (step[2:0] == 3'd7) begin
            multiplicand <= SCORE_BITS'(signed'(item_bytes[7:0]));
            item_bytes   <= item_bytes >> 8;
          end else begin
            multiplicand <= multiplicand <<< 1;
          end

          if (flush) begin
            state <= S_IDLE;
          end else if (step == 6'd63) begin
            if (word_index == 3'd7) begin
              state <= S_COMPARE;
            end else begin
              state      <= S_SCRUB;
              word_index <= word_index + 1'b1;
              word_side  <= 1'b0;
              word_bank  <= head_user[3:0] + 4'(word_index) + 4'd1;
              word_addr  <= {head_entry[ENTRY_UCOPY], head_user[9:4], word_index + 3'd1};
            end
          end
        end

        // Start the residual from the final score
        S_COMPARE: begin
          state         <= flush ? S_IDLE : S_SHIFT;
          score_flagged <= slow_score >= threshold;
          step          <= '0;
          res_high      <= '0;
          res_low       <= slow_score[SCORE_BITS-1:4];
          res_factor    <= residual_scale;
        end

        // shift right by the shift code, score bits 3:0 being left out at the load
        S_SHIFT:
          if (flush) begin
            state <= S_IDLE;
          end else if (step[2:0] == residual_shift) begin
            state <= S_SCALE;
            step  <= '0;
          end else begin
            step    <= step + 1'b1;
            res_low <= {res_low[17], res_low[17:1]};
          end

        // Multiply by the scale for 18 steps and keep shifting the product
        // out, so that bits 16 to 34 meet the rating in the serial subtract.
        // The difference bits replace the product bits in res_low.
        S_SCALE: begin
          step       <= step + 1'b1;
          res_high   <= {res_sum[18], res_sum[18:1]};
          res_borrow <= step >= 6'd16 && (rating_bit ? res_sum[0] && res_borrow
                                                      : res_sum[0] || res_borrow);
          if (step <= 6'd33)
            res_low <= {step >= 6'd16 ? res_difference : res_sum[0], res_low[17:1]};

          // Bit 18 of the difference is its sign. A difference above
          // 131,071 saturates, and the square takes 131,071 itself.
          if (step == 6'd34) begin
            state         <= S_SQUARE;
            step          <= '0;
            res_high      <= '0;
            res_saturated <= !res_difference && res_low[17];
            res_factor    <= (!res_difference && res_low[17]) ? 18'sh1FFFF : signed'(res_low);
          end

          if (flush)
            state <= S_IDLE;
        end

        // square the residual, the product landing in res_high and res_low
        S_SQUARE: begin
          step     <= step + 1'b1;
          res_high <= {res_sum[18], res_sum[18:1]};
          res_low  <= {res_sum[0], res_low[17:1]};
          if (flush)
            state <= S_IDLE;
          else if (step == 6'd17)
            state <= S_DELIVER;
        end

        // count a result taken just before a flush too
        S_DELIVER:
          if (slow_taken) begin
            state    <= S_IDLE;
            ecc_slow <= ecc_slow + 1'b1;
          end else if (flush) begin
            state <= S_IDLE;
          end

        S_INJECT:
          state <= S_INJECT_WAIT;

        S_INJECT_WAIT:
          if (scrub_done && !(user_scrub_valid || item_scrub_valid))
            state <= S_IDLE;

        // wait for the flush after an uncorrectable word
        default:
          if (flush)
            state <= S_IDLE;
      endcase

    end
  end

  assign inject_take = (state == S_IDLE) && inject_pending;

  assign slow_valid  = (state == S_DELIVER) && !flush && !slow_taken;

  // The square of a scored edge is below 2^34, so res_high holds its bits 33:18
  assign slow_square  = {res_high[15:0], res_low};
  assign slow_flagged = score_flagged ||
                        (residual_flag_enable && {res_high[17:0], res_low} >= residual_threshold);
  assign slow_active = slow && state != S_IDLE && state != S_REPLAY && state != S_HALT &&
                       state != S_INJECT && state != S_INJECT_WAIT;
  always_comb begin
    slow_entry = head_entry;
    slow_entry[ENTRY_REPLAY] = 1'b1;
  end

  // both sides share one request register set
  assign user_scrub_bank = word_bank;
  assign item_scrub_bank = word_bank;
  assign user_scrub_addr = word_addr;
  assign item_scrub_addr = word_addr;
  assign item_scrub_mask = user_scrub_mask;

  assign pop = (replay_valid && (replay_ready || stopping)) ||
               ((state == S_DELIVER) && (flush || slow_taken));

  // Offer a replay from a register of its own, high exactly in S_REPLAY
  always_ff @(posedge clk_core)
    if (rst)
      replay_valid <= 1'b0;
    else if (state == S_REPLAY)
      replay_valid <= !replay_ready && !stopping;
    else
      replay_valid <= enter_replay || (state == S_HOLD && !stopping && replay_ready);

`ifdef SIMULATION
  always @(posedge clk_core)
    if (!rst && replay_valid != (state == S_REPLAY))
      $fatal(1, "result_replay: replay_valid differs from the replay state");
`endif

  always_comb begin
    replay_entry = head_entry;
    replay_entry[ENTRY_REPLAY] = 1'b1;
  end

  assign idle = (state == S_IDLE) && fill == '0 && !inject_pending;

endmodule
