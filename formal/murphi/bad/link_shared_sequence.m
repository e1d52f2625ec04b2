-- Link protocol model, one sequence counter
-- expect: response answers another request

const
  TILES: 3;
  MAX_TILE_RECORDS: 2;
  FRAME_RECORDS: 2;
  CHANNEL_DEPTH: 2;
  SEQ_MOD: 4;
  LOAD_WRITES: 3;
  REFRESH_WRITES: 1;
  WRITE_WINDOW: 2;
  MAX_LINK_LOSSES: 2;
  MAX_DROPS: 2;
  MAX_RUN: 7;

type
  tile_t: 0..TILES-1;
  tile_count_t: 0..TILES;
  record_index_t: 0..MAX_TILE_RECORDS-1;
  record_count_t: 0..MAX_TILE_RECORDS;
  seq_t: 0..SEQ_MOD-1;
  run_t: 0..MAX_RUN;
  write_t: 0..LOAD_WRITES+REFRESH_WRITES-1;
  slot_t: 0..CHANNEL_DEPTH-1;
  fill_t: 0..CHANNEL_DEPTH;
  frame_slot_t: 0..FRAME_RECORDS-1;
  frame_fill_t: 0..FRAME_RECORDS;
  fold_count_t: 0..2;

  pass_state_t: enum { PASS_IDLE, PASS_RUNNING, PASS_STOPPED, PASS_INTERRUPTED, PASS_DONE };
  op_t: enum { OP_REG_WRITE, OP_STATUS, OP_START, OP_STOP, OP_RESUME };
  status_t: enum { ST_OK, ST_BAD_STATE, ST_REFUSED };
  region_t: enum { REGION_PASS, REGION_OTHER };
  kind_t: enum { MSG_CONTROL, MSG_MEM_WRITE, MSG_RESPONSE, MSG_MEM_ACK, MSG_FLAGS, MSG_PASS_END };
  host_phase_t: enum { HOST_LOAD, HOST_STARTING, HOST_PASS, HOST_COMPLETE };

  flag_record_t: record
    tile: tile_t;
    index: record_index_t;
  end;

  histogram_t: array [tile_t] of fold_count_t;

  -- Fields that a kind does not use stay undefined.
  message_t: record
    kind: kind_t;
    op: op_t;
    seq: seq_t;
    tile: tile_count_t;
    region: region_t;
    status: status_t;
    state: pass_state_t;
    run: run_t;
    frame_seq: seq_t;
    count: frame_fill_t;
    records: array [frame_slot_t] of flag_record_t;
    has_marker: boolean;
    marker_tile: tile_t;
    marker_count: record_count_t;
    histogram: histogram_t;
  end;

  channel_t: record
    count: fill_t;
    slot: array [slot_t] of message_t;
  end;

var
  to_card: channel_t;
  to_host: channel_t;
  link_losses: 0..MAX_LINK_LOSSES;
  drops: 0..MAX_DROPS;

  -- card
  card_state: pass_state_t;
  card_run: run_t;
  card_last_valid: boolean;
  card_last_seq: seq_t;
  card_saved: message_t;
  card_issue_tile: tile_count_t;
  card_issue_record: record_count_t;
  card_marker_tile: tile_count_t;
  card_checkpoints: tile_count_t;
  card_histogram: histogram_t;
  card_frame: message_t;
  card_frame_closed: boolean;
  card_frame_seq: seq_t;

  -- host
  host_phase: host_phase_t;
  host_busy: boolean;
  host_op: op_t;
  host_seq: seq_t;
  host_next_seq: seq_t;
  host_write_seq: array [write_t] of seq_t;
  host_arg: tile_count_t;
  host_done_valid: boolean;
  host_done_seq: seq_t;
  host_pending: boolean;
  host_pending_op: op_t;
  host_reg_written: boolean;
  host_sent: array [write_t] of boolean;
  host_acked: array [write_t] of boolean;
  host_accepting: boolean;
  host_run: run_t;
  host_frame_seq: seq_t;
  host_recovering: boolean;
  host_resume_tile: tile_count_t;
  host_marker: array [tile_t] of boolean;
  host_held: array [tile_t] of array [record_index_t] of boolean;
  host_histogram: histogram_t;

  -- check only, not part of the design
  ghost_executed: boolean;

-- Workload

function tile_records(t: tile_t): record_count_t;
begin
  switch t
  case 0: return 1;
  case 1: return 2;
  else return 1;
  endswitch;
end;

-- Channels

function has_room(var c: channel_t): boolean;
begin
  return c.count < CHANNEL_DEPTH;
end;

procedure push(var c: channel_t; m: message_t);
begin
  assert c.count < CHANNEL_DEPTH "push into a full channel";
  c.slot[c.count] := m;
  c.count := c.count + 1;
end;

procedure remove(var c: channel_t; i: slot_t);
begin
  for j: slot_t do
    if j >= i & j < c.count - 1 then
      c.slot[j] := c.slot[j + 1];
    endif;
  endfor;
  c.count := c.count - 1;
  undefine c.slot[c.count];
end;

procedure flush(var c: channel_t);
begin
  c.count := 0;
  undefine c.slot;
end;

-- Card

procedure card_clear_frame();
begin
  undefine card_frame;
  card_frame.count := 0;
  card_frame.has_marker := false;
  card_frame_closed := false;
end;

procedure card_park();
begin
  undefine card_issue_tile;
  undefine card_issue_record;
  undefine card_marker_tile;
  undefine card_frame_seq;
  card_clear_frame();
end;

procedure card_begin_run(k: tile_count_t);
begin
  assert card_run < MAX_RUN "run number bound of the model exceeded";
  card_run := card_run + 1;
  card_issue_tile := k;
  card_issue_record := 0;
  card_marker_tile := k;
  card_frame_seq := 0;
  card_state := PASS_RUNNING;
end;

function card_execute(m: message_t): message_t;
var r: message_t;
begin
  undefine r;
  r.kind := MSG_RESPONSE;
  r.op := m.op;
  r.seq := m.seq;
  r.status := ST_OK;

  assert !ghost_executed "control request executed twice";
  ghost_executed := true;

  switch m.op
  case OP_REG_WRITE:

  case OP_STATUS:
    r.state := card_state;

  case OP_START:
    if card_state = PASS_RUNNING then
      r.status := ST_BAD_STATE;
    else
      card_checkpoints := 0;
      for t: tile_t do card_histogram[t] := 0; endfor;
      card_begin_run(0);
      r.run := card_run;
    endif;

  case OP_STOP:
    if card_state = PASS_RUNNING then
      -- flush flag queue and frame builder as a link loss does
      card_park();
      card_state := PASS_STOPPED;
    elsif card_state = PASS_INTERRUPTED then
      card_state := PASS_STOPPED;
    endif;

  case OP_RESUME:
    if card_state = PASS_IDLE | card_state = PASS_RUNNING then
      r.status := ST_BAD_STATE;
    else
      -- reload checkpoint k-1
      assert m.tile <= card_checkpoints "resume before its checkpoint was written";
      for t: tile_t do
        if t < m.tile then card_histogram[t] := 1; else card_histogram[t] := 0; endif;
      endfor;
      card_begin_run(m.tile);
      r.run := card_run;
    endif;
  endswitch;

  return r;
end;

procedure card_receive(m: message_t);
var r: message_t;
begin
  switch m.kind
  case MSG_CONTROL:
    if card_last_valid & m.seq = card_last_seq then
      push(to_host, card_saved);
    else
      r := card_execute(m);
      card_last_valid := true;
      card_last_seq := m.seq;
      card_saved := r;
      push(to_host, r);
    endif;

  case MSG_MEM_WRITE:
    undefine r;
    r.kind := MSG_MEM_ACK;
    r.seq := m.seq;
    r.status := ST_OK;
    if m.region = REGION_PASS & card_state = PASS_RUNNING then
      r.status := ST_REFUSED;
    endif;
    push(to_host, r);

  else
    error "card received a message it does not expect";
  endswitch;
end;

-- Host

procedure host_issue(op: op_t; k: tile_count_t);
var m: message_t;
begin
  host_busy := true;
  host_op := op;
  -- planted fault: control requests and memory writes share one counter
  host_seq := host_next_seq;
  host_next_seq := (host_next_seq + 1) % SEQ_MOD;
  if op = OP_RESUME then host_arg := k; else undefine host_arg; endif;
  ghost_executed := false;

  undefine m;
  m.kind := MSG_CONTROL;
  m.op := op;
  m.seq := host_seq;
  if op = OP_RESUME then m.tile := k; endif;
  push(to_card, m);
end;

function outstanding_writes(): 0..LOAD_WRITES+REFRESH_WRITES;
var n: 0..LOAD_WRITES+REFRESH_WRITES;
begin
  n := 0;
  for w: write_t do
    if host_sent[w] & !host_acked[w] then n := n + 1; endif;
  endfor;
  return n;
end;

function first_missing_marker(): tile_count_t;
begin
  for t: tile_t do
    if !host_marker[t] then return t; endif;
  endfor;
  return TILES;
end;

function held_count(t: tile_t): record_count_t;
var n: record_count_t;
begin
  n := 0;
  for i: record_index_t do
    if host_held[t][i] then n := n + 1; endif;
  endfor;
  return n;
end;

procedure host_recover();
begin
  if !host_recovering then
    host_recovering := true;
    host_pending := true;
    host_pending_op := OP_STATUS;
  endif;
end;

-- Discard tiles k and later and resume at k. Every frame of the run that
-- was running has arrived by now, because the card is not running.
procedure host_decide();
var k: tile_count_t;
begin
  k := first_missing_marker();
  for t: tile_t do
    if t >= k then
      for i: record_index_t do host_held[t][i] := false; endfor;
    endif;
  endfor;
  host_resume_tile := k;
  host_pending := true;
  host_pending_op := OP_RESUME;
end;

procedure host_status(m: message_t);
begin
  if m.state = PASS_IDLE then
    error "status shows idle during a pass";
  endif;

  if host_recovering | m.state != PASS_RUNNING then
    host_recovering := true;
    if m.state = PASS_RUNNING then
      host_pending := true;
      host_pending_op := OP_STOP;
    else
      host_decide();
    endif;
  endif;
end;

procedure host_response(m: message_t);
begin
  if !host_busy | m.seq != host_seq then
    if host_done_valid & m.seq = host_done_seq then
      return;
    endif;
    error "response to no outstanding request";
  endif;
  assert m.op = host_op "response answers another request";
  if m.status != ST_OK then
    error "control request refused";
  endif;

  host_busy := false;
  undefine host_op;
  undefine host_arg;
  host_done_valid := true;
  host_done_seq := m.seq;

  switch m.op
  case OP_REG_WRITE:
    host_reg_written := true;

  case OP_START:
    host_phase := HOST_PASS;
    host_accepting := true;
    host_run := m.run;
    host_frame_seq := 0;

  case OP_STATUS:
    host_status(m);

  case OP_STOP:
    host_decide();

  case OP_RESUME:
    host_run := m.run;
    host_frame_seq := 0;
    host_recovering := false;
    undefine host_resume_tile;
  endswitch;
end;

procedure host_flags(m: message_t);
var t: tile_t;
begin
  -- keep only frames of the last accepted start or resume
  if !host_accepting then return; endif;
  if m.run != host_run then return; endif;
  if m.frame_seq != host_frame_seq then
    host_recover();
  endif;
  host_frame_seq := (m.frame_seq + 1) % SEQ_MOD;

  if m.kind = MSG_PASS_END then
    if first_missing_marker() = TILES then
      assert !host_recovering "recovery with every marker held";
      host_histogram := m.histogram;
      host_phase := HOST_COMPLETE;
      host_accepting := false;
      undefine host_run;
      undefine host_frame_seq;
    else
      host_recover();
    endif;
    return;
  endif;

  for i: frame_slot_t do
    if i < m.count then
      t := m.records[i].tile;
      assert !host_marker[t] "record after its tile marker";
      assert !host_held[t][m.records[i].index] "record accepted twice";
      host_held[t][m.records[i].index] := true;
    endif;
  endfor;

  if m.has_marker then
    t := m.marker_tile;
    if first_missing_marker() = t & held_count(t) = m.marker_count then
      host_marker[t] := true;
    else
      host_recover();
    endif;
  endif;
end;

procedure host_receive(m: message_t);
var found: boolean;
begin
  switch m.kind
  case MSG_RESPONSE:
    host_response(m);

  case MSG_MEM_ACK:
    found := false;
    for w: write_t do
      if !found & host_sent[w] & host_write_seq[w] = m.seq then
        found := true;
        if !host_sent[w] then error "acknowledge of a write never sent"; endif;
        if m.status != ST_OK then error "memory write refused"; endif;
        host_acked[w] := true;
      endif;
    endfor;
    if !found then error "acknowledge with an unknown sequence number"; endif;

  case MSG_FLAGS, MSG_PASS_END:
    if host_phase = HOST_LOAD then
      error "flag frame before any start";
    endif;
    host_flags(m);

  else
    error "host received a message it does not expect";
  endswitch;
end;

-- Start state

startstate "power-up"
begin
  flush(to_card);
  flush(to_host);
  link_losses := 0;
  drops := 0;

  card_state := PASS_IDLE;
  card_run := 0;
  card_last_valid := false;
  undefine card_last_seq;
  undefine card_saved;
  card_park();
  card_checkpoints := 0;
  for t: tile_t do card_histogram[t] := 0; endfor;

  host_phase := HOST_LOAD;
  host_busy := false;
  undefine host_op;
  undefine host_seq;
  host_next_seq := 0;
  undefine host_write_seq;
  undefine host_arg;
  host_done_valid := false;
  undefine host_done_seq;
  host_pending := false;
  undefine host_pending_op;
  host_reg_written := false;
  for w: write_t do host_sent[w] := false; host_acked[w] := false; endfor;
  host_accepting := false;
  undefine host_run;
  undefine host_frame_seq;
  host_recovering := false;
  undefine host_resume_tile;
  for t: tile_t do
    host_marker[t] := false;
    for i: record_index_t do host_held[t][i] := false; endfor;
  endfor;
  undefine host_histogram;
  ghost_executed := false;
end;

-- Host rules

rule "host writes registers"
  host_phase = HOST_LOAD & !host_reg_written & !host_busy & has_room(to_card)
==>
begin
  host_issue(OP_REG_WRITE, 0);
end;

ruleset w: write_t do
  rule "host streams memory write"
    !host_sent[w] & has_room(to_card)
    & (w < LOAD_WRITES ? host_phase = HOST_LOAD : (host_phase = HOST_PASS | host_phase = HOST_COMPLETE))
    & forall v: write_t do v < w -> host_sent[v] endforall
    & outstanding_writes() < WRITE_WINDOW
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := MSG_MEM_WRITE;
    m.seq := host_next_seq;
    host_write_seq[w] := host_next_seq;
    host_next_seq := (host_next_seq + 1) % SEQ_MOD;
    m.region := (w < LOAD_WRITES ? REGION_PASS : REGION_OTHER);
    push(to_card, m);
    host_sent[w] := true;
  end;

  rule "host resends memory write"
    host_sent[w] & !host_acked[w] & has_room(to_card)
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := MSG_MEM_WRITE;
    m.seq := host_write_seq[w];
    m.region := (w < LOAD_WRITES ? REGION_PASS : REGION_OTHER);
    push(to_card, m);
  end;
endruleset;

rule "host starts pass"
  host_phase = HOST_LOAD & host_reg_written & !host_busy & has_room(to_card)
  & forall w: write_t do w < LOAD_WRITES -> host_acked[w] endforall
==>
begin
  host_phase := HOST_STARTING;
  host_issue(OP_START, 0);
end;

rule "host retries control request"
  host_busy & has_room(to_card)
==>
var m: message_t;
begin
  undefine m;
  m.kind := MSG_CONTROL;
  m.op := host_op;
  m.seq := host_seq;
  if host_op = OP_RESUME then m.tile := host_arg; endif;
  push(to_card, m);
end;

rule "host sends recovery request"
  host_pending & !host_busy & has_room(to_card)
==>
begin
  host_pending := false;
  if host_pending_op = OP_RESUME then
    host_issue(OP_RESUME, host_resume_tile);
  else
    host_issue(host_pending_op, 0);
  endif;
  undefine host_pending_op;
end;

-- The flag timeout fires only once nothing more can arrive. An earlier timeout
-- leads to a status read that shows running or to a resume that a loss also reaches.
rule "host times out on flags"
  host_phase = HOST_PASS & !host_busy & !host_pending & !host_recovering
  & card_state != PASS_RUNNING & to_host.count = 0
==>
begin
  host_recover();
end;

rule "host receives"
  to_host.count > 0
==>
var m: message_t;
begin
  m := to_host.slot[0];
  remove(to_host, 0);
  host_receive(m);
end;

-- Card rules

rule "card receives"
  to_card.count > 0 & has_room(to_host)
==>
var m: message_t;
begin
  m := to_card.slot[0];
  remove(to_card, 0);
  card_receive(m);
end;

rule "card emits record"
  card_state = PASS_RUNNING & !card_frame_closed
  & card_issue_tile < TILES & card_issue_record < tile_records(card_issue_tile)
  & card_issue_tile <= card_marker_tile + 2
==>
begin
  card_frame.records[card_frame.count].tile := card_issue_tile;
  card_frame.records[card_frame.count].index := card_issue_record;
  card_frame.count := card_frame.count + 1;
  card_issue_record := card_issue_record + 1;
  if card_frame.count = FRAME_RECORDS then
    card_frame_closed := true;
  endif;
end;

rule "card advances tile"
  card_state = PASS_RUNNING
  & card_issue_tile < TILES & card_issue_record = tile_records(card_issue_tile)
  & card_issue_tile <= card_marker_tile + 1
==>
begin
  card_issue_tile := card_issue_tile + 1;
  if card_issue_tile = TILES then
    undefine card_issue_record;
  else
    card_issue_record := 0;
  endif;
end;

rule "card closes tile"
  card_state = PASS_RUNNING & !card_frame_closed
  & card_marker_tile < TILES & card_issue_tile > card_marker_tile
==>
begin
  -- fold delta, write checkpoint, then release marker
  card_histogram[card_marker_tile] := card_histogram[card_marker_tile] + 1;
  assert card_checkpoints >= card_marker_tile "checkpoint written out of order";
  card_checkpoints := card_marker_tile + 1;

  card_frame.has_marker := true;
  card_frame.marker_tile := card_marker_tile;
  card_frame.marker_count := tile_records(card_marker_tile);
  card_frame_closed := true;
  card_marker_tile := card_marker_tile + 1;
end;

rule "card sends flag frame"
  card_state = PASS_RUNNING & card_frame_closed & has_room(to_host)
==>
begin
  card_frame.kind := MSG_FLAGS;
  card_frame.run := card_run;
  card_frame.frame_seq := card_frame_seq;
  if !card_frame.has_marker then
    undefine card_frame.marker_tile;
    undefine card_frame.marker_count;
  endif;
  push(to_host, card_frame);
  card_frame_seq := (card_frame_seq + 1) % SEQ_MOD;
  card_clear_frame();
end;

rule "card ends pass"
  card_state = PASS_RUNNING & card_marker_tile = TILES
  & !card_frame_closed & card_frame.count = 0 & has_room(to_host)
==>
var m: message_t;
begin
  undefine m;
  m.kind := MSG_PASS_END;
  m.run := card_run;
  m.frame_seq := card_frame_seq;
  m.histogram := card_histogram;
  push(to_host, m);
  card_park();
  card_state := PASS_DONE;
end;

-- Faults

rule "link loss"
  link_losses < MAX_LINK_LOSSES
==>
begin
  link_losses := link_losses + 1;
  flush(to_card);
  flush(to_host);
  if card_state = PASS_RUNNING then
    card_park();
    card_state := PASS_INTERRUPTED;
  endif;
end;

ruleset i: slot_t do
  rule "message to card lost"
    drops < MAX_DROPS & i < to_card.count
  ==>
  begin
    drops := drops + 1;
    remove(to_card, i);
  end;

  rule "message to host lost"
    drops < MAX_DROPS & i < to_host.count
  ==>
  begin
    drops := drops + 1;
    remove(to_host, i);
  end;
endruleset;

-- Properties

invariant "complete pass holds every record once and the right histogram"
  host_phase = HOST_COMPLETE ->
    (card_state = PASS_DONE
     & forall t: tile_t do
         host_histogram[t] = 1
         & forall i: record_index_t do host_held[t][i] = (i < tile_records(t)) endforall
       endforall);

invariant "markers only for tiles held in full"
  forall t: tile_t do host_marker[t] -> held_count(t) = tile_records(t) endforall;

cover "records of two tiles share a frame"
  exists i: slot_t do
    i < to_host.count & to_host.slot[i].kind = MSG_FLAGS & to_host.slot[i].count = 2
    & to_host.slot[i].records[0].tile != to_host.slot[i].records[1].tile
  endexists;

cover "marker closes a frame that holds the next tile's record"
  exists i: slot_t do
    i < to_host.count & to_host.slot[i].kind = MSG_FLAGS & to_host.slot[i].has_marker
    & to_host.slot[i].count > 0
    & to_host.slot[i].records[0].tile != to_host.slot[i].marker_tile
  endexists;

cover "retry answered from the saved response"
  to_card.count > 0 & to_card.slot[0].kind = MSG_CONTROL
  & card_last_valid & to_card.slot[0].seq = card_last_seq;

cover "stale response reaches the host"
  to_host.count > 0 & to_host.slot[0].kind = MSG_RESPONSE
  & (!host_busy | to_host.slot[0].seq != host_seq);

cover "frame reaches a recovering host"
  to_host.count > 0 & to_host.slot[0].kind = MSG_FLAGS & host_recovering;

cover "records of tile 2 ahead of marker 0"
  card_state = PASS_RUNNING & card_marker_tile = 0 & card_issue_tile = 2 & card_issue_record > 0;

cover "stop reaches a running card"
  to_card.count > 0 & to_card.slot[0].kind = MSG_CONTROL & to_card.slot[0].op = OP_STOP
  & card_state = PASS_RUNNING;

cover "stop reaches a card that has finished"
  to_card.count > 0 & to_card.slot[0].kind = MSG_CONTROL & to_card.slot[0].op = OP_STOP
  & card_state = PASS_DONE & !(card_last_valid & to_card.slot[0].seq = card_last_seq);

cover "resume to a tile reaches a card that has finished"
  to_card.count > 0 & to_card.slot[0].kind = MSG_CONTROL & to_card.slot[0].op = OP_RESUME
  & to_card.slot[0].tile < TILES & card_state = PASS_DONE;

cover "resume to the tile count resends the pass-end frame"
  to_card.count > 0 & to_card.slot[0].kind = MSG_CONTROL & to_card.slot[0].op = OP_RESUME
  & to_card.slot[0].tile = TILES & card_state = PASS_DONE
  & !(card_last_valid & to_card.slot[0].seq = card_last_seq);

cover "refresh write reaches a running card"
  to_card.count > 0 & to_card.slot[0].kind = MSG_MEM_WRITE
  & to_card.slot[0].region = REGION_OTHER & card_state = PASS_RUNNING;

cover "link loss interrupts a pass with a tile done"
  card_state = PASS_INTERRUPTED & host_marker[0];

cover "pass completes after two resumes"
  host_phase = HOST_COMPLETE & card_run >= 3;

cover "frame of another run reaches the host"
  to_host.count > 0 & (to_host.slot[0].kind = MSG_FLAGS | to_host.slot[0].kind = MSG_PASS_END)
  & host_accepting & to_host.slot[0].run != host_run;

liveness "pass completes"
  host_phase = HOST_COMPLETE & forall w: write_t do host_acked[w] endforall;
