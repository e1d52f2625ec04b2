// Tile scheduler and edge fetch
module tile_scheduler
  import sddmm_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst,

  // pass configuration
  input  logic [20:0]             cfg_table_line,
  input  logic [12:0]             cfg_tile_count,
  input  logic [20:0]             cfg_edge_base_line,
  input  logic [20:0]             cfg_edge_limit_line,
  input  logic [10:0]             cfg_user_base,
  input  logic [10:0]             cfg_user_limit,
  input  logic [10:0]             cfg_item_base,
  input  logic [10:0]             cfg_item_limit,

  // control
  input  logic                    sched_start,
  input  logic [12:0]             sched_first_tile,
  input  logic                    sched_flush,
  output logic                    sched_idle,
  output logic                    sched_error,
  output logic [3:0]              sched_error_code,
  output logic [12:0]             sched_error_tile,
  output logic [12:0]             tile_fetching,

  // issue unit
  output logic [1:0]              queue_valid,
  output logic [2*ENTRY_BITS-1:0] queue_entry,
  input  logic [1:0]              queue_ready,
  output logic [1:0]              tile_ready,

  // result path
  output logic                    tile_open,
  output logic [12:0]             tile_open_number,
  output logic [20:0]             tile_open_edges,
  input  logic                    tile_done,
  input  logic [12:0]             tile_done_number,
  input  logic                    tile_folded,
  input  logic [12:0]             tile_folded_number,
  input  logic                    replay_valid,
  input  logic [ENTRY_BITS-1:0]   replay_entry,
  output logic                    replay_ready,
  input  logic                    refetch_valid,
  input  logic                    refetch_side,
  input  logic                    refetch_copy,
  input  logic [INDEX_BITS-1:0]   refetch_vector,
  output logic                    refetch_done,

  // memory hub clients: 0 tile table, 1 edges, 2 user loader, 3 item loader
  output logic [3:0]              hub_req_valid,
  input  logic [3:0]              hub_req_ready,
  output logic [4*21-1:0]         hub_req_line,
  input  logic [3:0]              hub_rd_valid,
  input  logic [4*64-1:0]         hub_rd_data,
  // The table reader tracks its own line, so the table client's rd_line is unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*21-1:0]         hub_rd_line,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4*3-1:0]          hub_rd_beat,
  output logic [3:0]              hub_rd_credit,
  output logic [3:0]              hub_urgent,
  input  logic [3:0]              hub_abort,

  // user side loader
  output logic                    user_load_valid,
  input  logic                    user_load_ready,
  output logic                    user_load_copy,
  output logic [9:0]              user_load_vector,
  output logic [2:0]              user_load_word,
  output logic [63:0]             user_load_data,

  // item side loader
  output logic                    item_load_valid,
  input  logic                    item_load_ready,
  output logic                    item_load_copy,
  output logic [9:0]              item_load_vector,
  output logic [2:0]              item_load_word,
  output logic [63:0]             item_load_data
);

  localparam int TABLE  = 0;
  localparam int EDGES  = 1;
  localparam int USER   = 2;
  localparam int ITEM   = 3;

  // Hub read credits in lines; the hub's CREDITS must match these
  localparam int EDGE_CREDIT   = 64;
  localparam int LOADER_CREDIT = 16;

  localparam int ENTRY_DEPTH = 32;
  localparam int USER_PACE   = 64;
  localparam int BLOCK_LINES = 1024;

  localparam logic [1:0] S_IDLE  = 2'd0;
  localparam logic [1:0] S_RUN   = 2'd1;
  localparam logic [1:0] S_HALT  = 2'd2;
  localparam logic [1:0] S_FLUSH = 2'd3;

  logic [1:0] state;
  logic       running;
  logic       begin_pass;

  assign running    = state == S_RUN;
  assign begin_pass = sched_start && state == S_IDLE;

  // Tile table reader

  logic        table_pending;
  logic        table_stop;
  logic [12:0] table_next;
  logic [12:0] table_line_tile;
  logic [12:0] table_first;
  logic [63:0] table_data;
  logic [2:0]  table_beat;
  logic        table_beat_valid;
  logic [12:0] table_tile;
  logic        table_in_range;

  logic        entry_push;
  logic        entry_pop;
  logic [64:0] entry_in;
  logic [64:0] entry_head;
  logic        entry_empty;
  logic [$clog2(ENTRY_DEPTH+1)-1:0] entry_count;

  // Register each table beat as it arrives, so that the entry checks start
  // from registers and not from the hub's far read data.
  always_ff @(posedge clk_core) begin
    if (rst)
      table_beat_valid <= 1'b0;
    else
      table_beat_valid <= hub_rd_valid[TABLE];
    table_data <= hub_rd_data[64*TABLE +: 64];
    table_beat <= hub_rd_beat[3*TABLE +: 3];
  end

  assign table_tile     = {table_line_tile[12:2], table_beat[2:1]};
  assign table_in_range = table_tile >= table_first && table_tile < cfg_tile_count;

  // Request the next line once its four entries fit. The request comes from
  // registers a cycle after the state that asks for it, and it is withdrawn
  // after a take, since the hub does not take a client twice in a row.
  logic        table_request;
  logic [20:0] table_request_line;
  logic        table_taken;
  logic        table_taken_q;
  logic        table_quiet;

  assign table_taken                  = table_request && hub_req_ready[TABLE];
  assign table_quiet                  = !table_pending && !table_request && !table_taken_q;
  assign hub_req_valid[TABLE]         = table_request;
  assign hub_req_line[21*TABLE +: 21] = table_request_line;
  assign hub_urgent[TABLE]            = 1'b0;

  // The take is registered before it marks the line pending, so that the
  // hub's ready only reaches flip-flops here.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      table_request <= 1'b0;
      table_taken_q <= 1'b0;
    end else begin
      if (table_request)
        table_request <= !hub_req_ready[TABLE];
      else
        table_request <= running && !table_pending && !table_stop && !table_taken_q &&
                         table_next < cfg_tile_count &&
                         entry_count <= ($bits(entry_count))'(ENTRY_DEPTH - 4);
      table_taken_q <= table_taken;
    end
    table_request_line <= cfg_table_line + 21'(table_next[12:2]);
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      table_pending <= 1'b0;
    end else begin
      if (table_taken_q) begin
        table_pending   <= 1'b1;
        table_line_tile <= {table_next[12:2], 2'b00};
        table_first     <= table_next;
      end
      if (table_beat_valid && table_beat == 3'd7) begin
        table_pending <= 1'b0;
        table_next    <= table_line_tile + 13'd4;
      end
      if (hub_abort[TABLE])
        table_pending <= 1'b0;
      if (begin_pass)
        table_next <= sched_first_tile;
    end
  end

  always_ff @(posedge clk_core)
    if (rst)
      hub_rd_credit[TABLE] <= 1'b0;
    else
      hub_rd_credit[TABLE] <= table_beat_valid && table_beat == 3'd7;

  // check the edge list on the first half of an entry
  logic [20:0] held_line;
  logic [20:0] held_count;
  logic        held_edges_ok;
  logic [16:0] count_lines;
  logic [21:0] list_end;

  assign count_lines = 17'((table_data[52:32] + 21'd15) >> 4);
  assign list_end    = {1'b0, table_data[26:6]} + 22'(count_lines);

  always_ff @(posedge clk_core)
    if (table_beat_valid && !table_beat[0]) begin
      held_line     <= table_data[26:6];
      held_count    <= table_data[52:32];
      held_edges_ok <= table_data[5:0] == 6'd0 &&
                       (table_data[63:52] == '0 || table_data[63:32] == 32'h0010_0000) &&
                       table_data[26:6] >= cfg_edge_base_line &&
                       list_end <= {1'b0, cfg_edge_limit_line};
    end

  // check both blocks on the second half
  logic [15:0] user_block;
  logic [15:0] item_block;
  logic [11:0] user_region;
  logic [11:0] item_region;
  logic        entry_ok;

  assign user_block  = table_data[15:0];
  assign item_block  = table_data[31:16];
  assign user_region = {1'b0, cfg_user_base} + {1'b0, user_block[10:0]};
  assign item_region = {1'b0, cfg_item_base} + {1'b0, item_block[10:0]};
  assign entry_ok    = held_edges_ok &&
                       user_block[15:11] == '0 && user_region < {1'b0, cfg_user_limit} &&
                       item_block[15:11] == '0 && item_region < {1'b0, cfg_item_limit};

  assign entry_push = running && !table_stop && table_beat_valid && table_beat[0] &&
                      table_in_range;
  assign entry_in   = {!entry_ok, held_line, held_count, user_region[10:0], item_region[10:0]};

  // stop reading after a bad entry
  always_ff @(posedge clk_core)
    if (rst || begin_pass)
      table_stop <= 1'b0;
    else if (entry_push && !entry_ok)
      table_stop <= 1'b1;

  sched_fifo #(.WIDTH(65), .DEPTH(ENTRY_DEPTH)) entries (
    .clk_core  (clk_core),
    .rst       (rst),
    .clear     (begin_pass),
    .push      (entry_push),
    .push_data (entry_in),
    .pop       (entry_pop),
    .head      (entry_head),
    .empty     (entry_empty),
    .count     (entry_count)
  );

  // Note each user block change as the table is read, so that the next user
  // block can be loaded over the tiles of the current one.
  logic        last_user_valid;
  logic [10:0] last_user;
  logic        change_push;
  logic        change_pop;
  logic [23:0] change_head;
  logic        change_empty;

  assign change_push = entry_push && entry_ok &&
                       (!last_user_valid || user_region[10:0] != last_user);

  always_ff @(posedge clk_core)
    if (rst || begin_pass) begin
      last_user_valid <= 1'b0;
    end else if (entry_push && entry_ok) begin
      last_user_valid <= 1'b1;
      last_user       <= user_region[10:0];
    end

  /* verilator lint_off PINCONNECTEMPTY */
  sched_fifo #(.WIDTH(24), .DEPTH(ENTRY_DEPTH)) changes (
    .clk_core  (clk_core),
    .rst       (rst),
    .clear     (begin_pass),
    .push      (change_push),
    .push_data ({table_tile, user_region[10:0]}),
    .pop       (change_pop),
    .head      (change_head),
    .empty     (change_empty),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Tile completion

  logic [12:0] done_next;
  logic        done_ahead;
  logic [12:0] folded_next;

  // Results can finish tile k + 1 before tile k, so keep one tile ahead
  always_ff @(posedge clk_core) begin
    if (rst || begin_pass) begin
      done_next   <= sched_first_tile;
      done_ahead  <= 1'b0;
      folded_next <= sched_first_tile;
    end else begin
      if (tile_done) begin
        if (tile_done_number == done_next) begin
          done_next  <= done_next + (done_ahead ? 13'd2 : 13'd1);
          done_ahead <= 1'b0;
        end else if (tile_done_number == done_next + 13'd1) begin
          done_ahead <= 1'b1;
        end
      end
      if (tile_folded && tile_folded_number == folded_next)
        folded_next <= folded_next + 13'd1;
    end
  end

  // Copy assignment and release

  logic        head_loaded;
  logic        head_valid;
  logic        head_bad;
  logic [20:0] head_line;
  logic [20:0] head_count;
  logic [10:0] head_user;
  logic [10:0] head_item;
  logic [12:0] head_tile;

  logic        prev_valid;
  logic [10:0] prev_user;
  logic [10:0] prev_item;
  logic        prev_user_copy;
  logic        prev_item_copy;

  logic        user_change;
  logic        item_change;
  logic        head_user_copy;
  logic        head_item_copy;

  // Move the next entry into the head registers, comparing its blocks with
  // the last released tile on the way. The table entry FIFO is read
  // asynchronously, so this keeps its read out of the release decision.
  assign entry_pop  = running && !head_loaded && !entry_empty;
  assign head_valid = running && head_loaded;

  always_ff @(posedge clk_core)
    if (entry_pop) begin
      {head_bad, head_line, head_count, head_user, head_item} <= entry_head;
      user_change <= !prev_valid || entry_head[21:11] != prev_user;
      item_change <= !prev_valid || entry_head[10:0] != prev_item;
    end

  assign head_user_copy = user_change ? !prev_user_copy : prev_user_copy;
  assign head_item_copy = item_change ? !prev_item_copy : prev_item_copy;

  // last tile to use each copy, index side * 2 + copy (side 0 user, 1 item)
  logic [3:0]  owner_valid;
  logic [12:0] owner_tile [4];
  logic [3:0]  copy_free;

  always_comb
    for (int n = 0; n < 4; n++)
      copy_free[n] = !owner_valid[n] || owner_tile[n] < done_next;

  // item load for the head tile
  logic        item_started;
  logic        item_busy;
  logic        item_loaded;
  logic        item_quiet;
  logic        item_requesting;
  logic        item_start;

  assign item_start = head_valid && !head_bad && item_change && !item_started && !item_busy &&
                      copy_free[{1'b1, head_item_copy}];

  // user load for the next change, paced over the tiles before it
  logic        user_started;
  logic        user_busy;
  logic        user_loaded;
  logic        user_quiet;
  logic        user_requesting;
  logic        user_start;
  logic        user_unpaced;
  logic [12:0] change_tile;
  logic [10:0] change_block;
  logic [10:0] user_budget;
  logic [10:0] user_lines;
  logic        user_copy;

  assign {change_tile, change_block} = change_head;
  assign user_copy    = !prev_user_copy;
  logic        user_pace_ok;

  // Register the change test, since the change FIFO is read asynchronously.
  // It is a cycle late after a release, while the head registers reload. A
  // user load can overshoot its budget by one line, which does not matter.
  logic        user_unpaced_next;

  assign user_unpaced_next = !change_empty && change_tile == head_tile;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      user_unpaced <= 1'b0;
      user_pace_ok <= 1'b0;
    end else begin
      user_unpaced <= user_unpaced_next;
      user_pace_ok <= user_unpaced || user_lines < user_budget;
    end
  end

  assign user_start   = running && !change_empty && !user_started && !user_busy &&
                        copy_free[{1'b0, user_copy}];

  // release the head tile
  logic        fetch_started;
  logic        folds_ok;
  logic        loads_ok;
  logic        release_tile;
  logic        error_now;
  logic [13:0] fold_limit;

  assign fold_limit   = {1'b0, folded_next} + 14'd2;
  assign folds_ok     = {1'b0, head_tile} < fold_limit;
  assign loads_ok     = (!item_change || (item_started && item_loaded)) &&
                        (!user_change || (user_started && user_loaded && user_unpaced));
  assign release_tile = head_valid && !head_bad && fetch_started && folds_ok && loads_ok;
  assign error_now    = head_valid && head_bad && folded_next == head_tile;
  assign change_pop   = release_tile && user_change;

  // tile context by slot (tile number modulo 4)
  logic [3:0]             slot_released;
  logic [4*TILE_BITS-1:0] slot_tile;
  logic [TILE_BITS-1:0]   slot_number [4];

  always_comb
    for (int n = 0; n < 4; n++)
      slot_tile[TILE_BITS*n +: TILE_BITS] = slot_number[n];
  logic [3:0]             slot_user_copy;
  logic [3:0]             slot_item_copy;

  logic [12:0] fetch_next;
  logic        fetch_start;
  logic        queue_empty;
  logic        flushing;
  logic        fetch_can_start;
  logic        fetch_quiet;

  assign fetch_started = fetch_next != head_tile;
  assign fetch_start   = head_valid && !head_bad && !fetch_started && fetch_can_start;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      state            <= S_IDLE;
      sched_idle       <= 1'b1;
      tile_open        <= 1'b0;
      sched_error      <= 1'b0;
      sched_error_code <= 4'd0;
      sched_error_tile <= '0;
      tile_ready       <= 2'b00;
      slot_released    <= '0;
      owner_valid      <= '0;
      prev_valid       <= 1'b0;
      item_started     <= 1'b0;
      user_started     <= 1'b0;
      head_tile        <= '0;
      head_loaded      <= 1'b0;
      fetch_next       <= '0;
      tile_fetching    <= '0;
      user_budget      <= '0;
    end else begin
      tile_open   <= 1'b0;
      sched_error <= 1'b0;

      // pass start
      if (begin_pass) begin
        state          <= S_RUN;
        sched_idle     <= 1'b0;
        tile_ready     <= 2'b00;
        slot_released  <= '0;
        owner_valid    <= '0;
        prev_valid     <= 1'b0;
        prev_user_copy <= 1'b1;
        prev_item_copy <= 1'b1;
        item_started   <= 1'b0;
        user_started   <= 1'b0;
        head_tile      <= sched_first_tile;
        head_loaded    <= 1'b0;
        fetch_next     <= sched_first_tile;
        tile_fetching  <= sched_first_tile;
      end

      if (entry_pop)
        head_loaded <= 1'b1;

      // start loads
      if (item_start)
        item_started <= 1'b1;
      if (user_start) begin
        user_started <= 1'b1;
        user_budget  <= 11'(USER_PACE);
      end

      // start the edge fetch of the head tile
      if (fetch_start) begin
        fetch_next    <= fetch_next + 13'd1;
        tile_fetching <= head_tile;
        slot_released[head_tile[1:0]] <= 1'b0;
        slot_number[head_tile[1:0]]   <= head_tile[TILE_BITS-1:0];
      end

      // release
      if (release_tile) begin
        tile_open        <= 1'b1;
        tile_open_number <= head_tile;
        tile_open_edges  <= head_count;
        slot_released[head_tile[1:0]]  <= 1'b1;
        slot_user_copy[head_tile[1:0]] <= head_user_copy;
        slot_item_copy[head_tile[1:0]] <= head_item_copy;
        prev_valid       <= 1'b1;
        prev_user        <= head_user;
        prev_item        <= head_item;
        prev_user_copy   <= head_user_copy;
        prev_item_copy   <= head_item_copy;
        owner_valid[{1'b0, head_user_copy}] <= 1'b1;
        owner_tile[{1'b0, head_user_copy}]  <= head_tile;
        owner_valid[{1'b1, head_item_copy}] <= 1'b1;
        owner_tile[{1'b1, head_item_copy}]  <= head_tile;
        item_started     <= 1'b0;
        head_tile        <= head_tile + 13'd1;
        head_loaded      <= 1'b0;
        if (user_change)
          user_started <= 1'b0;
        else if (user_started && user_budget < 11'(BLOCK_LINES))
          user_budget <= user_budget + 11'(USER_PACE);
      end

      // Lower tile_ready of a parity when its tile folds. The next tile of
      // that parity is released only after the fold is seen.
      if (release_tile)
        tile_ready[head_tile[0]] <= 1'b1;
      if (tile_folded)
        tile_ready[tile_folded_number[0]] <= 1'b0;

      // report a bad entry once every tile before it has folded
      if (error_now) begin
        state            <= S_HALT;
        sched_idle       <= 1'b0;
        sched_error      <= 1'b1;
        sched_error_code <= 4'd1;
        sched_error_tile <= head_tile;
      end

      // end of the pass
      if (running && head_tile >= cfg_tile_count && fetch_quiet && queue_empty && table_quiet) begin
        state      <= S_IDLE;
        sched_idle <= 1'b1;
      end

      // flush
      if (sched_flush && state != S_IDLE) begin
        state      <= S_FLUSH;
        sched_idle <= 1'b0;
        tile_ready <= 2'b00;
      end
      if (state == S_FLUSH && table_quiet && fetch_quiet && queue_empty &&
          item_quiet && user_quiet && !item_busy && !user_busy) begin
        state      <= S_IDLE;
        sched_idle <= 1'b1;
      end
    end
  end

  // check sched_idle, which is loaded beside the state
`ifdef SIMULATION
  always_ff @(posedge clk_core)
    if (!rst && sched_idle !== (state == S_IDLE))
      $fatal(1, "%m: sched_idle %b differs from the state", sched_idle);
`endif

  // Edge fetch and queue

  logic        beat_valid;
  logic        beat_keep;
  logic        beat_second;
  logic [1:0]  beat_slot;
  logic [63:0] beat_data;
  assign flushing = state == S_FLUSH;

  // the loaders empty their output registers as a flush begins
  logic flush_next;
  assign flush_next = flushing || (sched_flush && state != S_IDLE);

  edge_fetch #(.CREDIT_LINES(EDGE_CREDIT)) fetch (
    .clk_core      (clk_core),
    .rst           (rst),
    .start         (fetch_start),
    .start_line    (head_line),
    .start_count   (head_count),
    .start_slot    (head_tile[1:0]),
    .stop          (flushing),
    .can_start     (fetch_can_start),
    .quiet         (fetch_quiet),
    .hub_req_valid (hub_req_valid[EDGES]),
    .hub_req_ready (hub_req_ready[EDGES]),
    .hub_req_line  (hub_req_line[21*EDGES +: 21]),
    .hub_rd_valid  (hub_rd_valid[EDGES]),
    .hub_rd_data   (hub_rd_data[64*EDGES +: 64]),
    .hub_rd_line   (hub_rd_line[21*EDGES +: 21]),
    .hub_rd_beat   (hub_rd_beat[3*EDGES +: 3]),
    .hub_abort     (hub_abort[EDGES]),
    .beat_valid    (beat_valid),
    .beat_keep     (beat_keep),
    .beat_second   (beat_second),
    .beat_slot     (beat_slot),
    .beat_data     (beat_data)
  );

  assign hub_urgent[EDGES] = 1'b0;

  edge_queue queue (
    .clk_core       (clk_core),
    .rst            (rst),
    .flush          (flushing || sched_flush),
    .empty          (queue_empty),
    .beat_valid     (beat_valid),
    .beat_keep      (beat_keep),
    .beat_second    (beat_second),
    .beat_slot      (beat_slot),
    .beat_data      (beat_data),
    .hub_rd_credit  (hub_rd_credit[EDGES]),
    .slot_released  (slot_released),
    .slot_tile      (slot_tile),
    .slot_user_copy (slot_user_copy),
    .slot_item_copy (slot_item_copy),
    .replay_valid   (replay_valid),
    .replay_entry   (replay_entry),
    .replay_ready   (replay_ready),
    .queue_valid    (queue_valid),
    .queue_entry    (queue_entry),
    .queue_ready    (queue_ready)
  );

  // Vector refetch

  // Remember the block each copy was loaded with, and send a refetch to the
  // loader of its side as one line of that block.
  logic [10:0] user_copy_block [2];
  logic [10:0] item_copy_block [2];
  logic        user_refetch, item_refetch;
  logic [20:0] refetch_line;
  logic        refetch_copy_held;
  logic        user_refetch_done, item_refetch_done;

  always_ff @(posedge clk_core) begin
    if (item_start)
      item_copy_block[head_item_copy] <= head_item;
    if (user_start)
      user_copy_block[user_copy] <= change_block;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      user_refetch <= 1'b0;
      item_refetch <= 1'b0;
      refetch_done <= 1'b0;
    end else begin
      user_refetch <= refetch_valid && !refetch_side;
      item_refetch <= refetch_valid && refetch_side;
      refetch_done <= user_refetch_done || item_refetch_done;
    end
    refetch_line      <= {refetch_side ? item_copy_block[refetch_copy] : user_copy_block[refetch_copy],
                          refetch_vector};
    refetch_copy_held <= refetch_copy;
  end

  // Feature loaders

  // The item loader takes every gap it can get. The user loader asks only
  // while the item loader has nothing to ask, within its pacing budget.
  /* verilator lint_off PINCONNECTEMPTY */
  feature_loader #(.CREDIT_LINES(LOADER_CREDIT)) item_loader (
    .clk_core        (clk_core),
    .rst             (rst),
    .start           (item_start),
    .start_line      ({head_item, 10'd0}),
    .start_copy      (head_item_copy),
    .abandon         (flushing),
    .abandon_next    (flush_next),
    .request_enable  (1'b1),
    .busy            (item_busy),
    .loaded          (item_loaded),
    .quiet           (item_quiet),
    .requesting      (item_requesting),
    .lines_requested (),
    .refetch_valid   (item_refetch),
    .refetch_line    (refetch_line),
    .refetch_copy    (refetch_copy_held),
    .refetch_done    (item_refetch_done),
    .hub_req_valid   (hub_req_valid[ITEM]),
    .hub_req_ready   (hub_req_ready[ITEM]),
    .hub_req_line    (hub_req_line[21*ITEM +: 21]),
    .hub_rd_valid    (hub_rd_valid[ITEM]),
    .hub_rd_data     (hub_rd_data[64*ITEM +: 64]),
    .hub_rd_line     (hub_rd_line[21*ITEM +: 21]),
    .hub_rd_beat     (hub_rd_beat[3*ITEM +: 3]),
    .hub_rd_credit   (hub_rd_credit[ITEM]),
    .hub_abort       (hub_abort[ITEM]),
    .load_valid      (item_load_valid),
    .load_ready      (item_load_ready),
    .load_copy       (item_load_copy),
    .load_vector     (item_load_vector),
    .load_word       (item_load_word),
    .load_data       (item_load_data)
  );

  feature_loader #(.CREDIT_LINES(LOADER_CREDIT)) user_loader (
    .clk_core        (clk_core),
    .rst             (rst),
    .start           (user_start),
    .start_line      ({change_block, 10'd0}),
    .start_copy      (user_copy),
    .abandon         (flushing),
    .abandon_next    (flush_next),
    .request_enable  (!item_requesting && user_pace_ok),
    .busy            (user_busy),
    .loaded          (user_loaded),
    .quiet           (user_quiet),
    .requesting      (user_requesting),
    .lines_requested (user_lines),
    .refetch_valid   (user_refetch),
    .refetch_line    (refetch_line),
    .refetch_copy    (refetch_copy_held),
    .refetch_done    (user_refetch_done),
    .hub_req_valid   (hub_req_valid[USER]),
    .hub_req_ready   (hub_req_ready[USER]),
    .hub_req_line    (hub_req_line[21*USER +: 21]),
    .hub_rd_valid    (hub_rd_valid[USER]),
    .hub_rd_data     (hub_rd_data[64*USER +: 64]),
    .hub_rd_line     (hub_rd_line[21*USER +: 21]),
    .hub_rd_beat     (hub_rd_beat[3*USER +: 3]),
    .hub_rd_credit   (hub_rd_credit[USER]),
    .hub_abort       (hub_abort[USER]),
    .load_valid      (user_load_valid),
    .load_ready      (user_load_ready),
    .load_copy       (user_load_copy),
    .load_vector     (user_load_vector),
    .load_word       (user_load_word),
    .load_data       (user_load_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign hub_urgent[ITEM] = 1'b1;
  // Register the user urgency. The loader's request register is loaded from
  // the same user_requesting, so the flag rises with the request it marks.
  // The flag takes the next value of the change test, so that it follows a
  // new head in the same cycle as the unregistered flag did.
  logic user_urgent;

  always_ff @(posedge clk_core)
    if (rst)
      user_urgent <= 1'b0;
    else
      user_urgent <= user_requesting && user_unpaced_next;

  assign hub_urgent[USER] = user_urgent;

endmodule
