// Tile scheduler testbench
`timescale 1ns / 1ps

module tb_tile_scheduler;

  localparam int EB          = sddmm_pkg::ENTRY_BITS;
  localparam int MEM_LINES   = 8192;
  localparam int MAX_TILES   = 16;
  localparam int MAX_EDGES   = 4096;
  localparam int MAX_CASES   = 12;
  localparam int CASE_WORDS  = 17;
  localparam int NO_TILE     = 'h1FFF;
  localparam int QUEUE_DEPTH = 256;
  localparam int LIMIT       = 400000;
  localparam int BLOCK_WORDS = 8192;

  // edge count cases: table line, edge list line, cycle limit, edges to see
  localparam int COUNT_CASES = 6;
  localparam int COUNT_TABLE = 1280;
  localparam int COUNT_LIST  = 7680;
  localparam int COUNT_LIMIT = 60000;
  localparam int COUNT_SEEN  = 256;

  // hub credits of the scheduler's clients: table, edges, user, item
  function automatic int credit_of(input int client);
    case (client)
      0:       return 1;
      1:       return 64;
      default: return 16;
    endcase
  endfunction

  // clock and reset
  logic clk_core = 1'b0;
  logic rst      = 1'b1;
  int   cycle    = 0;

  always #6.667 clk_core = !clk_core;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // DUT
  logic [20:0]      cfg_table_line;
  logic [12:0]      cfg_tile_count;
  logic [20:0]      cfg_edge_base_line;
  logic [20:0]      cfg_edge_limit_line;
  logic [10:0]      cfg_user_base;
  logic [10:0]      cfg_user_limit;
  logic [10:0]      cfg_item_base;
  logic [10:0]      cfg_item_limit;
  logic             sched_start = 1'b0;
  logic [12:0]      sched_first_tile = '0;
  logic             sched_flush = 1'b0;
  logic             sched_idle;
  logic             sched_error;
  logic [3:0]       sched_error_code;
  logic [12:0]      sched_error_tile;
  logic [12:0]      tile_fetching;
  logic [1:0]       queue_valid;
  logic [2*EB-1:0]  queue_entry;
  logic [1:0]       queue_ready = 2'b00;
  logic [1:0]       tile_ready;
  logic             tile_open;
  logic [12:0]      tile_open_number;
  logic [20:0]      tile_open_edges;
  logic             tile_done = 1'b0;
  logic [12:0]      tile_done_number = '0;
  logic             tile_folded = 1'b0;
  logic [12:0]      tile_folded_number = '0;
  logic             replay_valid = 1'b0;
  logic [EB-1:0]    replay_entry = '0;
  logic             replay_ready;
  logic             refetch_valid = 1'b0;
  logic             refetch_side = 1'b0;
  logic             refetch_copy = 1'b0;
  logic [9:0]       refetch_vector = '0;
  logic             refetch_done;
  logic [3:0]       hub_req_valid;
  logic [3:0]       hub_req_ready = '0;
  logic [4*21-1:0]  hub_req_line;
  logic [3:0]       hub_rd_valid = '0;
  logic [4*64-1:0]  hub_rd_data = '0;
  logic [4*21-1:0]  hub_rd_line = '0;
  logic [4*3-1:0]   hub_rd_beat = '0;
  logic [3:0]       hub_rd_credit;
  logic [3:0]       hub_urgent;
  logic [3:0]       hub_abort = '0;
  logic             load_valid [2];
  logic             load_ready [2];
  logic             load_copy [2];
  logic [9:0]       load_vector [2];
  logic [2:0]       load_word [2];
  logic [63:0]      load_data [2];

  tile_scheduler dut (
    .clk_core            (clk_core),
    .rst                 (rst),
    .cfg_table_line      (cfg_table_line),
    .cfg_tile_count      (cfg_tile_count),
    .cfg_edge_base_line  (cfg_edge_base_line),
    .cfg_edge_limit_line (cfg_edge_limit_line),
    .cfg_user_base       (cfg_user_base),
    .cfg_user_limit      (cfg_user_limit),
    .cfg_item_base       (cfg_item_base),
    .cfg_item_limit      (cfg_item_limit),
    .sched_start         (sched_start),
    .sched_first_tile    (sched_first_tile),
    .sched_flush         (sched_flush),
    .sched_idle          (sched_idle),
    .sched_error         (sched_error),
    .sched_error_code    (sched_error_code),
    .sched_error_tile    (sched_error_tile),
    .tile_fetching       (tile_fetching),
    .queue_valid         (queue_valid),
    .queue_entry         (queue_entry),
    .queue_ready         (queue_ready),
    .tile_ready          (tile_ready),
    .tile_open           (tile_open),
    .tile_open_number    (tile_open_number),
    .tile_open_edges     (tile_open_edges),
    .tile_done           (tile_done),
    .tile_done_number    (tile_done_number),
    .tile_folded         (tile_folded),
    .tile_folded_number  (tile_folded_number),
    .replay_valid        (replay_valid),
    .replay_entry        (replay_entry),
    .replay_ready        (replay_ready),
    .refetch_valid       (refetch_valid),
    .refetch_side        (refetch_side),
    .refetch_copy        (refetch_copy),
    .refetch_vector      (refetch_vector),
    .refetch_done        (refetch_done),
    .hub_req_valid       (hub_req_valid),
    .hub_req_ready       (hub_req_ready),
    .hub_req_line        (hub_req_line),
    .hub_rd_valid        (hub_rd_valid),
    .hub_rd_data         (hub_rd_data),
    .hub_rd_line         (hub_rd_line),
    .hub_rd_beat         (hub_rd_beat),
    .hub_rd_credit       (hub_rd_credit),
    .hub_urgent          (hub_urgent),
    .hub_abort           (hub_abort),
    .user_load_valid     (load_valid[0]),
    .user_load_ready     (load_ready[0]),
    .user_load_copy      (load_copy[0]),
    .user_load_vector    (load_vector[0]),
    .user_load_word      (load_word[0]),
    .user_load_data      (load_data[0]),
    .item_load_valid     (load_valid[1]),
    .item_load_ready     (load_ready[1]),
    .item_load_copy      (load_copy[1]),
    .item_load_vector    (load_vector[1]),
    .item_load_word      (load_word[1]),
    .item_load_data      (load_data[1])
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30)
        $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // SDRAM image and case list
  logic [511:0] memory [MEM_LINES];
  logic [31:0]  case_words [1 + MAX_CASES * CASE_WORDS];

  // case settings
  int first_tile, tile_count, error_tile, flush_tile, resume_tile, reset_tile;
  int hub_mode, issue_percent, replay_percent;

  // expected tiles, from the table in the image
  int          exp_line [MAX_TILES];
  int          exp_count [MAX_TILES];
  int          exp_user [MAX_TILES];
  int          exp_item [MAX_TILES];
  logic        exp_copy [2][MAX_TILES];
  logic        exp_load [2][MAX_TILES];
  int          exp_words [2];
  logic [31:0] exp_edge [MAX_TILES][MAX_EDGES];
  logic        found [MAX_TILES][MAX_EDGES];
  int          hint [MAX_TILES];

  // tile progress seen by the stubs
  logic released [MAX_TILES];
  logic done [MAX_TILES];
  int   taken [MAX_TILES];
  int   replays_out [MAX_TILES];
  int   done_time [MAX_TILES];
  int   next_open;
  int   next_fold;
  int   fold_time;
  int   words_written [2];
  int   protocol_errors;
  int   unknown_outputs;
  logic stubs_active;

  // refetch in progress
  logic          refetch_busy = 1'b0;
  int            refetch_op_side, refetch_op_copy, refetch_op_vector, refetch_op_tile;
  logic [EB-1:0] refetch_op_entry;
  int            refetch_words;
  int            refetches_sent = 0;
  int            refetches_done = 0;
  int            refetch_errors = 0;

  // buffer copies as written
  logic [63:0] shadow [2][2][BLOCK_WORDS];

  // ---------------------------------------------------------------------
  // Memory hub stub

  int          credit [4];
  int          pending_line [8][QUEUE_DEPTH];
  int          pending_time [8][QUEUE_DEPTH];
  int          pending_head [8];
  int          pending_tail [8];
  int          last_time [8];
  logic        delivering [4];
  int          deliver_queue [4];
  int          deliver_beat [4];
  int          latency_min, latency_span, ready_percent, gap_percent;

  function automatic int pending_count(input int queue);
    return pending_tail[queue] - pending_head[queue];
  endfunction

  function automatic logic hub_quiet();
    for (int client = 0; client < 4; client++)
      if (delivering[client] || credit[client] != credit_of(client) ||
          pending_count(2 * client) != 0 || pending_count(2 * client + 1) != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // mode 1 is slow with random latency and gaps
  task automatic set_hub(input int mode);
    hub_mode      = mode;
    latency_min   = mode == 1 ? 20 : 16;
    latency_span  = mode == 1 ? 130 : 0;
    ready_percent = mode == 1 ? 50 : 100;
    gap_percent   = mode == 1 ? 30 : 0;
  endtask

  task automatic hub_reset();
    for (int client = 0; client < 4; client++) begin
      credit[client]     = credit_of(client);
      delivering[client] = 1'b0;
    end
    for (int queue = 0; queue < 8; queue++) begin
      pending_head[queue] = 0;
      pending_tail[queue] = 0;
      last_time[queue]    = 0;
    end
  endtask

  always @(posedge clk_core) begin
    logic [3:0]  next_valid;
    logic [3:0]  next_ready;
    logic [255:0] next_data;
    logic [83:0] next_line;
    logic [11:0] next_beat;
    next_valid = '0;
    next_ready = '0;
    next_data  = hub_rd_data;
    next_line  = hub_rd_line;
    next_beat  = hub_rd_beat;
    if (!rst) begin
      for (int client = 0; client < 4; client++) begin
        // credits
        if (hub_rd_credit[client]) begin
          credit[client]++;
          check(credit[client] <= credit_of(client),
                $sformatf("client %0d returned more credit than it was given", client));
        end

        // requests
        if (hub_req_valid[client] && hub_req_ready[client]) begin
          int line, queue, due;
          line  = int'(hub_req_line[21*client +: 21]);
          queue = 2 * client + (line & 1);
          check(line < MEM_LINES, $sformatf("client %0d read line %0d outside the image", client, line));
          check(pending_count(queue) < QUEUE_DEPTH, "hub stub queue overflow");
          credit[client]--;
          due = cycle + latency_min + (latency_span > 0 ? $urandom % latency_span : 0);
          if (hub_mode == 2 && (line & 1) == 0)
            due += 150;
          if (due < last_time[queue])
            due = last_time[queue];
          last_time[queue] = due;
          pending_line[queue][pending_tail[queue] % QUEUE_DEPTH] = line;
          pending_time[queue][pending_tail[queue] % QUEUE_DEPTH] = due;
          pending_tail[queue]++;
        end

        // pick a line whose time has come, either channel
        if (!delivering[client]) begin
          int first, queue;
          first = $urandom % 2;
          for (int n = 0; n < 2; n++) begin
            queue = 2 * client + ((first + n) % 2);
            if (!delivering[client] && pending_count(queue) != 0 &&
                pending_time[queue][pending_head[queue] % QUEUE_DEPTH] <= cycle) begin
              delivering[client]    = 1'b1;
              deliver_queue[client] = queue;
              deliver_beat[client]  = 0;
            end
          end
        end

        // one beat, sometimes after a gap
        if (delivering[client] && ($urandom % 100) >= gap_percent) begin
          int queue, line;
          queue = deliver_queue[client];
          line  = pending_line[queue][pending_head[queue] % QUEUE_DEPTH];
          next_valid[client]            = 1'b1;
          next_data[64*client +: 64]    = memory[line % MEM_LINES][64*deliver_beat[client] +: 64];
          next_line[21*client +: 21]    = 21'(line);
          next_beat[3*client +: 3]      = 3'(deliver_beat[client]);
          deliver_beat[client]++;
          if (deliver_beat[client] == 8) begin
            delivering[client] = 1'b0;
            pending_head[queue]++;
          end
        end

        next_ready[client] = credit[client] > 0 && ($urandom % 100) < ready_percent;
      end
    end
    hub_rd_valid  <= next_valid;
    hub_rd_data   <= next_data;
    hub_rd_line   <= next_line;
    hub_rd_beat   <= next_beat;
    hub_req_ready <= next_ready;
  end

  // ---------------------------------------------------------------------
  // Feature side stubs

  function automatic logic [63:0] image_word(input int side, input int tile, input int vector,
                                             input int word);
    int block;
    block = side == 0 ? exp_user[tile] : exp_item[tile];
    return memory[block * 1024 + vector][64*word +: 64];
  endfunction

  // released tiles not yet done, by side and copy
  int in_use [2][2];

  task automatic mark_use(input int tile, input int step);
    for (int side = 0; side < 2; side++)
      in_use[side][exp_copy[side][tile]] += step;
  endtask

  for (genvar side = 0; side < 2; side++) begin : g_side
    always @(posedge clk_core) begin
      if (!rst && load_valid[side] && load_ready[side]) begin
        // a refetch writes its vector into a copy in use
        if (refetch_busy && side == refetch_op_side && load_copy[side] == refetch_op_copy &&
            load_vector[side] == 10'(refetch_op_vector)) begin
          refetch_words++;
          if (load_data[side] !== image_word(side, refetch_op_tile, refetch_op_vector, load_word[side]))
            refetch_errors++;
        end else begin
          if (in_use[side][load_copy[side]] != 0 || !stubs_active) begin
            check(in_use[side][load_copy[side]] == 0,
                  $sformatf("side %0d copy %0d written while a tile uses it", side, load_copy[side]));
            check(stubs_active, $sformatf("side %0d written outside a pass", side));
          end
          words_written[side]++;
        end
        shadow[side][load_copy[side]][{load_vector[side], load_word[side]}] = load_data[side];
      end
      load_ready[side] <= !rst && (hub_mode == 0 || ($urandom % 100) < 85);
    end
  end

  // compare a copy with the block its tile expects
  task automatic check_copies(input int tile);
    int errors;
    for (int side = 0; side < 2; side++) begin
      errors = 0;
      for (int n = 0; n < BLOCK_WORDS; n++)
        if (shadow[side][exp_copy[side][tile]][n] !== image_word(side, tile, n / 8, n % 8))
          errors++;
      check(errors == 0, $sformatf("tile %0d released with %0d wrong words in side %0d copy %0d",
                                   tile, errors, side, exp_copy[side][tile]));
    end
  endtask

  // ---------------------------------------------------------------------
  // Issue unit and result path stubs

  logic [EB-1:0] replay_fifo [QUEUE_DEPTH];
  int            replay_due [QUEUE_DEPTH];
  int            replay_head, replay_tail;

  // replays the scheduler has taken, in order, until they reach the issue unit
  logic [EB-1:0] sent_fifo [QUEUE_DEPTH];
  int            sent_head, sent_tail;

  // ---------------------------------------------------------------------
  // Refetches of the result path: a vector of a running copy is fetched
  // again, each word is checked as it is written, and the edge is replayed


  task automatic send_refetch(input logic [EB-1:0] entry, input int tile);
    refetch_op_side   = $urandom % 2;
    refetch_op_copy   = refetch_op_side ? entry[sddmm_pkg::ENTRY_ICOPY] : entry[sddmm_pkg::ENTRY_UCOPY];
    refetch_op_vector = refetch_op_side ? entry[19:10] : entry[9:0];
    refetch_op_tile   = tile;
    refetch_op_entry  = entry;
    refetch_words     = 0;
    refetch_busy   = 1'b1;
    refetch_valid  <= 1'b1;
    refetch_side   <= 1'(refetch_op_side);
    refetch_copy   <= 1'(refetch_op_copy);
    refetch_vector <= 10'(refetch_op_vector);
    refetches_sent++;
    replays_out[tile]++;
    $display("tb_tile_scheduler: refetch of side %0d copy %0d vector %0d for tile %0d",
             refetch_op_side, refetch_op_copy, refetch_op_vector, tile);
  endtask

  always @(posedge clk_core) begin
    refetch_valid <= 1'b0;
    if (!rst && refetch_done) begin
      if (!refetch_busy) begin
        refetch_errors++;
      end else begin
        refetches_done++;
        if (refetch_words != 8)
          refetch_errors++;
        refetch_busy = 1'b0;
        replay_fifo[replay_tail % QUEUE_DEPTH] = refetch_op_entry;
        replay_due[replay_tail % QUEUE_DEPTH]  = cycle + 2;
        replay_tail++;
      end
    end
  end

  // Keep the first MAX_EDGES edges of a longer tile. Such a tile is flushed
  // long before its later edges could arrive.
  function automatic int listed(input int tile);
    if (exp_count[tile] < 0)
      return 0;
    return exp_count[tile] < MAX_EDGES ? exp_count[tile] : MAX_EDGES;
  endfunction

  // entries of the tile with the bad table entry, checked once a case ends
  int error_tile_entries = 0;

  task automatic take_entry(input logic [EB-1:0] entry, input logic is_replay);
    int   tile, index;
    logic hit;
    tile = int'(entry[sddmm_pkg::ENTRY_TILE_LSB +: sddmm_pkg::TILE_BITS]);
    if (is_replay) begin
      check(sent_head != sent_tail, "replay at the issue unit that was never sent");
      if (sent_head != sent_tail) begin
        check(entry === sent_fifo[sent_head % QUEUE_DEPTH],
              "replay entry altered or out of order on its way to the issue unit");
        sent_head++;
      end
      if (tile < MAX_TILES)
        replays_out[tile]--;
      return;
    end
    if (tile < first_tile || tile >= tile_count || tile >= MAX_TILES) begin
      check(1'b0, $sformatf("entry of tile %0d outside the pass", tile));
      return;
    end
    if (tile == error_tile) begin
      error_tile_entries++;
      return;
    end
    check(released[tile], $sformatf("entry of tile %0d before its release", tile));
    check(tile < next_fold + 2, $sformatf("entry of tile %0d before the fold of tile %0d",
                                          tile, tile - 2));
    check(tile_ready[tile % 2], $sformatf("entry of tile %0d while tile_ready is low", tile));
    check(entry[sddmm_pkg::ENTRY_PARITY] == tile[0] && entry[35] == 1'b0,
          $sformatf("tile %0d parity field wrong", tile));
    check(entry[sddmm_pkg::ENTRY_UCOPY] == exp_copy[0][tile] &&
          entry[sddmm_pkg::ENTRY_ICOPY] == exp_copy[1][tile],
          $sformatf("tile %0d copy bits %0d%0d, expected %0d%0d", tile,
                    entry[sddmm_pkg::ENTRY_UCOPY], entry[sddmm_pkg::ENTRY_ICOPY],
                    exp_copy[0][tile], exp_copy[1][tile]));

    // find the edge among the tile's edges not yet seen
    hit = 1'b0;
    for (int n = 0; n < listed(tile) && !hit; n++) begin
      index = (hint[tile] + n) % listed(tile);
      if (!found[tile][index] && exp_edge[tile][index] == entry[31:0]) begin
        found[tile][index] = 1'b1;
        hint[tile] = index + 1;
        hit = 1'b1;
      end
    end
    check(hit, $sformatf("edge %08h of tile %0d not expected or seen twice", entry[31:0], tile));
    taken[tile]++;

    // send some edges back as replays, a few of them after a refetch
    if (replay_percent > 0 && flush_tile == NO_TILE && reset_tile == NO_TILE && !refetch_busy &&
        ($urandom % 100) < 3) begin
      send_refetch(entry, tile);
    end else if (($urandom % 100) < replay_percent && replay_tail - replay_head < QUEUE_DEPTH) begin
      replay_fifo[replay_tail % QUEUE_DEPTH] = entry;
      replay_due[replay_tail % QUEUE_DEPTH]  = cycle + 20 + $urandom % 40;
      replay_tail++;
      replays_out[tile]++;
    end
  endtask

  always @(posedge clk_core) begin
    logic [1:0] ready;
    logic       replay_taken;
    if (!rst && stubs_active) begin
      // release
      if (tile_open) begin
        int tile;
        tile = int'(tile_open_number);
        check(tile == next_open, $sformatf("tile %0d opened, expected %0d", tile, next_open));
        check(tile != error_tile, $sformatf("bad tile %0d released", tile));
        if (tile < MAX_TILES) begin
          check(int'(tile_open_edges) == exp_count[tile],
                $sformatf("tile %0d opened with %0d edges, expected %0d", tile, tile_open_edges,
                          exp_count[tile]));
          check(tile < next_fold + 2, $sformatf("tile %0d released before the fold of tile %0d",
                                                tile, tile - 2));
          released[tile] = 1'b1;
          mark_use(tile, 1);
          check_copies(tile);
        end
        next_open = tile + 1;
      end

      // entries taken this cycle
      replay_taken = replay_valid && replay_ready;
      if (queue_valid[0] && queue_ready[0])
        take_entry(queue_entry[0 +: EB], queue_entry[sddmm_pkg::ENTRY_REPLAY]);
      if (queue_valid[1] && queue_ready[1]) begin
        check(!queue_entry[EB + sddmm_pkg::ENTRY_REPLAY], "replay in entry 1 of the queue");
        take_entry(queue_entry[EB +: EB], 1'b0);
      end
      if (replay_taken) begin
        sent_fifo[sent_tail % QUEUE_DEPTH] = replay_entry;
        sent_tail++;
      end
      if (queue_valid[1] && !queue_valid[0])
        protocol_errors++;
      if ($isunknown(sched_idle) || $isunknown(sched_error) || $isunknown(hub_req_valid) ||
          $isunknown(hub_urgent) || $isunknown(hub_rd_credit) || $isunknown(queue_valid) ||
          $isunknown(tile_ready) || $isunknown(tile_open) || $isunknown(replay_ready) ||
          $isunknown(load_valid[0]) || $isunknown(load_valid[1]))
        unknown_outputs++;
      if (replay_taken)
        replay_head++;

      // tile done once every edge and replay is in, after a delay
      tile_done <= 1'b0;
      for (int tile = next_fold; tile < next_open && tile < MAX_TILES; tile++) begin
        if (released[tile] && !done[tile] && done_time[tile] < 0 &&
            taken[tile] == exp_count[tile] && replays_out[tile] == 0)
          done_time[tile] = cycle + 2 + $urandom % (hub_mode == 1 ? 300 : 20);
      end
      for (int tile = next_fold; tile < next_open && tile < MAX_TILES; tile++) begin
        if (released[tile] && !done[tile] && done_time[tile] >= 0 && done_time[tile] <= cycle) begin
          done[tile]        = 1'b1;
          mark_use(tile, -1);
          tile_done        <= 1'b1;
          tile_done_number <= 13'(tile);
          break;
        end
      end

      // folds in tile order
      tile_folded <= 1'b0;
      if (next_fold < MAX_TILES && done[next_fold]) begin
        if (fold_time < 0)
          fold_time = cycle + 1 + $urandom % 30;
        if (fold_time <= cycle) begin
          tile_folded        <= 1'b1;
          tile_folded_number <= 13'(next_fold);
          next_fold++;
          fold_time = -1;
        end
      end

      // replays
      if (replay_head != replay_tail && replay_due[replay_head % QUEUE_DEPTH] <= cycle) begin
        replay_valid <= 1'b1;
        replay_entry <= replay_fifo[replay_head % QUEUE_DEPTH] |
                        (EB'(1) << sddmm_pkg::ENTRY_REPLAY);
      end else begin
        replay_valid <= 1'b0;
      end

      // issue rate
      ready = 2'b00;
      if (($urandom % 100) < issue_percent)
        ready = ($urandom % 4) == 0 ? 2'b01 : 2'b11;
      queue_ready <= ready;
    end else begin
      queue_ready  <= 2'b00;
      replay_valid <= 1'b0;
      tile_done    <= 1'b0;
      tile_folded  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Urgency of the hub clients. The table reader and edge fetch are never
  // urgent and the item loader always is. The user loader is urgent only
  // while the head tile waits for its block, and paced before that.

  int head_request_cycles  = 0;
  int paced_request_cycles = 0;

  // the head tile needs a user block that the last released tile does not use
  function automatic logic head_waits_for_user();
    return next_open < tile_count && next_open < MAX_TILES &&
           (error_tile == NO_TILE || next_open < error_tile) && exp_load[0][next_open];
  endfunction

  // The stubs move to the next head at the edge that samples tile_open,
  // before or after this block, so the release cycle itself is not judged.
  always @(posedge clk_core) begin
    int line;
    if (!rst && stubs_active) begin
      for (int client = 0; client < 2; client++)
        if (hub_req_valid[client] && hub_urgent[client])
          check(1'b0, $sformatf("client %0d urgent with its request", client));
      if (hub_req_valid[3] && !hub_urgent[3])
        check(1'b0, "item loader request not urgent");
      if (hub_req_valid[2] && !tile_open) begin
        line = int'(hub_req_line[21*2 +: 21]);
        if (!head_waits_for_user()) begin
          paced_request_cycles++;
          if (hub_urgent[2])
            check(1'b0, $sformatf("user loader urgent for line %0d while head tile %0d has its user block",
                                  line, next_open));
        end else if (line / 1024 == exp_user[next_open]) begin
          head_request_cycles++;
          if (!hub_urgent[2])
            check(1'b0, $sformatf("user loader not urgent for line %0d while head tile %0d waits for block %0d",
                                  line, next_open, exp_user[next_open]));
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Case setup

  task automatic expect_tiles(input int first, input int table_line);
    int          previous_user, previous_item;
    logic        previous_valid;
    logic        copy_user_now, copy_item_now;
    logic [127:0] entry;
    exp_words[0]   = 0;
    exp_words[1]   = 0;
    previous_valid = 1'b0;
    copy_user_now  = 1'b1;
    copy_item_now  = 1'b1;
    previous_user  = 0;
    previous_item  = 0;
    for (int tile = 0; tile < MAX_TILES; tile++) begin
      released[tile]    = 1'b0;
      done[tile]        = 1'b0;
      taken[tile]       = 0;
      replays_out[tile] = 0;
      done_time[tile]   = -1;
      hint[tile]        = 0;
      exp_count[tile]   = 0;
      for (int n = 0; n < MAX_EDGES; n++)
        found[tile][n] = 1'b0;
    end
    for (int tile = first; tile < tile_count && tile < MAX_TILES; tile++) begin
      entry = memory[table_line + tile / 4][128*(tile % 4) +: 128];
      exp_line[tile]  = int'(entry[26:6]);
      exp_count[tile] = int'(entry[63:32]);
      exp_user[tile]  = int'(cfg_user_base) + int'(entry[79:64]);
      exp_item[tile]  = int'(cfg_item_base) + int'(entry[95:80]);
      if (tile == error_tile)
        break;
      exp_load[0][tile] = !previous_valid || exp_user[tile] != previous_user;
      exp_load[1][tile] = !previous_valid || exp_item[tile] != previous_item;
      if (exp_load[0][tile])
        copy_user_now = !copy_user_now;
      if (exp_load[1][tile])
        copy_item_now = !copy_item_now;
      exp_copy[0][tile] = copy_user_now;
      exp_copy[1][tile] = copy_item_now;
      for (int side = 0; side < 2; side++)
        if (exp_load[side][tile])
          exp_words[side] += BLOCK_WORDS;
      previous_valid = 1'b1;
      previous_user  = exp_user[tile];
      previous_item  = exp_item[tile];
      for (int n = 0; n < listed(tile); n++)
        exp_edge[tile][n] = memory[exp_line[tile] + n / 16][32*(n % 16) +: 32];
    end
    next_open        = first;
    next_fold        = first;
    protocol_errors  = 0;
    unknown_outputs  = 0;
    for (int side = 0; side < 2; side++)
      for (int copy = 0; copy < 2; copy++)
        in_use[side][copy] = 0;
    fold_time        = -1;
    words_written[0] = 0;
    words_written[1] = 0;
    replay_head      = 0;
    replay_tail      = 0;
    sent_head        = 0;
    sent_tail        = 0;

    error_tile_entries = 0;
  endtask

  task automatic wait_idle(input string what);
    int start;
    start = cycle;
    while (!sched_idle && cycle - start < LIMIT)
      @(posedge clk_core);
    check(sched_idle, $sformatf("%s: not idle after %0d cycles", what, cycle - start));
    if (!sched_idle)
      $display("  state %0d, table pending %0d, fetch quiet %0d, queue empty %0d, loaders quiet %0d%0d busy %0d%0d",
               dut.state, dut.table_pending, dut.fetch_quiet, dut.queue_empty, dut.user_quiet,
               dut.item_quiet, dut.user_busy, dut.item_busy);
  endtask

  task automatic start_run(input int first, input int table_line);
    expect_tiles(first, table_line);
    stubs_active = 1'b1;
    @(negedge clk_core);
    sched_first_tile = 13'(first);
    sched_start      = 1'b1;
    @(negedge clk_core);
    sched_start = 1'b0;
  endtask

  // all tiles of the run scored exactly once
  task automatic check_complete(input int first, input string name);
    int missing;
    for (int tile = first; tile < tile_count && tile < MAX_TILES; tile++) begin
      missing = 0;
      for (int n = 0; n < exp_count[tile]; n++)
        if (!found[tile][n])
          missing++;
      check(missing == 0 && taken[tile] == exp_count[tile],
            $sformatf("%s: tile %0d has %0d of %0d edges, %0d missing", name, tile, taken[tile],
                      exp_count[tile], missing));
    end
    for (int side = 0; side < 2; side++)
      check(words_written[side] == exp_words[side],
            $sformatf("%s: side %0d loaded %0d words, expected %0d", name, side,
                      words_written[side], exp_words[side]));
  endtask

  // flush and check that nothing of the run is left in flight
  task automatic flush_run(input string name);
    @(negedge clk_core);
    sched_flush = 1'b1;
    @(negedge clk_core);
    sched_flush  = 1'b0;
    stubs_active = 1'b0;
    wait_idle({name, " flush"});
    check(hub_quiet(), $sformatf("%s: hub requests or credit still out after the flush", name));
    repeat (200) @(posedge clk_core);
    check(hub_req_valid == 4'b0000 && queue_valid == 2'b00,
          $sformatf("%s: requests or entries after the flush", name));
  endtask

  // ---------------------------------------------------------------------
  // Cases

  initial begin
    int cases, base, table_line, started, seed, only_case;
    string name, hub_name;

    // fill every line with its address, then load the image
    for (int line = 0; line < MEM_LINES; line++)
      for (int beat = 0; beat < 8; beat++)
        memory[line][64*beat +: 64] = {32'hFEED_0000 | 32'(beat), 32'(line)};
    $readmemh("tests/cases/sched/memory.hex", memory);
    for (int n = 0; n < $size(case_words); n++)
      case_words[n] = 'x;
    $readmemh("tests/cases/sched/cases.hex", case_words);
    cases = int'(case_words[0]);
    if (case_words[0] === 'x || cases < 1 || cases > MAX_CASES) begin
      $display("FAIL: tests/cases/sched/cases.hex missing or unreadable");
      failed++;
      cases = 0;
    end

    stubs_active   = 1'b0;
    issue_percent  = 100;
    replay_percent = 0;
    set_hub(0);
    hub_reset();

    // nothing is accepted or requested in reset
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    check(hub_req_valid == 4'b0000 && queue_valid == 2'b00 && !replay_ready &&
          !load_valid[0] && !load_valid[1] && tile_ready == 2'b00,
          "scheduler active in reset");

    if (!$value$plusargs("case=%d", only_case))
      only_case = -1;

    for (int index = 0; index < cases; index++) begin
      if (only_case >= 0 && index != only_case)
        continue;
      base           = 1 + index * CASE_WORDS;
      table_line     = int'(case_words[base + 0]);
      tile_count     = int'(case_words[base + 1]);
      first_tile     = int'(case_words[base + 8]);
      error_tile     = int'(case_words[base + 9]);
      flush_tile     = int'(case_words[base + 10]);
      resume_tile    = int'(case_words[base + 11]);
      hub_mode       = int'(case_words[base + 12]);
      issue_percent  = int'(case_words[base + 13]);
      replay_percent = int'(case_words[base + 14]);
      reset_tile     = int'(case_words[base + 16]);
      seed = int'(case_words[base + 15]);
      void'($urandom(seed));

      cfg_table_line      = 21'(table_line);
      cfg_tile_count      = 13'(tile_count);
      cfg_edge_base_line  = 21'(case_words[base + 2]);
      cfg_edge_limit_line = 21'(case_words[base + 3]);
      cfg_user_base       = 11'(case_words[base + 4]);
      cfg_user_limit      = 11'(case_words[base + 5]);
      cfg_item_base       = 11'(case_words[base + 6]);
      cfg_item_limit      = 11'(case_words[base + 7]);

      set_hub(hub_mode);

      name = $sformatf("case %0d", index);
      hub_name = "fast";
      if (hub_mode == 1)
        hub_name = "slow";
      else if (hub_mode == 2)
        hub_name = "skewed";
      $display("tb_tile_scheduler: %s, table line %0d, tiles %0d to %0d, %s hub, issue %0d%%, replays %0d%%",
               name, table_line, first_tile, tile_count - 1, hub_name,
               issue_percent, replay_percent);
      started = cycle;

      // release the reset into a start on the first cycle
      if (rst) begin
        @(negedge clk_core);
        rst = 1'b0;
      end
      start_run(first_tile, table_line);

      if (error_tile != NO_TILE) begin
        // a bad entry stops the pass after the tiles before it
        while (!sched_error && cycle - started < LIMIT)
          @(posedge clk_core);
        check(sched_error && sched_error_code == 4'd1 && int'(sched_error_tile) == error_tile,
              $sformatf("%s: error %0d at tile %0d, expected 1 at tile %0d", name,
                        sched_error_code, sched_error_tile, error_tile));
        check(next_fold == error_tile, $sformatf("%s: error before tile %0d folded", name,
                                                 error_tile - 1));
        repeat (100) @(posedge clk_core);
        check(next_open == error_tile, $sformatf("%s: tile after the bad entry released", name));
        check(error_tile_entries == 0, $sformatf("%s: %0d entries of tile %0d taken", name,
                                                 error_tile_entries, error_tile));
        check_complete_before(first_tile, error_tile, name);
        flush_run(name);
      end else if (reset_tile != NO_TILE) begin
        // reset in the middle of a tile, then start in the first cycle after it
        while (!(released[reset_tile] && taken[reset_tile] >= exp_count[reset_tile] / 2) &&
               cycle - started < LIMIT)
          @(posedge clk_core);
        check(released[reset_tile], $sformatf("%s: tile %0d never released", name, reset_tile));
        $display("tb_tile_scheduler: %s reset in tile %0d after %0d of %0d edges", name,
                 reset_tile, taken[reset_tile], exp_count[reset_tile]);
        @(negedge clk_core);
        rst          = 1'b1;
        stubs_active = 1'b0;
        repeat (3) @(negedge clk_core);
        hub_reset();
        check(hub_req_valid == 4'b0000 && queue_valid == 2'b00 && !replay_ready &&
              !load_valid[0] && !load_valid[1] && tile_ready == 2'b00 && hub_rd_credit == 4'b0000,
              $sformatf("%s: scheduler active in reset", name));
        expect_tiles(resume_tile, table_line);
        stubs_active     = 1'b1;
        rst              = 1'b0;
        sched_first_tile = 13'(resume_tile);
        sched_start      = 1'b1;
        @(negedge clk_core);
        sched_start = 1'b0;
        $display("tb_tile_scheduler: %s restarted at tile %0d in the first cycle after reset", name,
                 resume_tile);
        while (next_fold < tile_count && cycle - started < LIMIT)
          @(posedge clk_core);
        wait_idle(name);
        check_complete(resume_tile, name);
        check(hub_quiet(), $sformatf("%s: hub requests or credit still out at the end", name));
        stubs_active = 1'b0;
      end else if (flush_tile != NO_TILE) begin
        // flush in the middle of a tile, then start again from it
        while (!(released[flush_tile] && taken[flush_tile] >= exp_count[flush_tile] / 2) &&
               cycle - started < LIMIT)
          @(posedge clk_core);
        check(released[flush_tile], $sformatf("%s: tile %0d never released", name, flush_tile));
        $display("tb_tile_scheduler: %s flushed in tile %0d after %0d of %0d edges", name,
                 flush_tile, taken[flush_tile], exp_count[flush_tile]);
        flush_run(name);
        hub_reset();
        $display("tb_tile_scheduler: %s restarted at tile %0d", name, resume_tile);
        start_run(resume_tile, table_line);
        while (next_fold < tile_count && cycle - started < LIMIT)
          @(posedge clk_core);
        wait_idle(name);
        check_complete(resume_tile, name);
        check(hub_quiet(), $sformatf("%s: hub requests or credit still out at the end", name));
        stubs_active = 1'b0;
      end else begin
        while (next_fold < tile_count && cycle - started < LIMIT)
          @(posedge clk_core);
        check(next_fold == tile_count, $sformatf("%s: %0d tiles folded of %0d", name,
                                                 next_fold - first_tile, tile_count - first_tile));
        wait_idle(name);
        check_complete(first_tile, name);
        check(hub_quiet(), $sformatf("%s: hub requests or credit still out at the end", name));
        stubs_active = 1'b0;
      end
      check(protocol_errors == 0, $sformatf("%s: queue_valid bit 1 without bit 0 in %0d cycles",
                                            name, protocol_errors));
      check(unknown_outputs == 0, $sformatf("%s: unknown control outputs in %0d cycles",
                                            name, unknown_outputs));
      $display("tb_tile_scheduler: %s finished in %0d cycles, %0d failed so far", name,
               cycle - started, failed);
      repeat (20) @(posedge clk_core);
    end

    // edge counts of a table entry, after the file cases
    if (only_case < 0 && cases > 0)
      for (int index = 0; index < COUNT_CASES; index++)
        count_case(index);

    $display("tb_tile_scheduler: user loader requesting for the head tile in %0d cycles, paced in %0d",
             head_request_cycles, paced_request_cycles);
    if (only_case < 0)
      check(head_request_cycles > 0 && paced_request_cycles > 0,
            "the user loader never requested for the head tile or never paced");
    check(refetches_sent > 0 && refetches_done == refetches_sent && refetch_errors == 0,
          $sformatf("%0d refetches sent, %0d done, %0d wrong words or unasked done pulses",
                    refetches_sent, refetches_done, refetch_errors));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $finish(0);
    else
      $stop(0);
  end

  // ---------------------------------------------------------------------
  // Edge counts of a table entry. Tile 0 is tile 0 of the table of case 0,
  // and tile 1 has the same blocks and an edge list that lies in the edge
  // region for every count up to 2,097,152, so only its count can fail.

  function automatic logic [31:0] count_of(input int index);
    case (index)
      0:       return 32'h0010_0000;
      1:       return 32'h0010_0001;
      2:       return 32'h0018_0000;
      3:       return 32'h001F_FFFF;
      4:       return 32'h0020_0000;
      default: return 32'h8000_0000;
    endcase
  endfunction

  // edge lines requested from a given line on
  int watch_line = -1;
  int watched_requests = 0;

  always @(posedge clk_core)
    if (!rst && watch_line >= 0 && hub_req_valid[1] && hub_req_ready[1] &&
        int'(hub_req_line[21 +: 21]) >= watch_line)
      watched_requests++;

  task automatic count_case(input int index);
    logic [31:0]  count;
    logic [127:0] first_entry;
    logic         refused;
    logic         error_seen;
    int           error_code, error_at, started, settled, seed;
    string        name, outcome;

    count   = count_of(index);
    refused = count > 32'h0010_0000;
    name    = $sformatf("count case %0d", index);

    // two-tile table
    first_entry = memory[int'(case_words[1])][127:0];
    memory[COUNT_TABLE] = '0;
    memory[COUNT_TABLE][127:0]   = first_entry;
    memory[COUNT_TABLE][255:128] = {32'd0, first_entry[95:64], count, 32'(COUNT_LIST * 64)};

    cfg_table_line      = 21'(COUNT_TABLE);
    cfg_tile_count      = 13'd2;
    cfg_edge_base_line  = 21'd0;
    cfg_edge_limit_line = 21'h1F_FFFF;
    cfg_user_base       = 11'(case_words[1 + 4]);
    cfg_user_limit      = 11'(case_words[1 + 5]);
    cfg_item_base       = 11'(case_words[1 + 6]);
    cfg_item_limit      = 11'(case_words[1 + 7]);
    tile_count     = 2;
    first_tile     = 0;
    error_tile     = refused ? 1 : NO_TILE;
    flush_tile     = NO_TILE;
    resume_tile    = NO_TILE;
    reset_tile     = NO_TILE;
    issue_percent  = 100;
    replay_percent = 0;
    set_hub(0);
    seed           = 100 + index;
    void'($urandom(seed));

    outcome = "accepted";
    if (refused)
      outcome = "refused";
    $display("tb_tile_scheduler: %s, tile 1 with %0d edges (0x%08h), expected %s", name, count, count,
             outcome);
    if (rst) begin
      @(negedge clk_core);
      rst = 1'b0;
    end
    watched_requests = 0;
    watch_line       = COUNT_LIST;
    started          = cycle;
    start_run(0, COUNT_TABLE);

    // wait for the error or for edges of tile 1, then 100 cycles more
    error_seen = 1'b0;
    settled    = 0;
    while (settled < 100 && cycle - started < COUNT_LIMIT) begin
      @(posedge clk_core);
      if (sched_error && !error_seen) begin
        error_seen = 1'b1;
        error_code = int'(sched_error_code);
        error_at   = int'(sched_error_tile);
      end
      if (error_seen || (released[1] && taken[1] + error_tile_entries >= COUNT_SEEN))
        settled++;
    end

    // check the outcome
    if (refused) begin
      check(error_seen, $sformatf("%s: no error for a count of %0d", name, count));
      if (error_seen)
        check(error_code == 1 && error_at == 1,
              $sformatf("%s: error %0d at tile %0d, expected 1 at tile 1", name, error_code, error_at));
      check(next_fold == 1, $sformatf("%s: tile 0 not folded before the error", name));
      check(!released[1] && error_tile_entries == 0,
            $sformatf("%s: tile 1 released %0d with %0d edges taken", name, released[1],
                      error_tile_entries));
      check(watched_requests == 0,
            $sformatf("%s: %0d lines of tile 1's edge list requested", name, watched_requests));
      check_complete_before(0, 1, name);
    end else begin
      check(!error_seen, $sformatf("%s: error %0d at tile %0d for a count of %0d", name, error_code,
                                   error_at, count));
      check(released[1] && taken[1] >= COUNT_SEEN,
            $sformatf("%s: tile 1 released %0d with %0d edges taken", name, released[1], taken[1]));
    end
    outcome = "no error";
    if (error_seen)
      outcome = $sformatf("error %0d at tile %0d", error_code, error_at);
    $display("tb_tile_scheduler: %s, tile 1 released %0d, %0d edges taken, %0d edge lines requested, %s",
             name, released[1], taken[1] + error_tile_entries, watched_requests, outcome);
    flush_run(name);
    watch_line = -1;

    check(protocol_errors == 0, $sformatf("%s: queue_valid bit 1 without bit 0 in %0d cycles",
                                          name, protocol_errors));
    check(unknown_outputs == 0, $sformatf("%s: unknown control outputs in %0d cycles",
                                          name, unknown_outputs));
    $display("tb_tile_scheduler: %s finished in %0d cycles, %0d failed so far", name, cycle - started,
             failed);
    repeat (20) @(posedge clk_core);
  endtask

  // edges of the tiles before a bad entry
  task automatic check_complete_before(input int first, input int last, input string name);
    for (int tile = first; tile < last; tile++)
      check(taken[tile] == exp_count[tile],
            $sformatf("%s: tile %0d has %0d of %0d edges", name, tile, taken[tile], exp_count[tile]));
  endtask

endmodule
