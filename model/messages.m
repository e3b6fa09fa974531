-- Miss, merge and replay messages

const
  NUM_CTX: 3;
  NUM_KEYS: 2;
  NUM_SLOTS: 3;
  REQ_DEPTH: 2;
  CMD_DEPTH: 2;
  PARK_CAP: 2;

  -- Rule under check: 0 the specified rules, 1 merge onto any parked context of
  -- the key, 2 control reset end keeps the request flags, 3 control reset end
  -- replays nothing
  VARIANT: 0;

type
  ctx_id: scalarset(NUM_CTX);
  key_id: scalarset(NUM_KEYS);
  slot_id: 0..NUM_SLOTS-1;
  slot_cnt: 0..NUM_SLOTS;
  req_cnt: 0..REQ_DEPTH;
  cmd_cnt: 0..CMD_DEPTH;

  ctx_state: enum { CTX_FREE, CTX_LOOKUP, CTX_PARKED, CTX_REPLAY, CTX_WRITING };
  slot_state: enum { SLOT_EMPTY, SLOT_BOUND, SLOT_WAIT_B, SLOT_DONE };
  message: enum { MSG_HIT, MSG_REQUEST, MSG_MERGE, MSG_DROP, MSG_REPLAY,
                  MSG_FAULT, MSG_LAST_BEAT };
  opcode: enum { CMD_FILL, CMD_INVALIDATE, CMD_RESOLVE, CMD_FAULT };
  firmware_state: enum { FW_IDLE, FW_HOLD, FW_FILLED };

  context: record
    state: ctx_state;
    key: key_id;
    slot: slot_id;
    flag: boolean;
  end;

  command: record
    op: opcode;
    key: key_id;
  end;

var
  ctx: array [ctx_id] of context;

  -- Buffer slots in buffer order, oldest first
  slots: array [slot_id] of slot_state;
  slot_count: slot_cnt;

  iotlb_valid: boolean;
  iotlb_tag: key_id;

  req_queue: array [0..REQ_DEPTH-1] of key_id;
  req_count: req_cnt;

  cmd_queue: array [0..CMD_DEPTH-1] of command;
  cmd_count: cmd_cnt;

  firmware: firmware_state;
  firmware_key: key_id;
  ctrl_in_reset: boolean;

-- Queue helpers

function iotlb_hit(k: key_id): boolean;
begin
  return iotlb_valid & iotlb_tag = k;
end;

function flagged(k: key_id): boolean;
begin
  return exists c: ctx_id do ctx[c].flag & ctx[c].key = k end;
end;

function parked_count(): 0..NUM_CTX;
var n: 0..NUM_CTX;
begin
  n := 0;
  for c: ctx_id do
    if ctx[c].state = CTX_PARKED | ctx[c].state = CTX_REPLAY then
      n := n + 1;
    endif;
  end;
  return n;
end;

function queued(k: key_id): 0..REQ_DEPTH;
var n: 0..REQ_DEPTH;
begin
  n := 0;
  for i: 0..REQ_DEPTH-1 do
    if i < req_count then
      if req_queue[i] = k then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function answer_queued(k: key_id): boolean;
begin
  return exists i: 0..CMD_DEPTH-1 do
    i < cmd_count
    & (cmd_queue[i].op = CMD_RESOLVE | cmd_queue[i].op = CMD_FAULT)
    & cmd_queue[i].key = k
  end;
end;

procedure push_command(op: opcode; k: key_id);
begin
  assert cmd_count < CMD_DEPTH "command queue overflow";
  cmd_queue[cmd_count].op := op;
  cmd_queue[cmd_count].key := k;
  cmd_count := cmd_count + 1;
end;

procedure pop_command();
begin
  for i: 0..CMD_DEPTH-1 do
    if i + 1 < cmd_count then
      cmd_queue[i] := cmd_queue[i + 1];
    endif;
  end;
  cmd_count := cmd_count - 1;
  undefine cmd_queue[cmd_count];
end;

procedure pop_request();
begin
  for i: 0..REQ_DEPTH-1 do
    if i + 1 < req_count then
      req_queue[i] := req_queue[i + 1];
    endif;
  end;
  req_count := req_count - 1;
  undefine req_queue[req_count];
end;

procedure clear_requests();
begin
  req_count := 0;
  undefine req_queue;
end;

-- Buffer slot messages

procedure slot_complete(s: slot_id; next: slot_state);
begin
  if slots[s] != SLOT_BOUND then
    error "slot completed twice";
  endif;
  slots[s] := next;
end;

-- Context messages

procedure free_context(c: ctx_id);
begin
  ctx[c].state := CTX_FREE;
  ctx[c].flag := false;
  undefine ctx[c].key;
  undefine ctx[c].slot;
end;

procedure deliver(c: ctx_id; m: message);
begin
  switch ctx[c].state
  case CTX_LOOKUP, CTX_REPLAY:
    switch m
    case MSG_HIT:
      ctx[c].state := CTX_WRITING;
    case MSG_REQUEST:
      ctx[c].state := CTX_PARKED;
      ctx[c].flag := true;
    case MSG_MERGE:
      ctx[c].state := CTX_PARKED;
    case MSG_DROP, MSG_FAULT:
      slot_complete(ctx[c].slot, SLOT_DONE);
      free_context(c);
    else
      error "unexpected message to a context in lookup";
    endswitch;
  case CTX_PARKED:
    switch m
    case MSG_REPLAY:
      ctx[c].state := CTX_REPLAY;
    case MSG_FAULT:
      slot_complete(ctx[c].slot, SLOT_DONE);
      free_context(c);
    else
      error "unexpected message to a parked context";
    endswitch;
  case CTX_WRITING:
    switch m
    case MSG_LAST_BEAT:
      slot_complete(ctx[c].slot, SLOT_WAIT_B);
      free_context(c);
    else
      error "unexpected message to a writing context";
    endswitch;
  else
    error "message to a free context";
  endswitch;
end;

-- Miss decision

procedure miss(c: ctx_id);
var k: key_id;
var merge: boolean;
begin
  k := ctx[c].key;
  if VARIANT = 1 then
    merge := exists d: ctx_id do
      d != c
      & (ctx[d].state = CTX_PARKED | ctx[d].state = CTX_REPLAY)
      & ctx[d].key = k
    end;
  else
    merge := flagged(k);
  endif;

  -- Check the cap for new lookups only
  if ctx[c].state = CTX_LOOKUP & parked_count() >= PARK_CAP then
    deliver(c, MSG_DROP);
  elsif merge then
    deliver(c, MSG_MERGE);
  elsif req_count = REQ_DEPTH then
    deliver(c, MSG_DROP);
  else
    req_queue[req_count] := k;
    req_count := req_count + 1;
    deliver(c, MSG_REQUEST);
  endif;
end;

-- Initial state

procedure core_reset();
begin
  for c: ctx_id do
    free_context(c);
  end;
  for s: slot_id do
    slots[s] := SLOT_EMPTY;
  end;
  slot_count := 0;
  iotlb_valid := false;
  undefine iotlb_tag;
  clear_requests();
  cmd_count := 0;
  undefine cmd_queue;
end;

startstate "reset"
begin
  core_reset();
  firmware := FW_IDLE;
  undefine firmware_key;
  ctrl_in_reset := false;
end;

-- Packet stream

ruleset c: ctx_id; k: key_id do
  rule "bind buffer and start lookup"
    ctx[c].state = CTX_FREE & slot_count < NUM_SLOTS
  ==>
  begin
    slots[slot_count] := SLOT_BOUND;
    ctx[c].state := CTX_LOOKUP;
    ctx[c].key := k;
    ctx[c].slot := slot_count;
    slot_count := slot_count + 1;
  end;
end;

-- Translation

ruleset c: ctx_id do
  rule "lookup"
    ctx[c].state = CTX_LOOKUP | ctx[c].state = CTX_REPLAY
  ==>
  begin
    if iotlb_hit(ctx[c].key) then
      deliver(c, MSG_HIT);
    else
      miss(c);
    endif;
  end;

  rule "miss dropped at the staging budget"
    ctx[c].state = CTX_LOOKUP & !iotlb_hit(ctx[c].key)
  ==>
  begin
    deliver(c, MSG_DROP);
  end;
end;

-- Host writes and retirement

ruleset c: ctx_id do
  rule "last W beat"
    ctx[c].state = CTX_WRITING
  ==>
  begin
    deliver(c, MSG_LAST_BEAT);
  end;
end;

ruleset s: slot_id do
  rule "write response"
    slots[s] = SLOT_WAIT_B
  ==>
  begin
    slots[s] := SLOT_DONE;
  end;
end;

rule "retire oldest buffer"
  slot_count > 0 & slots[0] = SLOT_DONE
==>
begin
  for i: slot_id do
    if i + 1 < slot_count then
      slots[i] := slots[i + 1];
    endif;
  end;
  slot_count := slot_count - 1;
  slots[slot_count] := SLOT_EMPTY;

  for c: ctx_id do
    if ctx[c].state != CTX_FREE then
      assert ctx[c].slot > 0 "retired a bound buffer";
      ctx[c].slot := ctx[c].slot - 1;
    endif;
  end;
end;

-- Firmware

rule "firmware reads request"
  !ctrl_in_reset & firmware = FW_IDLE & req_count > 0
==>
begin
  firmware_key := req_queue[0];
  firmware := FW_HOLD;
  pop_request();
end;

rule "firmware fills"
  firmware = FW_HOLD & cmd_count < CMD_DEPTH
==>
begin
  push_command(CMD_FILL, firmware_key);
  firmware := FW_FILLED;
end;

rule "firmware resolves"
  firmware = FW_FILLED & cmd_count < CMD_DEPTH
==>
begin
  push_command(CMD_RESOLVE, firmware_key);
  firmware := FW_IDLE;
  undefine firmware_key;
end;

rule "firmware faults"
  firmware = FW_HOLD & cmd_count < CMD_DEPTH
==>
begin
  push_command(CMD_FAULT, firmware_key);
  firmware := FW_IDLE;
  undefine firmware_key;
end;

ruleset k: key_id do
  rule "firmware invalidates or evicts"
    !ctrl_in_reset & cmd_count < CMD_DEPTH
  ==>
  begin
    push_command(CMD_INVALIDATE, k);
  end;
end;

-- Command queue

rule "command takes effect"
  cmd_count > 0
==>
var k: key_id;
begin
  k := cmd_queue[0].key;
  switch cmd_queue[0].op
  case CMD_FILL:
    iotlb_valid := true;
    iotlb_tag := k;
  case CMD_INVALIDATE:
    if iotlb_hit(k) then
      iotlb_valid := false;
      undefine iotlb_tag;
    endif;
  case CMD_RESOLVE:
    for c: ctx_id do
      if ctx[c].flag & ctx[c].key = k then
        ctx[c].flag := false;
      endif;
    end;
    for c: ctx_id do
      if ctx[c].state = CTX_PARKED & ctx[c].key = k then
        deliver(c, MSG_REPLAY);
      endif;
    end;
  case CMD_FAULT:
    for c: ctx_id do
      if ctx[c].flag & ctx[c].key = k then
        ctx[c].flag := false;
      endif;
    end;

    -- Drop parked contexts only. Contexts waiting to replay go on.
    for c: ctx_id do
      if ctx[c].state = CTX_PARKED & ctx[c].key = k then
        deliver(c, MSG_FAULT);
      endif;
    end;
  endswitch;
  pop_command();
end;

-- Resets

rule "control reset asserted"
  !ctrl_in_reset
==>
begin
  ctrl_in_reset := true;
  firmware := FW_IDLE;
  undefine firmware_key;
end;

rule "control reset released"
  ctrl_in_reset
==>
begin
  ctrl_in_reset := false;

  -- Clear flags and requests before the replays
  if VARIANT != 2 then
    for c: ctx_id do
      ctx[c].flag := false;
    end;
    clear_requests();
  endif;

  if VARIANT != 3 then
    for c: ctx_id do
      if ctx[c].state = CTX_PARKED then
        deliver(c, MSG_REPLAY);
      endif;
    end;
  endif;
end;

rule "core reset"
  true
==>
begin
  core_reset();
end;

-- Properties

invariant "parked context has an outstanding request"
  ctrl_in_reset
  | forall c: ctx_id do
      ctx[c].state = CTX_PARKED -> flagged(ctx[c].key)
    end;

invariant "request flag has a request or an answer in flight"
  ctrl_in_reset
  | forall c: ctx_id do
      ctx[c].flag ->
        (queued(ctx[c].key) > 0
         | (firmware != FW_IDLE & firmware_key = ctx[c].key)
         | answer_queued(ctx[c].key))
    end;

invariant "at most one outstanding request per key"
  forall c: ctx_id do
    forall d: ctx_id do
      (c != d & ctx[c].flag & ctx[d].flag) -> ctx[c].key != ctx[d].key
    end
  end;

invariant "request flag only on a parked context"
  forall c: ctx_id do
    ctx[c].flag -> ctx[c].state = CTX_PARKED
  end;

invariant "context owns one bound slot"
  forall c: ctx_id do
    ctx[c].state != CTX_FREE ->
      (slots[ctx[c].slot] = SLOT_BOUND
       & forall d: ctx_id do
           (d != c & ctx[d].state != CTX_FREE) -> ctx[d].slot != ctx[c].slot
         end)
  end;

invariant "bound slot has its context"
  forall s: slot_id do
    slots[s] = SLOT_BOUND ->
      exists c: ctx_id do ctx[c].state != CTX_FREE & ctx[c].slot = s end
  end;

invariant "slots past the count are empty"
  forall s: slot_id do
    (s < slot_count) = (slots[s] != SLOT_EMPTY)
  end;
