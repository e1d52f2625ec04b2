// Result path testbench
`timescale 1ns/1ps
module tb_result_path;
  import sddmm_pkg::*;

  localparam int MAX_EDGES   = 4096;
  localparam int MAX_TILES   = 16;
  localparam int LATENCY     = 20;
  localparam int MEMORY_LINES = 4096;
  localparam int RESIDUAL_BEAT = 131;

  logic clk_core = 1'b0;
  logic rst = 1'b1;
  logic rst_next = 1'b1;
  always #5 clk_core = !clk_core;

  // ---------------------------------------------------------------------
  // Device under test

  logic [1:0]                result_valid, result_poisoned, result_flagged;
  logic [2*SCORE_BITS-1:0]   result_score;
  logic [2*ENTRY_BITS-1:0]   result_entry;
  logic [2*SQUARE_BITS-1:0]  result_square;
  logic                      residual_sum_enable, cfg_residual_flag;
  logic [2:0]                cfg_residual_shift;
  logic [17:0]               cfg_residual_scale;
  logic [35:0]               cfg_residual_threshold;
  logic [63:0]               residual_total;
  logic [1:0]                result_user_fault, result_item_fault;
  logic [7:0]                result_user_bank, result_item_bank;
  logic [19:0]               result_user_addr, result_item_addr;
  logic [1:0]                start_valid;
  logic                      issue_enable;
  logic                      tile_open;
  logic [12:0]               tile_open_number;
  logic [20:0]               tile_open_edges;
  logic                      tile_done, tile_folded;
  logic [12:0]               tile_done_number, tile_folded_number;
  logic                      replay_valid, replay_ready;
  logic [ENTRY_BITS-1:0]     replay_entry;
  logic [1:0]                scrub_valid, scrub_ready, scrub_inject, scrub_done;
  logic [7:0]                scrub_bank;
  logic [19:0]               scrub_addr;
  logic [2*WORD_BITS-1:0]    scrub_mask;
  logic [3:0]                scrub_status;
  logic [2*DATA_BITS-1:0]    scrub_data;
  logic                      refetch_valid, refetch_side, refetch_copy, refetch_done;
  logic [9:0]                refetch_vector;
  logic [21:0]               cfg_threshold;
  logic                      inject_valid, inject_side;
  logic [3:0]                inject_bank;
  logic [9:0]                inject_address;
  logic [6:0]                inject_bit;
  logic [21:0]               cfg_hist_base;
  logic [4:0]                cfg_hist_shift;
  logic [12:0]               cfg_tile_count;
  logic [15:0]               cfg_checkpoint_base, pass_number, run_number;
  logic                      rp_start, rp_resume, rp_flush;
  logic [12:0]               rp_resume_tile;
  logic                      rp_flushed, rp_pass_end_sent, rp_error;
  logic [3:0]                rp_error_code;
  logic [31:0]               edges_scored, records_flagged, replays, ecc_corrected, ecc_uncorrectable;
  logic [31:0]               ecc_slow;
  logic [15:0]               markers_queued;
  logic                      hub_req_valid, hub_req_ready, hub_req_write;
  logic [20:0]               hub_req_line, hub_rd_line;
  logic                      hub_wr_valid, hub_wr_ready, hub_wr_ack;
  logic [63:0]               hub_wr_data, hub_rd_data;
  logic                      hub_rd_valid, hub_rd_credit, hub_urgent, hub_aborted;
  logic [2:0]                hub_rd_beat;
  logic                      tx_valid, tx_ready, tx_last;
  logic [31:0]               tx_data;
  logic [2:0]                tx_bytes;

  result_path dut (
    .clk_core (clk_core), .rst (rst), .rst_next (rst_next),
    .result_valid (result_valid), .result_poisoned (result_poisoned),
    .result_flagged (result_flagged), .result_score (result_score), .result_entry (result_entry),
    .result_square (result_square), .residual_sum_enable (residual_sum_enable),
    .cfg_residual_flag (cfg_residual_flag), .cfg_residual_shift (cfg_residual_shift),
    .cfg_residual_scale (cfg_residual_scale), .cfg_residual_threshold (cfg_residual_threshold),
    .residual_total (residual_total),
    .result_user_fault (result_user_fault), .result_user_bank (result_user_bank),
    .result_user_addr (result_user_addr), .result_item_fault (result_item_fault),
    .result_item_bank (result_item_bank), .result_item_addr (result_item_addr),
    .start_valid (start_valid), .issue_enable (issue_enable),
    .tile_open (tile_open), .tile_open_number (tile_open_number), .tile_open_edges (tile_open_edges),
    .tile_done (tile_done), .tile_done_number (tile_done_number),
    .tile_folded (tile_folded), .tile_folded_number (tile_folded_number),
    .replay_valid (replay_valid), .replay_entry (replay_entry), .replay_ready (replay_ready),
    .user_scrub_valid (scrub_valid[0]), .user_scrub_ready (scrub_ready[0]),
    .user_scrub_inject (scrub_inject[0]), .user_scrub_bank (scrub_bank[3:0]),
    .user_scrub_addr (scrub_addr[9:0]), .user_scrub_mask (scrub_mask[0 +: WORD_BITS]),
    .user_scrub_done (scrub_done[0]), .user_scrub_status (scrub_status[1:0]),
    .user_scrub_data (scrub_data[0 +: DATA_BITS]),
    .item_scrub_valid (scrub_valid[1]), .item_scrub_ready (scrub_ready[1]),
    .item_scrub_inject (scrub_inject[1]), .item_scrub_bank (scrub_bank[7:4]),
    .item_scrub_addr (scrub_addr[19:10]), .item_scrub_mask (scrub_mask[WORD_BITS +: WORD_BITS]),
    .item_scrub_done (scrub_done[1]), .item_scrub_status (scrub_status[3:2]),
    .item_scrub_data (scrub_data[DATA_BITS +: DATA_BITS]),
    .refetch_valid (refetch_valid), .refetch_side (refetch_side), .refetch_copy (refetch_copy),
    .refetch_vector (refetch_vector), .refetch_done (refetch_done),
    .cfg_threshold (cfg_threshold),
    .inject_valid (inject_valid), .inject_side (inject_side), .inject_bank (inject_bank),
    .inject_address (inject_address), .inject_bit (inject_bit),
    .cfg_hist_base (cfg_hist_base), .cfg_hist_shift (cfg_hist_shift),
    .cfg_tile_count (cfg_tile_count), .cfg_checkpoint_base (cfg_checkpoint_base),
    .pass_number (pass_number), .run_number (run_number),
    .rp_start (rp_start), .rp_resume (rp_resume), .rp_resume_tile (rp_resume_tile),
    .rp_flush (rp_flush), .rp_flushed (rp_flushed), .rp_pass_end_sent (rp_pass_end_sent),
    .rp_error (rp_error), .rp_error_code (rp_error_code),
    .edges_scored (edges_scored), .records_flagged (records_flagged),
    .markers_queued (markers_queued), .replays (replays),
    .ecc_corrected (ecc_corrected), .ecc_uncorrectable (ecc_uncorrectable), .ecc_slow (ecc_slow),
    .hub_req_valid (hub_req_valid), .hub_req_ready (hub_req_ready), .hub_req_write (hub_req_write),
    .hub_req_line (hub_req_line), .hub_wr_valid (hub_wr_valid), .hub_wr_ready (hub_wr_ready),
    .hub_wr_data (hub_wr_data), .hub_wr_ack (hub_wr_ack), .hub_rd_valid (hub_rd_valid),
    .hub_rd_data (hub_rd_data), .hub_rd_line (hub_rd_line), .hub_rd_beat (hub_rd_beat),
    .hub_rd_credit (hub_rd_credit), .hub_urgent (hub_urgent), .hub_aborted (hub_aborted),
    .tx_valid (tx_valid), .tx_ready (tx_ready), .tx_data (tx_data), .tx_last (tx_last),
    .tx_bytes (tx_bytes)
  );

  // ---------------------------------------------------------------------
  // Check counting

  integer passed = 0;
  integer failed = 0;
  integer cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Count only failures of an invariant checked every cycle
  integer invariant_failures = 0;
  task automatic invariant(input bit condition, input string what);
    if (!condition) begin
      invariant_failures = invariant_failures + 1;
      if (invariant_failures <= 10)
        $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // ---------------------------------------------------------------------
  // Case data

  integer pass_id, pass_tiles, pass_base, pass_shift, pass_threshold, pass_slot_base;
  integer pass_residual_control, pass_residual_code, pass_residual_scale;
  logic [35:0] pass_residual_limit;
  logic [47:0] edge_entry [MAX_EDGES];
  logic [SQUARE_BITS-1:0] edge_square [MAX_EDGES];
  integer      edge_score [MAX_EDGES];
  bit          edge_flag [MAX_EDGES];
  integer      edge_fault [MAX_EDGES];
  bit          edge_fault_used [MAX_EDGES];
  integer      tile_first [MAX_TILES];
  integer      tile_edge_count [MAX_TILES];
  integer      tile_hold [MAX_TILES];
  integer      tile_done_cycle [MAX_TILES];
  logic [63:0] record_value [MAX_EDGES];
  bit          record_taken [MAX_EDGES];
  integer      record_first [MAX_TILES];
  integer      record_count [MAX_TILES];
  logic [63:0] checkpoint_expect [MAX_TILES*136];
  logic [31:0] pass_end_expect [264];

  // ---------------------------------------------------------------------
  // Run state shared by the models

  integer run_id = 0;
  integer run_first = 0;
  integer run_tiles = 0;
  bit     run_live = 1'b0;
  bit     issue_stopped = 1'b1;
  integer next_open = 0;
  integer folded_next = 0;
  integer issue_pointer [MAX_TILES];
  bit     tile_opened [MAX_TILES];
  bit     tile_done_seen [MAX_TILES];
  integer results_seen = 0;
  integer interleaved_results = 0;
  integer short_tile_in_checkpoint = 0;
  integer write_slot = -1;
  integer write_slot_line = 0;
  integer acks_outstanding = 0;
  integer folds_before_trailer = 0;

  // ---------------------------------------------------------------------
  // Scheduler: open tile k once tile k - 2 has folded

  integer open_delay = 0;

  always @(posedge clk_core) begin
    tile_open <= 1'b0;
    if (run_live && next_open < run_tiles && next_open <= folded_next + 1) begin
      if (open_delay > 0) begin
        open_delay <= open_delay - 1;
      end else begin
        tile_open        <= 1'b1;
        tile_open_number <= 13'(next_open);
        tile_open_edges  <= 21'(tile_edge_count[next_open]);
        tile_opened[next_open] = 1'b1;
        next_open  <= next_open + 1;
        open_delay <= $urandom_range(0, 40);
      end
    end

    if (tile_done) begin
      if (write_slot >= 0 && tile_done_number == 13'(write_slot + 1) &&
          (write_slot_line < 16 || acks_outstanding > 0))
        short_tile_in_checkpoint = short_tile_in_checkpoint + 1;
      invariant(run_live && tile_done_number < run_tiles && !tile_done_seen[tile_done_number],
                "tile_done of a tile not in flight or reported twice");
      if (tile_done_number < MAX_TILES) begin
        tile_done_seen[tile_done_number]  = 1'b1;
        tile_done_cycle[tile_done_number] = cycle;
      end
    end
    if (tile_folded) begin
      invariant(tile_folded_number == 13'(folded_next), "tile_folded out of order");
      folded_next <= folded_next + 1;
    end
  end

  // ---------------------------------------------------------------------
  // Bad words of the feature buffers

  bit     bad_valid [8];
  integer bad_side [8];
  integer bad_bank [8];
  integer bad_addr [8];
  integer bad_kind [8];

  function automatic integer word_bank(input logic [47:0] entry, input integer side, input integer word);
    integer index;
    index = side ? entry[19:10] : entry[9:0];
    return (index + word) % 16;
  endfunction

  function automatic integer word_addr(input logic [47:0] entry, input integer side, input integer word);
    integer index;
    index = side ? entry[19:10] : entry[9:0];
    return (entry[32 + side] << 9) | ((index >> 4) << 3) | word;
  endfunction

  task automatic add_bad(input integer side, input integer bank, input integer addr, input integer kind);
    integer slot;
    slot = -1;
    for (int n = 0; n < 8; n++)
      if (slot < 0 && !bad_valid[n])
        slot = n;
    if (slot < 0) begin
      $display("FAIL: bad word table full");
      failed = failed + 1;
    end else begin
      bad_valid[slot] = 1'b1;
      bad_side[slot]  = side;
      bad_bank[slot]  = bank;
      bad_addr[slot]  = addr;
      bad_kind[slot]  = kind;
    end
  endtask

  // ---------------------------------------------------------------------
  // Signals of the directed cases, which replace the issue unit and lanes
  // below with a model of their own

  localparam int LANE_LATENCY = 18 + RESIDUAL_CYCLES;

  bit                      directed = 1'b0;
  logic [1:0]              directed_start = '0;
  logic                    directed_replay_ready;
  logic [1:0]              directed_valid, directed_poisoned, directed_flagged;
  logic [1:0]              directed_user_fault, directed_item_fault;
  logic [2*SCORE_BITS-1:0] directed_score;
  logic [2*ENTRY_BITS-1:0] directed_entry;
  logic [2*SQUARE_BITS-1:0] directed_square;
  logic [7:0]              directed_user_bank, directed_item_bank;
  logic [19:0]             directed_user_addr, directed_item_addr;

  // ---------------------------------------------------------------------
  // Issue unit and lanes: up to two starts a cycle, replays first

  logic [2*ENTRY_BITS-1:0] start_entry;
  logic [1:0]              candidate_valid;
  integer                  candidate_edge [2];
  bit                      throttle;

  logic issue_go;
  assign issue_go       = issue_enable && !issue_stopped && !throttle;
  assign replay_ready   = directed ? directed_replay_ready : issue_go;
  assign start_valid[0] = directed ? directed_start[0] : issue_go && (replay_valid || candidate_valid[0]);
  assign start_valid[1] = directed ? directed_start[1] :
                          issue_go && (replay_valid ? candidate_valid[0] : candidate_valid[1]);

  // lane pipeline
  logic [1:0]              line_valid [LATENCY];
  logic [1:0]              line_poisoned [LATENCY];
  logic [1:0]              line_flagged [LATENCY];
  logic [2*SCORE_BITS-1:0] line_score [LATENCY];
  logic [2*ENTRY_BITS-1:0] line_entry [LATENCY];
  logic [2*SQUARE_BITS-1:0] line_square [LATENCY];
  logic [1:0]              line_user_fault [LATENCY];
  logic [1:0]              line_item_fault [LATENCY];
  logic [7:0]              line_user_bank [LATENCY];
  logic [7:0]              line_item_bank [LATENCY];
  logic [19:0]             line_user_addr [LATENCY];
  logic [19:0]             line_item_addr [LATENCY];

  assign result_valid      = directed ? directed_valid      : line_valid[LATENCY-1];
  assign result_poisoned   = directed ? directed_poisoned   : line_poisoned[LATENCY-1];
  assign result_flagged    = directed ? directed_flagged    : line_flagged[LATENCY-1];
  assign result_score      = directed ? directed_score      : line_score[LATENCY-1];
  assign result_entry      = directed ? directed_entry      : line_entry[LATENCY-1];
  assign result_square     = directed ? directed_square     : line_square[LATENCY-1];
  assign result_user_fault = directed ? directed_user_fault : line_user_fault[LATENCY-1];
  assign result_item_fault = directed ? directed_item_fault : line_item_fault[LATENCY-1];
  assign result_user_bank  = directed ? directed_user_bank  : line_user_bank[LATENCY-1];
  assign result_item_bank  = directed ? directed_item_bank  : line_item_bank[LATENCY-1];
  assign result_user_addr  = directed ? directed_user_addr  : line_user_addr[LATENCY-1];
  assign result_item_addr  = directed ? directed_item_addr  : line_item_addr[LATENCY-1];

  function automatic integer find_edge(input logic [47:0] entry);
    logic [47:0] plain;
    integer      found;
    plain = entry;
    plain[35] = 1'b0;
    found = -1;
    for (int n = 0; n < MAX_EDGES; n++)
      if (found < 0 && edge_entry[n] === plain)
        found = n;
    return found;
  endfunction

  // A held tile starts its edges a set time after the previous tile completes
  function automatic bit eligible(input integer t);
    if (!tile_opened[t])
      return 1'b0;
    if (tile_hold[t] == 0 || t == run_first)
      return 1'b1;
    return tile_done_seen[t-1] && cycle >= tile_done_cycle[t-1] + tile_hold[t];
  endfunction

  integer flagged_in_lanes;
  integer slot_edge [2];
  logic [47:0] slot_entry [2];
  integer pointer [MAX_TILES];
  integer e, low, options, count, pick, choice;
  integer taken, tile, used;
  logic [1:0]              new_valid, new_poisoned, new_flagged, new_user_fault, new_item_fault;
  logic [2*SCORE_BITS-1:0] new_score;
  logic [2*ENTRY_BITS-1:0] new_entry;
  logic [2*SQUARE_BITS-1:0] new_square;
  logic [7:0]              new_user_bank, new_item_bank;
  logic [19:0]             new_user_addr, new_item_addr;
  integer starts_while_disabled = 0;

  always @(posedge clk_core) begin
    new_valid = '0; new_poisoned = '0; new_flagged = '0; new_user_fault = '0; new_item_fault = '0;
    new_score = '0; new_entry = '0; new_square = '0; new_user_bank = '0; new_item_bank = '0;
    new_user_addr = '0; new_item_addr = '0;

    if (!directed && start_valid != 2'b00 && !issue_enable)
      starts_while_disabled = starts_while_disabled + 1;

    // take this cycle's starts
    taken = 0;
    for (int s = 0; s < 2; s++)
      if (start_valid[s] && !directed) begin
        if (s == 0 && replay_valid) begin
          slot_entry[s] = replay_entry;
          slot_edge[s]  = find_edge(replay_entry);
        end else begin
          slot_edge[s]  = candidate_edge[taken];
          slot_entry[s] = edge_entry[slot_edge[s]];
          tile = slot_entry[s][47:36];
          issue_pointer[tile] = issue_pointer[tile] + 1;
          taken = taken + 1;
        end
      end

    // start them on the lanes
    for (int s = 0; s < 2; s++)
      if (start_valid[s] && !directed) begin
        e = slot_edge[s];
        invariant(e >= 0, "replay of an unknown entry");
        if (e >= 0 && edge_fault[e] != 0 && !edge_fault_used[e] && !slot_entry[s][35]) begin
          edge_fault_used[e] = 1'b1;
          for (int k = 0; k < 2; k++)
            if (((edge_fault[e] >> 8*k) & 255) != 0)
              add_bad((edge_fault[e] >> (8*k + 3)) & 1,
                      word_bank(slot_entry[s], (edge_fault[e] >> (8*k + 3)) & 1, (edge_fault[e] >> 8*k) & 7),
                      word_addr(slot_entry[s], (edge_fault[e] >> (8*k + 3)) & 1, (edge_fault[e] >> 8*k) & 7),
                      (edge_fault[e] >> (8*k + 4)) & 15);
        end
        new_valid[s] = 1'b1;
        new_entry[ENTRY_BITS*s +: ENTRY_BITS] = slot_entry[s];
        new_score[SCORE_BITS*s +: SCORE_BITS] = (e >= 0) ? edge_score[e][SCORE_BITS-1:0] : '0;
        new_flagged[s] = (e >= 0) ? edge_flag[e] : 1'b0;
        new_square[SQUARE_BITS*s +: SQUARE_BITS] = (e >= 0) ? edge_square[e] : '0;
        for (int side = 0; side < 2; side++)
          for (int w = 7; w >= 0; w--)
            for (int n = 0; n < 8; n++)
              if (bad_valid[n] && bad_side[n] == side &&
                  bad_bank[n] == word_bank(slot_entry[s], side, w) &&
                  bad_addr[n] == word_addr(slot_entry[s], side, w)) begin
                new_poisoned[s] = 1'b1;
                if (side == 0) begin
                  new_user_fault[s] = 1'b1;
                  new_user_bank[4*s +: 4] = 4'(bad_bank[n]);
                  new_user_addr[10*s +: 10] = 10'(bad_addr[n]);
                end else begin
                  new_item_fault[s] = 1'b1;
                  new_item_bank[4*s +: 4] = 4'(bad_bank[n]);
                  new_item_addr[10*s +: 10] = 10'(bad_addr[n]);
                end
              end
        // give a poisoned result a random square, which must not count
        if (new_poisoned[s]) begin
          new_flagged[s] = 1'($urandom_range(0, 1));
          new_square[SQUARE_BITS*s +: SQUARE_BITS] = {2'($urandom), 32'($urandom)};
        end
      end

    // shift the lanes
    for (int d = LATENCY - 1; d > 0; d--) begin
      line_valid[d]      <= line_valid[d-1];
      line_poisoned[d]   <= line_poisoned[d-1];
      line_flagged[d]    <= line_flagged[d-1];
      line_score[d]      <= line_score[d-1];
      line_entry[d]      <= line_entry[d-1];
      line_square[d]     <= line_square[d-1];
      line_user_fault[d] <= line_user_fault[d-1];
      line_item_fault[d] <= line_item_fault[d-1];
      line_user_bank[d]  <= line_user_bank[d-1];
      line_item_bank[d]  <= line_item_bank[d-1];
      line_user_addr[d]  <= line_user_addr[d-1];
      line_item_addr[d]  <= line_item_addr[d-1];
    end
    line_valid[0]      <= new_valid;
    line_poisoned[0]   <= new_poisoned;
    line_flagged[0]    <= new_flagged;
    line_score[0]      <= new_score;
    line_entry[0]      <= new_entry;
    line_square[0]     <= new_square;
    line_user_fault[0] <= new_user_fault;
    line_item_fault[0] <= new_item_fault;
    line_user_bank[0]  <= new_user_bank;
    line_item_bank[0]  <= new_item_bank;
    line_user_addr[0]  <= new_user_addr;
    line_item_addr[0]  <= new_item_addr;

    // count results seen by the result path, and those that overtake the
    // last result of the previous tile
    results_seen = results_seen + result_valid[0] + result_valid[1];
    for (int s = 0; s < 2; s++)
      if (result_valid[s] && !result_poisoned[s] && result_entry[ENTRY_BITS*s + 36 +: 12] > run_first &&
          !tile_done_seen[result_entry[ENTRY_BITS*s + 36 +: 12] - 1])
        interleaved_results = interleaved_results + 1;

    // Pick the next candidates from the two oldest open tiles, in a random
    // order, so that the parities interleave.
    begin
      low = run_first;
      while (low < run_tiles && issue_pointer[low] >= tile_edge_count[low])
        low = low + 1;
      for (int t = 0; t < MAX_TILES; t++)
        pointer[t] = issue_pointer[t];
      count = 0;
      for (int c = 0; c < 2; c++) begin
        pick = -1;
        options = 0;
        for (int t = low; t < low + 2 && t < run_tiles; t++)
          if (eligible(t) && pointer[t] < tile_edge_count[t])
            options = options + 1;
        if (options > 0) begin
          choice = $urandom_range(0, options - 1);
          for (int t = low; t < low + 2 && t < run_tiles; t++)
            if (eligible(t) && pointer[t] < tile_edge_count[t]) begin
              if (choice == 0 && pick < 0)
                pick = t;
              choice = choice - 1;
            end
        end
        if (pick >= 0) begin
          candidate_edge[c] <= tile_first[pick] + pointer[pick];
          pointer[pick] = pointer[pick] + 1;
          count = count + 1;
        end
      end
      candidate_valid <= (count == 2) ? 2'b11 : (count == 1) ? 2'b01 : 2'b00;
      throttle <= ($urandom_range(0, 9) == 0);
    end
  end

  // Records still to reach the flag queue: flagged results in the lanes
  always_comb begin
    flagged_in_lanes = 0;
    for (int d = 0; d < LATENCY; d++)
      for (int s = 0; s < 2; s++)
        if (line_valid[d][s])
          flagged_in_lanes = flagged_in_lanes + 1;
  end

  // ---------------------------------------------------------------------
  // Scrubbers of the two sides

  // The scrubbers return words whose dot product is the score of the edge
  // at the head of the replay queue: every user byte -128 and item bytes
  // that sum the score in multiples of 128, with the remainder in element 63
  // (user byte 1) unless it is zero.
  function automatic logic [DATA_BITS-1:0] slow_data(input integer score, input integer side,
                                                     input integer word);
    integer quotient, remainder, remaining, part, elements;
    logic [7:0] user_byte, item_byte;
    logic [DATA_BITS-1:0] data;
    quotient  = score >>> 7;
    remainder = score - quotient * 128;
    elements  = (remainder == 0) ? 64 : 63;
    remaining = quotient;
    data = '0;
    for (int e = 0; e < 64; e++) begin
      if (e < elements) begin
        part      = remaining > 128 ? 128 : remaining < -127 ? -127 : remaining;
        remaining = remaining - part;
        user_byte = 8'h80;
        item_byte = 8'(-part);
      end else begin
        user_byte = 8'h01;
        item_byte = 8'(remainder);
      end
      if (e / 8 == word)
        data[8*(e % 8) +: 8] = side ? item_byte : user_byte;
    end
    return data;
  endfunction

  integer scrub_timer [2];
  integer scrub_op_score [2];
  integer scrub_op_bank [2];
  integer scrub_op_addr [2];
  bit     scrub_op_inject [2];
  integer scrubs_seen = 0;
  integer injects_seen = 0;
  logic [WORD_BITS-1:0] inject_mask_seen;
  integer inject_addr_seen;

  for (genvar side = 0; side < 2; side++) begin : g_scrub
    assign scrub_ready[side] = !rst && scrub_timer[side] == 0;

    always @(posedge clk_core) begin
      scrub_done[side] <= 1'b0;
      if (rst) begin
        scrub_timer[side] = 0;
      end else if (scrub_timer[side] > 0) begin
        scrub_timer[side] = scrub_timer[side] - 1;
        if (scrub_timer[side] == 0) begin
          scrub_done[side] <= 1'b1;
          scrub_status[2*side +: 2] <= 2'd0;
          if (!scrub_op_inject[side])
            for (int n = 0; n < 8; n++)
              if (bad_valid[n] && bad_side[n] == side && bad_bank[n] == scrub_op_bank[side] &&
                  bad_addr[n] == scrub_op_addr[side]) begin
                scrub_status[2*side +: 2] <= (bad_kind[n] == 2 || bad_kind[n] == 4) ? 2'd2 : 2'd1;
                if (bad_kind[n] == 1)
                  bad_valid[n] = 1'b0;
              end
          scrub_data[DATA_BITS*side +: DATA_BITS] <= slow_data(scrub_op_score[side], side,
                                                               scrub_op_addr[side] & 7);
        end
      end else if (scrub_valid[side]) begin
        scrub_timer[side]     = 5;
        scrub_op_bank[side]   = scrub_bank[4*side +: 4];
        scrub_op_addr[side]   = scrub_addr[10*side +: 10];
        scrub_op_inject[side] = scrub_inject[side];
        scrub_op_score[side]  = (find_edge(dut.replay.head_entry) >= 0) ?
                                edge_score[find_edge(dut.replay.head_entry)] : 0;
        if (scrub_inject[side]) begin
          injects_seen = injects_seen + 1;
          inject_mask_seen = scrub_mask[WORD_BITS*side +: WORD_BITS];
          inject_addr_seen = side * 100000 + scrub_bank[4*side +: 4] * 1024 + scrub_addr[10*side +: 10];
        end else begin
          scrubs_seen = scrubs_seen + 1;
        end
      end
    end
  end

  // Refetch: a vector read again from SDRAM removes its transient double
  // errors, not those of a stuck cell. With refetch_drops set, the line is
  // dropped as by a hub abort, and refetch_done comes without a write.
  integer refetch_timer = 0;
  integer refetches_seen = 0;
  integer refetches_dropped = 0;
  integer refetch_delay_low = 10;
  integer refetch_delay_high = 80;
  bit     refetch_drops = 1'b0;
  integer refetch_op_side, refetch_op_copy, refetch_op_vector;

  always @(posedge clk_core) begin
    refetch_done <= 1'b0;
    if (rst) begin
      refetch_timer = 0;
    end else if (refetch_timer > 0) begin
      refetch_timer = refetch_timer - 1;
      if (refetch_timer == 0 && refetch_drops) begin
        refetch_done <= 1'b1;
        refetches_dropped = refetches_dropped + 1;
      end else if (refetch_timer == 0) begin
        refetch_done <= 1'b1;
        for (int w = 0; w < 8; w++)
          for (int n = 0; n < 8; n++)
            if (bad_valid[n] && bad_kind[n] == 2 && bad_side[n] == refetch_op_side &&
                bad_bank[n] == (refetch_op_vector + w) % 16 &&
                bad_addr[n] == ((refetch_op_copy << 9) | ((refetch_op_vector >> 4) << 3) | w))
              bad_valid[n] = 1'b0;
      end
    end
    if (refetch_valid) begin
      invariant(refetch_timer == 0, "refetch requested while one is in progress");
      refetch_timer     = $urandom_range(refetch_delay_low, refetch_delay_high);
      refetch_op_side   = refetch_side;
      refetch_op_copy   = refetch_copy;
      refetch_op_vector = refetch_vector;
      refetches_seen    = refetches_seen + 1;
    end
  end

  // ---------------------------------------------------------------------
  // Directed issue unit and lanes
  //
  // The model keeps the limits of the real units. A start in cycle n needs
  // issue_enable of cycle n - 3, because the engine registers the enable once
  // more and a grant shows on start_valid two cycles later. Lanes are taken in
  // turn and restart after eight cycles at the earliest, so no eight cycles
  // hold more than 12 starts. A result reaches the result port LANE_LATENCY
  // cycles after its start. Every window entry is eligible and the oldest
  // starts first, so the age bound is never reached. A replay taken from the result path waits
  // in the edge queue, with replay_ready low, until a start frees a window
  // slot, and then starts behind the older entries of the window of 6.

  integer      directed_budget = 0;
  bit          directed_flushing = 1'b0;
  bit          directed_replay_held = 1'b0;
  logic        replay_blocked = 1'b0;
  bit          directed_replay_in_window = 1'b0;
  integer      directed_replay_ahead = 0;
  logic [47:0] directed_replay_entry;
  logic [47:0] directed_next_entry = '0;
  integer      directed_replay_starts = 0;
  integer      directed_start_cycle [2];
  logic [2:0]  enable_history = '0;
  integer      lane_history [7];
  logic [1:0]              pick_poisoned = '0;
  logic [2*ENTRY_BITS-1:0] pick_entry = '0;
  logic [1:0]              stage_valid [LANE_LATENCY];
  logic [1:0]              stage_poisoned [LANE_LATENCY];
  logic [2*ENTRY_BITS-1:0] stage_entry [LANE_LATENCY];

  assign directed_replay_ready = !replay_blocked || directed_flushing;

  initial begin
    for (int k = 0; k < 7; k++)
      lane_history[k] = 0;
    for (int d = 0; d < LANE_LATENCY; d++)
      stage_valid[d] = '0;
  end
  assign directed_valid        = stage_valid[LANE_LATENCY-1];
  assign directed_poisoned     = stage_poisoned[LANE_LATENCY-1];
  assign directed_flagged      = '0;
  assign directed_score        = '0;
  assign directed_entry        = stage_entry[LANE_LATENCY-1];
  assign directed_square       = '0;
  assign directed_user_fault   = directed_poisoned;
  assign directed_item_fault   = directed_poisoned;

  // report word 0 of each side as the faulty word
  always @* begin
    for (int s = 0; s < 2; s++) begin
      directed_user_bank[4*s +: 4]   = 4'(word_bank(directed_entry[ENTRY_BITS*s +: ENTRY_BITS], 0, 0));
      directed_item_bank[4*s +: 4]   = 4'(word_bank(directed_entry[ENTRY_BITS*s +: ENTRY_BITS], 1, 0));
      directed_user_addr[10*s +: 10] = 10'(word_addr(directed_entry[ENTRY_BITS*s +: ENTRY_BITS], 0, 0));
      directed_item_addr[10*s +: 10] = 10'(word_addr(directed_entry[ENTRY_BITS*s +: ENTRY_BITS], 1, 0));
    end
  end

  integer lane_starts, allowed, edges_ahead;

  always @(posedge clk_core) begin
    // move this cycle's starts into the lanes
    for (int d = LANE_LATENCY - 1; d > 0; d--) begin
      stage_valid[d]    <= stage_valid[d-1];
      stage_poisoned[d] <= stage_poisoned[d-1];
      stage_entry[d]    <= stage_entry[d-1];
    end
    stage_valid[0]    <= directed_start;
    stage_poisoned[0] <= pick_poisoned;
    stage_entry[0]    <= pick_entry;

    // a start frees a window slot for a held replay, and an empty window
    // takes it at once
    if (directed_replay_held && (directed_start != 2'b00 || directed_budget == 0)) begin
      invariant(!directed_replay_in_window, "second replay while one waits in the window");
      directed_replay_held      = 1'b0;
      directed_replay_in_window = 1'b1;
      directed_replay_ahead     = (directed_budget == 0) ? 0 : 6 - (directed_start[0] + directed_start[1]);
    end

    // take a replay into the edge queue, or drop it during a flush
    if (replay_valid && directed_replay_ready && directed && !directed_flushing) begin
      directed_replay_held  = 1'b1;
      directed_replay_entry = replay_entry;
    end
    if (directed_flushing) begin
      directed_replay_held      = 1'b0;
      directed_replay_in_window = 1'b0;
    end

    // enable of cycle n - 2 gates the starts of cycle n + 1
    enable_history = {enable_history[1:0], issue_enable};
    for (int k = 6; k > 0; k--)
      lane_history[k] = lane_history[k-1];
    lane_history[0] = directed_start[0] + directed_start[1];
    lane_starts = 0;
    for (int k = 0; k < 7; k++)
      lane_starts = lane_starts + lane_history[k];

    // decide the starts of the next cycle
    allowed = 0;
    if (directed && !directed_flushing && enable_history[2] && lane_starts < 12)
      allowed = (lane_starts < 11) ? 2 : 1;
    pick_poisoned = '0;
    for (int s = 0; s < 2; s++)
      if (s < allowed) begin
        if (directed_replay_in_window && directed_replay_ahead == 0) begin
          pick_entry[ENTRY_BITS*s +: ENTRY_BITS] = directed_replay_entry;
          directed_replay_in_window = 1'b0;
          directed_replay_starts = directed_replay_starts + 1;
        end else if (directed_budget == 0) begin
          allowed = s;
        end else begin
          pick_entry[ENTRY_BITS*s +: ENTRY_BITS] = directed_next_entry;
          pick_poisoned[s]   = 1'b1;
          directed_next_entry[9:0]   = directed_next_entry[9:0] + 10'd1;
          directed_next_entry[19:10] = directed_next_entry[19:10] + 10'd1;
          if (directed_replay_in_window)
            directed_replay_ahead = directed_replay_ahead - 1;
          if (directed_budget > 0)
            directed_budget = directed_budget - 1;
        end
      end
    directed_start <= (allowed == 2) ? 2'b11 : (allowed == 1) ? 2'b01 : 2'b00;
    replay_blocked <= directed_replay_held;
  end

  // ---------------------------------------------------------------------
  // Memory hub: checkpoint writes with acknowledges, reads for a resume

  logic [63:0] memory [MEMORY_LINES*8];
  integer      write_beats_left = 0;
  integer      write_line;
  integer      ack_due [64];
  integer      ack_line [64];
  logic [63:0] pending_data [64*8];
  integer      ack_head = 0, ack_tail = 0;
  integer      read_credit = 1;
  integer      read_queue [8];
  integer      read_head = 0, read_tail = 0;
  integer      read_beat = 0;
  integer      read_wait = 0;
  integer      line5_slot = -1;
  integer      lines_written = 0;

  // Each channel acknowledges its own lines in order, even lines on channel
  // A and odd lines on channel B. Channel A is often slower, so a later line
  // of channel B is acknowledged first. +ack_in_order keeps one order for both.
  bit          ack_in_order;
  integer      write_channel;
  bit          ack_given [64];
  integer      last_due [2];
  integer      acks_out_of_order = 0;

  initial begin
    ack_in_order = $test$plusargs("ack_in_order");
    last_due[0] = 0;
    last_due[1] = 0;
  end

  assign hub_aborted = 1'b0;
  logic req_open;
  assign hub_req_ready = !rst && req_open && write_beats_left == 0 &&
                         (hub_req_write ? acks_outstanding < 16 : read_credit > 0);

  always @(posedge clk_core) begin
    req_open     <= $urandom_range(0, 3) != 0;
    hub_wr_ready <= $urandom_range(0, 3) != 0;
    hub_wr_ack   <= 1'b0;
    hub_rd_valid <= 1'b0;

    // count tiles that fold while the previous checkpoint has not yet asked
    // for its trailer line, which holds the residual sum (DR21)
    if (!rst && dut.fold_go && residual_sum_enable && write_slot >= 0 && write_slot_line < 16 &&
        dut.next_fold == 13'(write_slot + 1))
      folds_before_trailer = folds_before_trailer + 1;

    if (hub_req_valid && hub_req_ready) begin
      invariant(hub_req_line[20:5] >= 16'(cfg_checkpoint_base) &&
                hub_req_line[20:5] < 16'(cfg_checkpoint_base) + 16, "hub request outside the slots");
      if (hub_req_write) begin
        write_beats_left = 8;
        write_line = hub_req_line % MEMORY_LINES;
        write_channel = ack_in_order ? 0 : int'(hub_req_line[0]);
        if (hub_req_line[4:0] == 5'd5)
          line5_slot = hub_req_line[20:5] - cfg_checkpoint_base;
        write_slot      = hub_req_line[20:5] - cfg_checkpoint_base;
        write_slot_line = hub_req_line[4:0];
      end else begin
        read_queue[read_tail % 8] = hub_req_line % MEMORY_LINES;
        read_tail   = read_tail + 1;
        read_credit = read_credit - 1;
      end
    end

    if (hub_wr_valid && hub_wr_ready) begin
      invariant(write_beats_left > 0, "write beat without a request");
      pending_data[(ack_tail % 64)*8 + 8 - write_beats_left] = hub_wr_data;
      write_beats_left = write_beats_left - 1;
      if (write_beats_left == 0) begin
        ack_line[ack_tail % 64]    = write_line;
        ack_given[ack_tail % 64]   = 1'b0;
        ack_due[ack_tail % 64]     = cycle + $urandom_range(3, 40);
        if (write_channel == 0 && !ack_in_order && $urandom_range(0, 1) == 0)
          ack_due[ack_tail % 64] = ack_due[ack_tail % 64] + $urandom_range(20, 200);
        if (ack_due[ack_tail % 64] < last_due[write_channel])
          ack_due[ack_tail % 64] = last_due[write_channel];
        last_due[write_channel] = ack_due[ack_tail % 64];
        ack_tail = ack_tail + 1;
        acks_outstanding = acks_outstanding + 1;
      end
    end

    // A line is in memory when its acknowledge is given. Take the oldest
    // line that is due, which need not be the oldest line outstanding.
    for (int n = ack_head; n != ack_tail; n++)
      if (!ack_given[n % 64] && ack_due[n % 64] <= cycle) begin
        for (int b = 0; b < 8; b++)
          memory[ack_line[n % 64]*8 + b] = pending_data[(n % 64)*8 + b];
        hub_wr_ack <= 1'b1;
        ack_given[n % 64] = 1'b1;
        if (n != ack_head)
          acks_out_of_order = acks_out_of_order + 1;
        acks_outstanding = acks_outstanding - 1;
        lines_written = lines_written + 1;
        break;
      end
    while (ack_head != ack_tail && ack_given[ack_head % 64])
      ack_head = ack_head + 1;

    // return read lines with gaps between beats
    if (read_head != read_tail) begin
      if (read_wait > 0) begin
        read_wait = read_wait - 1;
      end else if ($urandom_range(0, 2) != 0) begin
        hub_rd_valid <= 1'b1;
        hub_rd_data  <= memory[read_queue[read_head % 8]*8 + read_beat];
        hub_rd_line  <= 21'(read_queue[read_head % 8]);
        hub_rd_beat  <= 3'(read_beat);
        read_beat = read_beat + 1;
        if (read_beat == 8) begin
          read_beat = 0;
          read_head = read_head + 1;
          read_wait = $urandom_range(5, 20);
        end
      end
    end

    if (hub_rd_credit)
      read_credit = read_credit + 1;
  end

  // ---------------------------------------------------------------------
  // Transmit arbiter and frame checks

  integer      drain_period = 1;
  logic [31:0] frame_words [300];
  integer      frame_length = 0;
  integer      frame_number = 0;
  integer      next_marker = 0;
  bit          pass_end_seen = 1'b0;
  integer      frames_seen = 0;
  integer      bubbles = 0;
  integer      queue_peak = 0;
  integer      replay_peak = 0;
  integer      disabled_cycles = 0;

  // A drain period over 100 adds pauses of 2,048 cycles in every 4,096, as
  // when the link is busy with responses, so the flag queue fills up.
  always @(posedge clk_core)
    tx_ready <= !rst && ($urandom_range(0, drain_period % 100 - 1) == 0) &&
                !(drain_period > 100 && cycle % 4096 < 2048);

  function automatic integer slot_beat(input integer slot, input integer beat);
    return ((cfg_checkpoint_base + slot) * 32 % MEMORY_LINES) * 8 + beat;
  endfunction

  task automatic check_slot(input integer tile, input string where);
    integer differences;
    logic [63:0] expect_beat;
    differences = 0;
    for (int b = 0; b < 136; b++) begin
      expect_beat = checkpoint_expect[tile*136 + b];
      if (b == 128)
        expect_beat[63:48] = 16'(run_id);
      if (memory[slot_beat(tile, b)] !== expect_beat) begin
        if (differences < 3)
          $display("  slot %0d beat %0d: %016h, expected %016h", tile, b,
                   memory[slot_beat(tile, b)], expect_beat);
        differences = differences + 1;
      end
    end
    check(differences == 0, $sformatf("checkpoint %0d %s", tile, where));
  endtask

  function automatic integer find_record(input logic [63:0] value);
    integer found, tile;
    found = -1;
    for (int k = 0; k < 3; k++) begin
      tile = next_marker + k;
      if (tile < run_tiles && tile % 1024 == value[63:54])
        for (int r = record_first[tile]; r < record_first[tile] + record_count[tile]; r++)
          if (found < 0 && record_value[r] == value && !record_taken[r])
            found = r;
    end
    return found;
  endfunction

  task automatic check_frame();
    logic [7:0]  opcode;
    logic [15:0] body;
    integer      n, marker, bad, index, tile, count, held;
    logic [31:0] expect_word;
    opcode = frame_words[0][23:16];
    body   = frame_words[1][31:16];
    bad    = 0;
    if (frame_words[0][31:24] != 8'h01 || frame_words[0][15:0] != 16'(frame_number) ||
        frame_words[1][15:0] != 16'h0000 || frame_words[2] != {pass_number, run_number})
      bad = bad + 1;

    if (opcode == 8'h41) begin
      check(frame_length == 264 && body == 16'd1048, "pass-end frame length");
      check(next_marker == run_tiles && !pass_end_seen, "pass-end frame after the last marker");
      for (int w = 2; w < 264 && w < frame_length; w++) begin
        expect_word = pass_end_expect[w];
        if (w == 2)
          expect_word[15:0] = 16'(run_id);
        if (frame_words[w] !== expect_word) begin
          if (bad < 3)
            $display("  pass-end word %0d: %08h, expected %08h", w, frame_words[w], expect_word);
          bad = bad + 1;
        end
      end
      pass_end_seen = 1'b1;
    end else begin
      n      = frame_words[3][31:16];
      marker = frame_words[3][15:8];
      if (opcode != 8'h40 || frame_words[3][7:0] != 8'h00 || marker > 1 || n > 128 ||
          (marker == 0 && n != 128) || body != 16'(8 + 8*n + 8*marker) ||
          frame_length != 4 + 2*n + 2*marker)
        bad = bad + 1;
      for (int r = 0; r < n && 4 + 2*r + 1 < frame_length; r++) begin
        index = find_record({frame_words[4 + 2*r], frame_words[5 + 2*r]});
        if (index < 0) begin
          if (bad < 3)
            $display("  record %08h%08h not expected or repeated", frame_words[4 + 2*r], frame_words[5 + 2*r]);
          bad = bad + 1;
        end else begin
          record_taken[index] = 1'b1;
        end
      end
      if (marker == 1 && bad == 0) begin
        tile  = frame_words[4 + 2*n];
        count = frame_words[5 + 2*n];
        held  = 0;
        if (tile < MAX_TILES)
          for (int r = record_first[tile]; r < record_first[tile] + record_count[tile]; r++)
            held = held + record_taken[r];
        check(tile == next_marker && tile < run_tiles && count == record_count[tile] && held == count,
              $sformatf("marker of tile %0d (expected %0d) counts %0d, holds %0d", tile, next_marker, count, held));
        if (tile == next_marker && tile < run_tiles)
          check_slot(tile, "in memory when its marker arrives");
        next_marker = next_marker + 1;
      end
    end
    check(bad == 0, $sformatf("run %0d frame %0d content", run_id, frame_number));
    frame_number = frame_number + 1;
    frames_seen  = frames_seen + 1;
  endtask

  always @(posedge clk_core) begin
    if (frame_length > 0 && !tx_valid)
      bubbles = bubbles + 1;
    if (tx_valid && tx_ready) begin
      invariant(tx_bytes == 3'd4, "frame word with fewer than four bytes");
      if (frame_length < 300)
        frame_words[frame_length] = tx_data;
      frame_length = frame_length + 1;
      if (tx_last) begin
        check_frame();
        frame_length = 0;
      end
    end

    // the flag queue never overflows
    if (!rst) begin
      used = dut.queue_count + dut.queue_write[0] + dut.queue_write[1] - dut.queue_read;
      invariant(used <= 512, "flag queue overflow");
      invariant(dut.pending_markers <= 3, "more than three markers pending");
      if (dut.queue_count > queue_peak)
        queue_peak = dut.queue_count;
      if (dut.replay.fill > replay_peak)
        replay_peak = dut.replay.fill;
      if (!issue_enable && run_live && !issue_stopped)
        disabled_cycles = disabled_cycles + 1;
    end
  end

  // ---------------------------------------------------------------------
  // Case script

  integer fd;
  string  keyword;

  task automatic wait_cycles(input integer count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic read_pass();
    integer tile, edges, code, k, n, total, bad;
    logic [63:0] value;
    logic [47:0] entry;
    integer score, flag, fault;
    logic [35:0] square;
    bad = 0;
    code = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %h", pass_id, pass_tiles, pass_base, pass_shift,
                   pass_threshold, pass_slot_base, pass_residual_control, pass_residual_code,
                   pass_residual_scale, pass_residual_limit);
    if (code != 10 || pass_tiles > MAX_TILES) bad = bad + 1;
    total = 0;
    for (int t = 0; t < pass_tiles; t++) begin
      code = $fscanf(fd, "%s %d %d %d", keyword, tile, edges, tile_hold[t]);
      if (code != 4 || keyword != "tile" || tile != t) bad = bad + 1;
      tile_first[t] = total;
      tile_edge_count[t] = edges;
      for (int e = 0; e < edges; e++) begin
        code = $fscanf(fd, "%s %h %d %d %d %h", keyword, entry, score, flag, fault, square);
        if (code != 6 || keyword != "edge" || total >= MAX_EDGES) bad = bad + 1;
        edge_entry[total % MAX_EDGES] = entry;
        edge_score[total % MAX_EDGES] = score;
        edge_flag[total % MAX_EDGES]  = flag[0];
        edge_fault[total % MAX_EDGES] = fault;
        edge_square[total % MAX_EDGES] = SQUARE_BITS'(square);
        total = total + 1;
      end
    end
    for (int e = total; e < MAX_EDGES; e++)
      edge_entry[e] = '1;
    total = 0;
    for (int t = 0; t < pass_tiles; t++) begin
      code = $fscanf(fd, "%s %d %d", keyword, k, n);
      if (code != 3 || keyword != "records" || k != t) bad = bad + 1;
      record_first[t] = total;
      record_count[t] = n;
      for (int r = 0; r < n; r++) begin
        code = $fscanf(fd, "%h", value);
        if (code != 1) bad = bad + 1;
        record_value[total % MAX_EDGES] = value;
        total = total + 1;
      end
    end
    for (int t = 0; t < pass_tiles; t++) begin
      code = $fscanf(fd, "%s %d", keyword, k);
      if (code != 2 || keyword != "checkpoint" || k != t) bad = bad + 1;
      for (int b = 0; b < 136; b++) begin
        code = $fscanf(fd, "%h", value);
        if (code != 1) bad = bad + 1;
        checkpoint_expect[t*136 + b] = value;
      end
    end
    code = $fscanf(fd, "%s", keyword);
    if (code != 1 || keyword != "pass_end") bad = bad + 1;
    for (int w = 0; w < 264; w++) begin
      code = $fscanf(fd, "%h", value);
      if (code != 1) bad = bad + 1;
      pass_end_expect[w] = value[31:0];
    end
    check(bad == 0, $sformatf("pass %0d read from the script", pass_id));
    $display("pass %0d: %0d tiles, %0d edges, RESIDUAL_CTRL %0d", pass_id, pass_tiles,
             tile_first[pass_tiles-1] + tile_edge_count[pass_tiles-1], pass_residual_control);
  endtask

  task automatic stop_run(input string why);
    integer timeout;
    issue_stopped = 1'b1;
    @(posedge clk_core);
    rp_flush <= 1'b1;
    @(posedge clk_core);
    rp_flush <= 1'b0;
    wait_cycles(50);
    timeout = 0;
    while (!rp_flushed && timeout < 20000) begin
      @(posedge clk_core);
      timeout = timeout + 1;
    end
    check(rp_flushed, $sformatf("run %0d flushed after %s", run_id, why));
    check(frame_length == 0, $sformatf("run %0d no partial frame left after the flush", run_id));
  endtask

  task automatic play_run(input integer run, input string kind, input integer first,
                          input integer drain, input integer stop, input integer stop_arg,
                          input integer error);
    integer timeout, frames_before, edges_expected, records_expected, scrubs_before;
    bit     stopped, errored;

    run_id       = run;
    run_first    = (first < 0) ? next_marker : first;
    run_tiles    = pass_tiles;
    drain_period = drain;
    $display("run %0d: %s from tile %0d, drain 1 in %0d, stop %0d/%0d, error %0d",
             run, kind, run_first, drain, stop, stop_arg, error);

    // configuration as copied at the start of the pass
    cfg_threshold       <= 22'(pass_threshold);
    cfg_hist_base       <= 22'(pass_base);
    cfg_hist_shift      <= 5'(pass_shift);
    cfg_tile_count      <= 13'(pass_tiles);
    cfg_checkpoint_base <= 16'(pass_slot_base);
    pass_number         <= 16'(pass_id);
    run_number          <= 16'(run);
    residual_sum_enable    <= pass_residual_control[1];
    cfg_residual_flag      <= pass_residual_control[0];
    cfg_residual_shift     <= 3'(pass_residual_code);
    cfg_residual_scale     <= 18'(pass_residual_scale);
    cfg_residual_threshold <= pass_residual_limit;
    if (kind == "start") begin
      rp_start <= 1'b1;
    end else begin
      rp_resume      <= 1'b1;
      rp_resume_tile <= 13'(run_first);
    end

    // host and scheduler state of the run
    frame_number  = 0;
    next_marker   = run_first;
    pass_end_seen = 1'b0;
    next_open     = run_first;
    folded_next   = run_first;
    line5_slot    = -1;
    results_seen  = 0;
    for (int t = 0; t < MAX_TILES; t++) begin
      issue_pointer[t]  = 0;
      tile_opened[t]    = 1'b0;
      tile_done_seen[t] = 1'b0;
    end
    for (int r = 0; r < MAX_EDGES; r++)
      if (record_value[r][63:54] >= run_first)
        record_taken[r] = 1'b0;
    for (int e = 0; e < MAX_EDGES; e++)
      edge_fault_used[e] = 1'b0;
    for (int n = 0; n < 8; n++)
      bad_valid[n] = 1'b0;
    frames_before = frames_seen;
    scrubs_before = scrubs_seen;
    @(posedge clk_core);
    rp_start  <= 1'b0;
    rp_resume <= 1'b0;
    run_live      = 1'b1;
    issue_stopped = 1'b0;

    // run until the pass end, a stop or an error
    stopped = 1'b0;
    errored = 1'b0;
    timeout = 0;
    while (!pass_end_seen && !stopped && !errored && timeout < 400000) begin
      @(posedge clk_core);
      timeout = timeout + 1;
      if (rp_error) begin
        check(rp_error_code == 4'(error), $sformatf("run %0d error code %0d, expected %0d",
                                                    run, rp_error_code, error));
        errored = 1'b1;
      end else if ((stop == 1 && results_seen >= stop_arg) ||
                   (stop == 2 && line5_slot == run_first + stop_arg)) begin
        stopped = 1'b1;
      end
    end
    check(timeout < 400000, $sformatf("run %0d ends in time", run));

    if (stopped || errored) begin
      stop_run(stopped ? "a stop" : "an error");
      if (stop == 2)
        check_slot(run_first + stop_arg, "written in full although the flush came during it");
      frames_before = frames_seen;
      wait_cycles(2000);
      check(frames_seen == frames_before, $sformatf("run %0d sends no frame after its flush", run));
    end else begin
      check(error == 0, $sformatf("run %0d raised error %0d", run, error));
      @(posedge clk_core);
      edges_expected = 0;
      records_expected = 0;
      for (int t = 0; t < pass_tiles; t++) begin
        edges_expected   = edges_expected + tile_edge_count[t];
        records_expected = records_expected + record_count[t];
      end
      check(next_marker == pass_tiles, $sformatf("run %0d every marker arrives", run));
      check(edges_scored == 32'(edges_expected) && records_flagged == 32'(records_expected),
            $sformatf("run %0d counters %0d edges, %0d records", run, edges_scored, records_flagged));
      check(markers_queued == 16'(pass_tiles), $sformatf("run %0d markers queued", run));
      check(residual_total == {pass_end_expect[6], pass_end_expect[7]},
            $sformatf("run %0d residual sum %016h for the register, expected %08h%08h", run, residual_total,
                      pass_end_expect[6], pass_end_expect[7]));
    end
    if (error == 2)
      check(frame_number == 0, $sformatf("run %0d sends no frame", run));

    // let the lanes drain
    run_live      = 1'b0;
    issue_stopped = 1'b1;
    wait_cycles(LATENCY + 10);
    $display("run %0d: %0d frames, %0d scrubs, queue peak %0d, issue held %0d cycles, frame bubbles %0d",
             run, frame_number, scrubs_seen - scrubs_before, queue_peak, disabled_cycles, bubbles);
  endtask

  // ---------------------------------------------------------------------
  // Directed cases

  task automatic directed_open(input string name);
    integer timeout;
    run_id = run_id + 1;
    $display("run %0d: directed, %s", run_id, name);
    directed          <= 1'b1;
    directed_flushing <= 1'b0;
    directed_budget    = 0;
    run_first          = 0;
    run_tiles          = 1;
    tile_first[0]      = 0;
    tile_edge_count[0] = 4000;
    tile_hold[0]       = 0;
    cfg_threshold     <= 22'h1fffff;
    cfg_tile_count    <= 13'd1;
    run_number        <= 16'(run_id);
    rp_start          <= 1'b1;
    next_marker   = 0;
    next_open     = 0;
    folded_next   = 0;
    frame_number  = 0;
    pass_end_seen = 1'b0;
    for (int t = 0; t < MAX_TILES; t++) begin
      tile_opened[t]    = 1'b0;
      tile_done_seen[t] = 1'b0;
    end
    for (int n = 0; n < 8; n++)
      bad_valid[n] = 1'b0;
    @(posedge clk_core);
    rp_start <= 1'b0;
    run_live  = 1'b1;

    // wait for the clear and the tile
    timeout = 0;
    while (!(tile_opened[0] && issue_enable) && timeout < 2000) begin
      @(posedge clk_core);
      timeout = timeout + 1;
    end
    check(tile_opened[0] && issue_enable, $sformatf("run %0d opens its tile and enables issue", run_id));
  endtask

  task automatic directed_close(input string why);
    directed_budget    = 0;
    directed_flushing <= 1'b1;
    stop_run(why);
    wait_cycles(LANE_LATENCY + 5);
    check(dut.replay.fill == 0 && dut.replay.state == 0,
          $sformatf("run %0d leaves the replay queue empty and the sequencer idle", run_id));
    run_live           = 1'b0;
    directed          <= 1'b0;
    directed_flushing <= 1'b0;
    @(posedge clk_core);
  endtask

  // Drive the replay queue to the case of the replay limit: 16 entries wait
  // when the head is decided for a replay, and every later start is
  // poisoned, so the queue fills as far as the reservation lets it. The 16
  // poisoned edges start first, then the stream pauses for FULL_COUNT_GAP
  // cycles, so that the last of them arrives just before the decision and
  // the resumed stream is in the lanes.
  localparam int FULL_COUNT_GAP = 10;

  task automatic full_count_case();
    integer timeout, decided_fill, decided_flight, decided_input, decided_cycle;
    integer peak, peak_cycle, held_cycles, resumed_cycle, fill_now, replays_before;
    integer first_peak, slow_before;
    bit     decided, decided_replay, peaked, resumed;
    integer gap;

    directed_open("replay queue at its full count");
    if (!$value$plusargs("full_count_gap=%d", gap))
      gap = FULL_COUNT_GAP;
    directed_next_entry = '0;
    directed_budget     = 16;
    while (directed_budget > 0)
      @(posedge clk_core);
    wait_cycles(gap);
    directed_budget = -1;

    decided        = 1'b0;
    peaked         = 1'b0;
    resumed        = 1'b0;
    peak           = 0;
    peak_cycle     = 0;
    replays_before = directed_replay_starts;
    first_peak     = 0;
    slow_before    = ecc_slow;
    held_cycles    = 0;
    resumed_cycle  = 0;
    timeout        = 0;
    while (!resumed && timeout < 20000) begin
      @(posedge clk_core);
      timeout = timeout + 1;
      fill_now = dut.replay.fill;
      // the first head is decided after the scrub of its item word
      if (!decided && dut.replay.state == 2 && dut.replay.scrub_done && !dut.replay.slow &&
          dut.replay.word_side && !dut.replay.item_scrub_valid) begin
        decided        = 1'b1;
        decided_replay = dut.replay.enter_replay;
        decided_fill   = fill_now;
        decided_flight = dut.in_flight;
        decided_input  = dut.poisoned_count;
        decided_cycle  = cycle;
      end
      if (decided && ecc_slow == slow_before && fill_now > first_peak)
        first_peak = fill_now;
      if (decided && fill_now > peak) begin
        peak       = fill_now;
        peak_cycle = cycle;
      end
      if (decided && !issue_enable)
        held_cycles = held_cycles + 1;
      // The reservation stops the issue before the queue can overfill, and
      // the issue starts again once the slow path has freed entries.
      if (decided && !issue_enable && fill_now >= 54)
        peaked = 1'b1;
      if (peaked && issue_enable) begin
        resumed       = 1'b1;
        resumed_cycle = cycle;
      end
    end
    $display("run %0d: %0d waiting at the replay decision in cycle %0d, %0d in flight, %0d poisoned in the input register",
             run_id, decided_fill, decided_cycle, decided_flight, decided_input);
    $display("run %0d: replay queue peak %0d of %0d before the first slow result, %0d in cycle %0d",
             run_id, first_peak, dut.replay.DEPTH, peak, peak_cycle);
    $display("run %0d: issue held %0d cycles, resumed in cycle %0d", run_id, held_cycles, resumed_cycle);
    check(decided && decided_replay && decided_fill == 16,
          $sformatf("run %0d decides a replay with %0d waiting, expected 16", run_id, decided_fill));
    check(decided_flight + decided_input >= 20, $sformatf("run %0d has %0d results in flight and %0d in the input register at the decision",
                                                       run_id, decided_flight, decided_input));
    // a replay offered at the decision may start only after the issue resumes
    timeout = 0;
    while (directed_replay_starts == replays_before && timeout < 20000) begin
      @(posedge clk_core);
      timeout = timeout + 1;
    end
    check(directed_replay_starts > replays_before, $sformatf("run %0d starts its replay", run_id));
    check(peak >= 54 && peak <= 64, $sformatf("run %0d fills the replay queue to %0d, within 54 to 64", run_id, peak));
    check(resumed, $sformatf("run %0d resumes issue after the slow path frees entries", run_id));
    directed_close("the full count");
  endtask

  // An edge whose user word 0 holds a double error has its vector refetched,
  // and the line is dropped as by a hub abort. With flush_first the flush
  // of the failing pass comes before refetch_done, otherwise after it.
  task automatic dropped_refetch_case(input bit flush_first);
    integer timeout, dropped_before, refetches_before, uncorrectable_before, replays_before;
    bit     errored;
    logic [3:0] code;

    directed_open(flush_first ? "refetch dropped after the flush" : "refetch dropped, then scrubbed again");
    directed_next_entry = 48'h0000_0002_507b;
    add_bad(0, word_bank(directed_next_entry, 0, 0), word_addr(directed_next_entry, 0, 0), 2);
    refetch_drops        = 1'b1;
    refetch_delay_low    = 40;
    refetch_delay_high   = 40;
    dropped_before       = refetches_dropped;
    refetches_before     = refetches_seen;
    uncorrectable_before = ecc_uncorrectable;
    replays_before       = replays;
    directed_budget      = 1;

    // wait for the refetch request
    timeout = 0;
    while (refetches_seen == refetches_before && timeout < 2000) begin
      @(posedge clk_core);
      timeout = timeout + 1;
    end
    check(refetches_seen == refetches_before + 1 && refetch_side == 1'b0,
          $sformatf("run %0d asks for the user vector again", run_id));

    if (flush_first) begin
      stop_run("a flush during the refetch");
      wait_cycles(60);
      check(refetches_dropped == dropped_before + 1, $sformatf("run %0d refetch dropped after the flush", run_id));
      check(rp_flushed && dut.replay.state == 0 && dut.replay.fill == 0,
            $sformatf("run %0d sequencer idle after the late refetch_done", run_id));
      check(ecc_uncorrectable == uncorrectable_before + 1 && replays == replays_before,
            $sformatf("run %0d one uncorrectable scrub and no replay", run_id));
    end else begin
      errored = 1'b0;
      timeout = 0;
      while (!errored && timeout < 2000) begin
        @(posedge clk_core);
        timeout = timeout + 1;
        if (rp_error) begin
          errored = 1'b1;
          code    = rp_error_code;
        end
        invariant(!replay_valid && !dut.slow_valid, "replay or slow result after a dropped refetch");
      end
      check(refetches_dropped == dropped_before + 1, $sformatf("run %0d refetch dropped", run_id));
      check(errored && code == 4'd3, $sformatf("run %0d raises error 3 on the word scrubbed after the drop", run_id));
      check(ecc_uncorrectable == uncorrectable_before + 2 && replays == replays_before,
            $sformatf("run %0d two uncorrectable scrubs and no replay", run_id));
      wait_cycles(20);
      check(dut.replay.state == 0 && dut.replay.fill == 0 && !issue_enable,
            $sformatf("run %0d queue dropped and issue held until the flush", run_id));
    end
    refetch_drops      = 1'b0;
    refetch_delay_low  = 10;
    refetch_delay_high = 80;
    directed_close("a dropped refetch");
  endtask

  // After a dropped refetch the next run replays a corrected edge as usual
  task automatic replay_after_drop_case();
    integer replays_before, starts_before;
    directed_open("replay after a dropped refetch");
    directed_next_entry = 48'h0000_0002_507b;
    add_bad(0, word_bank(directed_next_entry, 0, 0), word_addr(directed_next_entry, 0, 0), 1);
    replays_before  = replays;
    starts_before   = directed_replay_starts;
    directed_budget = 1;
    wait_cycles(300);
    check(replays == replays_before + 1 && directed_replay_starts == starts_before + 1 && edges_scored == 32'd1,
          $sformatf("run %0d replays the corrected edge and counts it", run_id));
    directed_close("the replay");
  endtask

  // ---------------------------------------------------------------------
  // Main sequence

  initial begin
    integer code, run, first, drain, stop, stop_arg, error, slot;
    integer slow_expected, refetches_expected;
    logic [63:0] seed_total;
    string  kind;
    string  path;

    rp_start = 1'b0; rp_resume = 1'b0; rp_flush = 1'b0; rp_resume_tile = '0;
    inject_valid = 1'b0; inject_side = 1'b0; inject_bank = '0; inject_address = '0; inject_bit = '0;
    residual_sum_enable = 1'b0; cfg_residual_flag = 1'b0; cfg_residual_shift = '0; cfg_residual_scale = '0;
    cfg_residual_threshold = '0;
    cfg_threshold = '0; cfg_hist_base = '0; cfg_hist_shift = '0; cfg_tile_count = 13'd1; cfg_checkpoint_base = '0;
    pass_number = '0; run_number = '0;
    candidate_valid = '0; throttle = 1'b0;
    scrub_status = '0;
    scrub_data = '0;
    hub_wr_ack = 1'b0; hub_rd_valid = 1'b0; hub_rd_data = '0; hub_rd_line = '0; hub_rd_beat = '0;
    for (int d = 0; d < LATENCY; d++) line_valid[d] = '0;
    for (int t = 0; t < MAX_TILES; t++) issue_pointer[t] = 0;
    for (int n = 0; n < 8; n++) bad_valid[n] = 1'b0;
    for (int m = 0; m < MEMORY_LINES*8; m++) memory[m] = '0;
    for (int r = 0; r < MAX_EDGES; r++) record_taken[r] = 1'b0;

    if (!$value$plusargs("case=%s", path))
      path = "tests/cases/result/passes.txt";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("cannot open %s", path);
      $display("0 passed, 1 failed");
      $stop(0);
    end

    wait_cycles(4);
    rst_next <= 1'b0;
    wait_cycles(1);
    rst <= 1'b0;
    wait_cycles(5);
    check(rp_flushed && !issue_enable, "idle after reset, flushed and not issuing");
    check(residual_total == '0, $sformatf("residual sum %016h after reset, expected 0", residual_total));

    // an error injection reaches the item side with a one-bit mask
    inject_valid <= 1'b1; inject_side <= 1'b1; inject_bank <= 4'd9;
    inject_address <= 10'd517; inject_bit <= 7'd70;
    @(posedge clk_core);
    inject_valid <= 1'b0;
    wait_cycles(20);
    check(injects_seen == 1 && inject_mask_seen == (72'd1 << 70) && inject_addr_seen == 100000 + 9*1024 + 517,
          "error injection request");

    forever begin
      code = $fscanf(fd, "%s", keyword);
      if (code != 1 || keyword == "end")
        break;
      if (keyword == "generated") begin
        code = $fscanf(fd, "%s", keyword);
      end else if (keyword == "pass") begin
        read_pass();
      end else if (keyword == "ecc") begin
        code = $fscanf(fd, "%d %d", slow_expected, refetches_expected);
      end else if (keyword == "seed") begin
        code = $fscanf(fd, "%d %h", slot, seed_total);
        check(code == 2, "seed line read from the script");
        memory[slot_beat(slot, RESIDUAL_BEAT)] = seed_total;
      end else if (keyword == "corrupt") begin
        code = $fscanf(fd, "%d", slot);
        memory[slot_beat(slot, 128)] = memory[slot_beat(slot, 128)] ^ 64'd1;
      end else if (keyword == "run") begin
        code = $fscanf(fd, "%d %s %d %d %d %d %d", run, kind, first, drain, stop, stop_arg, error);
        check(code == 7 && (kind == "start" || kind == "resume"), $sformatf("run %0d read from the script", run));
        play_run(run, kind, first, drain, stop, stop_arg, error);
      end else begin
        check(1'b0, $sformatf("unknown script line %s", keyword));
        break;
      end
    end
    check(code == 1 && keyword == "end", "script read to its end");

    $display("coverage: %0d results overtake the previous tile, %0d tiles complete inside the previous checkpoint write, queue peak %0d, %0d checkpoint lines acknowledged out of order",
             interleaved_results, short_tile_in_checkpoint, queue_peak, acks_out_of_order);
    $display("coverage: replay queue peak %0d of %0d entries", replay_peak, dut.replay.DEPTH);
    $display("coverage: %0d tiles fold with the residual sum on before the trailer line of the previous checkpoint",
             folds_before_trailer);

    // whole-case checks
    check(invariant_failures == 0, $sformatf("%0d invariant failures", invariant_failures));
    check(starts_while_disabled == 0, "no start while issue_enable is low");
    check(bubbles == 0, $sformatf("%0d bubbles inside frames", bubbles));
    check(interleaved_results > 100, $sformatf("%0d results overtake the last result of the previous tile",
                                               interleaved_results));
    check(short_tile_in_checkpoint > 0, $sformatf("%0d tiles complete while the previous checkpoint is written",
                                                  short_tile_in_checkpoint));
    check(queue_peak > 400, $sformatf("the all-flagged tile fills the flag queue (peak %0d)", queue_peak));
    check(folds_before_trailer > 0, $sformatf("%0d tiles fold before the trailer line of the previous checkpoint",
                                              folds_before_trailer));
    if (!ack_in_order)
      check(acks_out_of_order > 0, $sformatf("%0d checkpoint lines acknowledged before an older line",
                                             acks_out_of_order));
    check(replays > 0 && ecc_corrected > 0 && ecc_uncorrectable > 0,
          $sformatf("replays %0d, corrected %0d, uncorrectable %0d", replays, ecc_corrected, ecc_uncorrectable));
    check(ecc_slow == 32'(slow_expected),
          $sformatf("%0d edges scored on the slow path, expected %0d", ecc_slow, slow_expected));
    check(refetches_seen == refetches_expected,
          $sformatf("%0d refetches, expected %0d", refetches_seen, refetches_expected));

    // directed cases after the script, whose counts are checked above
    full_count_case();
    dropped_refetch_case(1'b0);
    dropped_refetch_case(1'b1);
    replay_after_drop_case();
    check(invariant_failures == 0, $sformatf("%0d invariant failures in the directed cases", invariant_failures));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $stop(0);
    $finish(0);
  end

endmodule
