-- Tile-boundary pipeline model, reads without credit
-- expect: invariant "every read in flight has room reserved in its client" failed

const
  TILES: 4;
  MAX_EDGES: 2;
  LANES: 2;
  LANE_LATENCY: 2;
  FLAG_QUEUE: 5;
  READ_FIFO: 2;
  MAX_FAULTS: 1;
  PICK_CHOICES: 4;

type
  tile_t: 0..TILES-1;
  tile_count_t: 0..TILES;
  edge_index_t: 0..MAX_EDGES-1;
  edge_count_t: 0..MAX_EDGES;
  lane_t: 0..LANES-1;
  stage_t: 0..LANE_LATENCY-1;
  copy_t: 0..1;
  parity_t: 0..1;
  count_t: 0..MAX_EDGES;
  queue_fill_t: 0..FLAG_QUEUE;
  fifo_slot_t: 0..READ_FIFO-1;
  fifo_fill_t: 0..READ_FIFO;
  pick_t: 0..PICK_CHOICES-1;
  candidate_t: 0..1;

  -- E_SINGLE and E_DOUBLE wait for the scrubber, E_REPLAY and E_CORRECT for a lane
  edge_status_t: enum { E_WAIT, E_QUEUED, E_LANE, E_SINGLE, E_DOUBLE, E_REPLAY, E_CORRECT, E_DONE };
  error_t: enum { ERR_NONE, ERR_SINGLE, ERR_DOUBLE };
  fault_t: enum { F_NONE, F_SINGLE, F_DOUBLE, F_STUCK_SINGLE, F_STUCK_DOUBLE };
  read_mode_t: enum { MODE_FIRST, MODE_REPLAY, MODE_CORRECTED };
  client_t: enum { CLIENT_NONE, CLIENT_EDGE, CLIENT_LOADER, CLIENT_REFETCH, CLIENT_CHECKPOINT };
  scrubber_t: enum { SCRUB_IDLE, SCRUB_REQUEST, SCRUB_WAIT, SCRUB_WRITE };
  loader_t: enum { LOAD_IDLE, LOAD_WAIT, LOAD_LINE };
  checkpoint_t: enum { CKPT_IDLE, CKPT_LINE0, CKPT_LINE1, CKPT_ACKS };

  edge_t: record
    tile: tile_t;
    index: edge_index_t;
  end;

  lane_state_t: record
    busy: boolean;
    edge: edge_t;
    stage: stage_t;
    syndrome: error_t;
    mode: read_mode_t;
  end;

var
  -- issue and lanes
  status: array [tile_t] of array [edge_index_t] of edge_status_t;
  lane: array [lane_t] of lane_state_t;
  faults: 0..MAX_FAULTS;
  stuck_valid: boolean;
  stuck_edge: edge_t;
  stuck_error: error_t;
  failed: boolean;

  -- edge fetch and edge queue (one line)
  fetch_tile: tile_count_t;
  fetch_wait: boolean;
  queue_tile: tile_t;
  queue_valid: boolean;

  -- feature loader and buffer copies
  load_tile: tile_count_t;
  load_state: loader_t;
  copy_valid: array [copy_t] of boolean;
  copy_tile: array [copy_t] of tile_t;

  -- scrubber
  scrub_state: scrubber_t;
  scrub_edge: edge_t;

  -- memory hub, shared in-order read data
  fifo_count: fifo_fill_t;
  fifo: array [fifo_slot_t] of client_t;
  fifo_ready: array [fifo_slot_t] of boolean;
  write_a_busy: boolean;
  write_a_tile: tile_t;
  write_b_busy: boolean;
  write_b_tile: tile_t;

  -- result path
  delta_hist: array [parity_t] of array [tile_t] of count_t;
  delta_count: array [parity_t] of array [tile_t] of count_t;
  total_hist: array [tile_t] of count_t;
  total_count: array [tile_t] of count_t;
  folded: tile_count_t;
  read_out: tile_count_t;
  ckpt_state: checkpoint_t;
  ckpt_tile: tile_t;
  ckpt_acked_a: boolean;
  ckpt_acked_b: boolean;
  flag_fill: queue_fill_t;
  next_marker: tile_count_t;

-- Workload

function tile_edges(t: tile_t): edge_count_t;
begin
  switch t
  case 1, 3: return 1;
  else return 2;
  endswitch;
end;

function edge_flagged(t: tile_t; i: edge_index_t): count_t;
begin
  if (t = 0 & i = 0) | (t = 1 & i = 0) | (t = 2 & i = 1) | (t = 3 & i = 0) then
    return 1;
  endif;
  return 0;
end;

function tile_flags(t: tile_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: edge_index_t do
    if i < tile_edges(t) then n := n + edge_flagged(t, i); endif;
  endfor;
  return n;
end;

-- Derived state

function is_edge(t: tile_t; i: edge_index_t): boolean;
begin
  return i < tile_edges(t);
end;

function tile_finished(t: tile_t): boolean;
begin
  return forall i: edge_index_t do is_edge(t, i) -> status[t][i] = E_DONE endforall;
end;

function tile_started(t: tile_t): boolean;
begin
  return exists i: edge_index_t do
    is_edge(t, i) & status[t][i] != E_WAIT & status[t][i] != E_QUEUED
  endexists;
end;

function lanes_busy(): 0..LANES;
var n: 0..LANES;
begin
  n := 0;
  for l: lane_t do
    if lane[l].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function pending_markers(): tile_count_t;
var n: tile_count_t;
begin
  n := 0;
  for t: tile_t do
    if t >= next_marker & tile_started(t) then n := n + 1; endif;
  endfor;
  return n;
end;

function free_lanes(): 0..LANES;
begin
  return LANES - lanes_busy();
end;

-- Issue candidates, oldest first: replays, then the edge queue.
function ready_for_replay(s: edge_status_t): boolean;
begin
  return s = E_REPLAY | s = E_CORRECT;
end;

function can_start(t: tile_t): boolean;
begin
  return copy_valid[t % 2] & copy_tile[t % 2] = t & t <= folded + 1;
end;

function candidate(n: candidate_t; var e: edge_t): boolean;
var k: 0..2;
begin
  k := 0;
  for t: tile_t do
    for i: edge_index_t do
      if is_edge(t, i) & ready_for_replay(status[t][i]) & can_start(t) then
        if k = n then e.tile := t; e.index := i; return true; endif;
        k := k + 1;
      endif;
    endfor;
  endfor;
  for t: tile_t do
    for i: edge_index_t do
      if is_edge(t, i) & status[t][i] = E_QUEUED & can_start(t) then
        if k = n then e.tile := t; e.index := i; return true; endif;
        k := k + 1;
      endif;
    endfor;
  endfor;
  return false;
end;

-- pick 0 starts nothing, 1 the oldest, 2 the second oldest alone, 3 both
function pick_first(p: pick_t): candidate_t;
begin
  if p = 2 then return 1; endif;
  return 0;
end;

function pick_size(p: pick_t): 0..2;
begin
  switch p
  case 0: return 0;
  case 3: return 2;
  else return 1;
  endswitch;
end;

-- Candidates exist, lanes are free and the flag queue has room reserved for
-- every result in flight and every pending marker.
function pick_valid(p: pick_t): boolean;
var first: edge_t; second: edge_t; starts: 0..2; need: 0..12;
begin
  starts := pick_size(p);
  if starts > free_lanes() then return false; endif;
  if !candidate(pick_first(p), first) then return false; endif;
  if starts = 2 then
    if !candidate(1, second) then return false; endif;
  endif;

  need := lanes_busy() + pending_markers() + starts;
  if !tile_started(first.tile) then need := need + 1; endif;
  if starts = 2 then
    if !tile_started(second.tile) & second.tile != first.tile then need := need + 1; endif;
  endif;
  return need <= FLAG_QUEUE - flag_fill;
end;

-- Checks

function checkpoint_hist_ok(k: tile_t): boolean;
begin
  return forall t: tile_t do total_hist[t] = (t <= k ? tile_edges(t) : 0) endforall;
end;

function checkpoint_count_ok(k: tile_t): boolean;
begin
  return forall t: tile_t do total_count[t] = (t <= k ? tile_flags(t) : 0) endforall;
end;

function copy_in_use(c: copy_t): boolean;
begin
  return copy_valid[c] & !tile_finished(copy_tile[c]);
end;

-- Cycle steps

procedure complete_lanes();
var t: tile_t; i: edge_index_t; p: parity_t;
begin
  for l: lane_t do
    if lane[l].busy & lane[l].stage = LANE_LATENCY - 1 then
      t := lane[l].edge.tile;
      i := lane[l].edge.index;
      p := t % 2;
      assert t >= next_marker "result after its tile marker";

      if lane[l].syndrome = ERR_NONE then
        assert forall u: tile_t do u != t -> delta_hist[p][u] = 0 endforall
          "delta half holds results of two tiles";
        status[t][i] := E_DONE;
        delta_hist[p][t] := delta_hist[p][t] + 1;
        delta_count[p][t] := delta_count[p][t] + edge_flagged(t, i);
        if edge_flagged(t, i) = 1 then
          assert flag_fill < FLAG_QUEUE "flag record dropped";
          flag_fill := flag_fill + 1;
        endif;

      elsif lane[l].mode = MODE_FIRST then
        -- poison, repair, replay
        if lane[l].syndrome = ERR_SINGLE then
          status[t][i] := E_SINGLE;
        else
          status[t][i] := E_DOUBLE;
        endif;

      elsif lane[l].mode = MODE_REPLAY & lane[l].syndrome = ERR_SINGLE then
        -- same word poisoned again, so read it through the shared corrector
        status[t][i] := E_CORRECT;

      else
        -- uncorrectable after a refetch
        failed := true;
        status[t][i] := E_DONE;
      endif;

      lane[l].busy := false;
      undefine lane[l].edge;
      undefine lane[l].stage;
      undefine lane[l].syndrome;
      undefine lane[l].mode;
    endif;
  endfor;
end;

procedure advance_lanes();
begin
  for l: lane_t do
    if lane[l].busy then lane[l].stage := lane[l].stage + 1; endif;
  endfor;
end;

procedure start_edge(e: edge_t; f: fault_t);
var l: lane_t; found: boolean; s: edge_status_t;
begin
  found := false;
  for m: lane_t do
    if !found & !lane[m].busy then l := m; found := true; endif;
  endfor;
  assert found "no free lane";

  s := status[e.tile][e.index];
  lane[l].busy := true;
  lane[l].edge := e;
  lane[l].stage := 0;
  switch s
  case E_QUEUED: lane[l].mode := MODE_FIRST;
  case E_REPLAY: lane[l].mode := MODE_REPLAY;
  else lane[l].mode := MODE_CORRECTED;
  endswitch;
  status[e.tile][e.index] := E_LANE;

  -- inject a read error
  lane[l].syndrome := ERR_NONE;
  if stuck_valid & stuck_edge = e then
    lane[l].syndrome := stuck_error;
  endif;
  switch f
  case F_SINGLE: lane[l].syndrome := ERR_SINGLE;
  case F_DOUBLE: lane[l].syndrome := ERR_DOUBLE;
  case F_STUCK_SINGLE:
    stuck_valid := true; stuck_edge := e; stuck_error := ERR_SINGLE;
    lane[l].syndrome := ERR_SINGLE;
  case F_STUCK_DOUBLE:
    stuck_valid := true; stuck_edge := e; stuck_error := ERR_DOUBLE;
    lane[l].syndrome := ERR_DOUBLE;
  endswitch;
  if f != F_NONE then faults := faults + 1; endif;

  -- corrector fixes a single-bit error
  if lane[l].mode = MODE_CORRECTED & lane[l].syndrome = ERR_SINGLE then
    lane[l].syndrome := ERR_NONE;
  endif;
end;

procedure step_scrubber();
var found: boolean;
begin
  switch scrub_state
  case SCRUB_IDLE:
    found := false;
    for t: tile_t do
      for i: edge_index_t do
        if !found & is_edge(t, i) & (status[t][i] = E_SINGLE | status[t][i] = E_DOUBLE) then
          found := true;
          if status[t][i] = E_SINGLE then
            -- correct in place through the second port
            assert copy_valid[t % 2] & copy_tile[t % 2] = t "scrub into a copy of another tile";
            status[t][i] := E_REPLAY;
          else
            scrub_edge.tile := t;
            scrub_edge.index := i;
            scrub_state := SCRUB_REQUEST;
          endif;
        endif;
      endfor;
    endfor;

  case SCRUB_WRITE:
    assert copy_valid[scrub_edge.tile % 2] & copy_tile[scrub_edge.tile % 2] = scrub_edge.tile
      "refetch into a copy of another tile";
    status[scrub_edge.tile][scrub_edge.index] := E_REPLAY;
    undefine scrub_edge;
    scrub_state := SCRUB_IDLE;

  else
  endswitch;
end;

procedure deliver_read();
var c: client_t;
begin
  if fifo_count = 0 then return; endif;
  if !fifo_ready[0] then return; endif;
  c := fifo[0];
  switch c
  case CLIENT_EDGE:
    -- wait at the head while the edge queue is full
    if queue_valid then return; endif;
    queue_valid := true;
    queue_tile := fetch_tile;
    for i: edge_index_t do
      if is_edge(fetch_tile, i) then status[fetch_tile][i] := E_QUEUED; endif;
    endfor;
    fetch_tile := fetch_tile + 1;
    fetch_wait := false;
  case CLIENT_LOADER:
    assert load_state = LOAD_WAIT "loader data without a request";
    load_state := LOAD_LINE;
  case CLIENT_REFETCH:
    assert scrub_state = SCRUB_WAIT "refetch data without a request";
    scrub_state := SCRUB_WRITE;
  endswitch;

  for s: fifo_slot_t do
    if s < fifo_count - 1 then
      fifo[s] := fifo[s + 1];
      fifo_ready[s] := fifo_ready[s + 1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  undefine fifo_ready[fifo_count];
end;

-- SDRAM read latency of two cycles
procedure age_reads();
begin
  for s: fifo_slot_t do
    if s < fifo_count then fifo_ready[s] := true; endif;
  endfor;
end;

function load_allowed(): boolean;
begin
  return load_tile < TILES & load_state = LOAD_IDLE & !copy_in_use(load_tile % 2);
end;

-- A read is issued only against room reserved for its whole line.
function read_allowed(c: client_t): boolean;
begin
  if fifo_count = READ_FIFO & c != CLIENT_CHECKPOINT then return false; endif;
  switch c
  -- planted fault: edge fetch reads without room in the edge queue
  case CLIENT_EDGE: return fetch_tile < TILES & !fetch_wait;
  case CLIENT_LOADER: return load_allowed();
  case CLIENT_REFETCH: return scrub_state = SCRUB_REQUEST;
  case CLIENT_CHECKPOINT:
    return (ckpt_state = CKPT_LINE0 & !write_a_busy) | (ckpt_state = CKPT_LINE1 & !write_b_busy);
  else return true;
  endswitch;
end;

procedure issue_read(c: client_t);
begin
  if c = CLIENT_CHECKPOINT then return; endif;
  switch c
  case CLIENT_EDGE: fetch_wait := true;
  case CLIENT_LOADER: load_state := LOAD_WAIT;
  case CLIENT_REFETCH: scrub_state := SCRUB_WAIT;
  else return;
  endswitch;
  fifo[fifo_count] := c;
  fifo_ready[fifo_count] := false;
  fifo_count := fifo_count + 1;
end;

procedure step_loader();
var c: copy_t;
begin
  if load_state = LOAD_LINE then
    c := load_tile % 2;
    assert !copy_in_use(c) "copy reloaded while its tile can still read it";
    assert !(scrub_state != SCRUB_IDLE & scrub_edge.tile % 2 = c) "copy reloaded under a refetch";
    copy_valid[c] := true;
    copy_tile[c] := load_tile;
    load_tile := load_tile + 1;
    load_state := LOAD_IDLE;
  endif;
end;

procedure release_edge_queue();
begin
  if queue_valid then
    if forall i: edge_index_t do is_edge(queue_tile, i) -> status[queue_tile][i] != E_QUEUED endforall then
      queue_valid := false;
      undefine queue_tile;
    endif;
  endif;
end;

procedure step_result_path(ack_a: boolean; ack_b: boolean; write: boolean);
var k: tile_t; p: parity_t;
begin
  -- write acknowledges, in order per channel
  if ack_a & write_a_busy then
    assert ckpt_state != CKPT_IDLE & write_a_tile = ckpt_tile "stray checkpoint acknowledge";
    ckpt_acked_a := true;
    write_a_busy := false;
    undefine write_a_tile;
  endif;
  if ack_b & write_b_busy then
    assert ckpt_state != CKPT_IDLE & write_b_tile = ckpt_tile "stray checkpoint acknowledge";
    ckpt_acked_b := true;
    write_b_busy := false;
    undefine write_b_tile;
  endif;

  -- release marker after every line is acknowledged
  if ckpt_state = CKPT_ACKS & ckpt_acked_a & ckpt_acked_b & flag_fill < FLAG_QUEUE then
    assert ckpt_tile = next_marker "marker out of order";
    assert tile_finished(ckpt_tile) "marker before a result of its tile";
    assert ckpt_acked_a & ckpt_acked_b "marker before its checkpoint is in memory";
    flag_fill := flag_fill + 1;
    next_marker := next_marker + 1;
    ckpt_state := CKPT_IDLE;
    undefine ckpt_tile;
    undefine ckpt_acked_a;
    undefine ckpt_acked_b;
  endif;

  -- read out a checkpoint line when the hub takes its write
  switch ckpt_state
  case CKPT_LINE0:
    if write then
      assert !write_a_busy "checkpoint write without room";
      assert checkpoint_hist_ok(ckpt_tile) "checkpoint histogram differs from tiles 0 to k";
      write_a_busy := true;
      write_a_tile := ckpt_tile;
      ckpt_state := CKPT_LINE1;
    endif;
  case CKPT_LINE1:
    if write then
      assert !write_b_busy "checkpoint write without room";
      assert checkpoint_count_ok(ckpt_tile) "checkpoint counters differ from tiles 0 to k";
      write_b_busy := true;
      write_b_tile := ckpt_tile;
      read_out := read_out + 1;
      ckpt_state := CKPT_ACKS;
    endif;
  else
  endswitch;

  -- fold a closed tile, held until the previous checkpoint is read out
  if folded < TILES & !failed then
    k := folded;
    if tile_finished(k) & read_out = k then
      p := k % 2;
      for t: tile_t do
        total_hist[t] := total_hist[t] + delta_hist[p][t];
        total_count[t] := total_count[t] + delta_count[p][t];
        delta_hist[p][t] := 0;
        delta_count[p][t] := 0;
      endfor;
      folded := folded + 1;
    endif;
  endif;

  -- start the next checkpoint
  if ckpt_state = CKPT_IDLE & read_out < folded then
    ckpt_state := CKPT_LINE0;
    ckpt_tile := read_out;
    ckpt_acked_a := false;
    ckpt_acked_b := false;
  endif;
end;

-- Start state

startstate "pass start"
begin
  for t: tile_t do
    for i: edge_index_t do
      if is_edge(t, i) then status[t][i] := E_WAIT; else undefine status[t][i]; endif;
    endfor;
  endfor;
  for l: lane_t do
    lane[l].busy := false;
    undefine lane[l].edge;
    undefine lane[l].stage;
    undefine lane[l].syndrome;
    undefine lane[l].mode;
  endfor;
  faults := 0;
  stuck_valid := false;
  undefine stuck_edge;
  undefine stuck_error;
  failed := false;

  fetch_tile := 0;
  fetch_wait := false;
  queue_valid := false;
  undefine queue_tile;

  load_tile := 0;
  load_state := LOAD_IDLE;
  for c: copy_t do copy_valid[c] := false; undefine copy_tile[c]; endfor;

  scrub_state := SCRUB_IDLE;
  undefine scrub_edge;

  fifo_count := 0;
  undefine fifo;
  undefine fifo_ready;
  write_a_busy := false;
  undefine write_a_tile;
  write_b_busy := false;
  undefine write_b_tile;

  for p: parity_t do
    for t: tile_t do delta_hist[p][t] := 0; delta_count[p][t] := 0; endfor;
  endfor;
  for t: tile_t do total_hist[t] := 0; total_count[t] := 0; endfor;
  folded := 0;
  read_out := 0;
  ckpt_state := CKPT_IDLE;
  undefine ckpt_tile;
  undefine ckpt_acked_a;
  undefine ckpt_acked_b;
  flag_fill := 0;
  next_marker := 0;
end;

-- One clock cycle. The rule parameters are the inputs of the cycle: which
-- candidates the bank rings let start, a read error, the hub's pick of a
-- request, the SDRAM write acknowledges and whether the link takes a flag
-- queue entry.

ruleset pick: pick_t; fault: fault_t; hub: client_t; ack_a: boolean; ack_b: boolean; drain: boolean do
  rule "clock"
    -- inputs that have no effect are left out
    (fault != F_NONE -> (pick != 0 & faults < MAX_FAULTS
                         & ((fault = F_STUCK_SINGLE | fault = F_STUCK_DOUBLE) -> !stuck_valid)))
    & (ack_a -> write_a_busy) & (ack_b -> write_b_busy) & (drain -> flag_fill > 0)
    & (hub != CLIENT_NONE -> read_allowed(hub))
    & (pick != 0 -> !failed & pick_valid(pick))
  ==>
  var first: edge_t; second: edge_t; ok: boolean; starts: 0..2;
  begin
    -- pick candidates before this cycle's updates
    starts := pick_size(pick);
    ok := true;
    undefine first;
    undefine second;
    if starts >= 1 then ok := candidate(pick_first(pick), first); endif;
    if starts = 2 then ok := ok & candidate(1, second); endif;
    assert ok "picked candidate does not exist";

    -- drain one flag queue entry
    if drain then flag_fill := flag_fill - 1; endif;

    complete_lanes();
    step_result_path(ack_a, ack_b, hub = CLIENT_CHECKPOINT);
    step_scrubber();
    deliver_read();
    age_reads();
    issue_read(hub);
    step_loader();
    advance_lanes();

    if starts >= 1 then start_edge(first, fault); endif;
    if starts = 2 then start_edge(second, F_NONE); endif;
    release_edge_queue();
  end;
endruleset;

-- Properties

invariant "finished pass holds exactly the expected totals"
  next_marker = TILES ->
    forall t: tile_t do total_hist[t] = tile_edges(t) & total_count[t] = tile_flags(t) endforall;

invariant "every read in flight has room reserved in its client"
  (fetch_wait -> !queue_valid)
  & (load_state != LOAD_IDLE -> !copy_in_use(load_tile % 2));

cover "short tile 1 finishes while checkpoint 0 is read out"
  tile_finished(1) & (ckpt_state = CKPT_LINE0 | ckpt_state = CKPT_LINE1) & ckpt_tile = 0;

cover "tiles 0 and 1 share the lanes"
  exists l: lane_t do exists m: lane_t do
    lane[l].busy & lane[m].busy & lane[l].edge.tile = 0 & lane[m].edge.tile = 1
  endexists endexists;

cover "checkpoint line 1 acknowledged before line 0"
  ckpt_state = CKPT_ACKS & ckpt_acked_b & !ckpt_acked_a;

cover "stuck single-bit word read through the corrector"
  exists l: lane_t do lane[l].busy & lane[l].mode = MODE_CORRECTED endexists;

cover "double-bit error refetched through the hub"
  scrub_state = SCRUB_WRITE;

cover "uncorrectable stuck word fails the pass"
  failed;

cover "issue held by the flag queue reservation"
  flag_fill = FLAG_QUEUE & next_marker < TILES;

cover "read data FIFO full"
  fifo_count = READ_FIFO;

cover "next tile's edges queued while its copy is still in use"
  queue_valid & queue_tile = 2 & copy_in_use(0);

cover "pass finishes after a replay"
  next_marker = TILES & faults = MAX_FAULTS & !failed;

liveness "every marker is released or the pass fails"
  next_marker = TILES | failed;
