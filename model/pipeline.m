-- Translation pipeline, cycle by cycle

const
  NUM_CTX: 3;
  NUM_KEYS: 2;
  REQ_DEPTH: 1;
  CMD_DEPTH: 1;
  PARK_CAP: 2;

  -- Rule under check: 0 the specified rules, 1 merge onto any miss ahead,
  -- 2 RESOLVE replays parked contexts only, 3 no bypass of the decisions
  -- ahead, 4 control reset end replays parked contexts only
  VARIANT: 0;

type
  ctx_id: 0..NUM_CTX-1;
  key_id: scalarset(NUM_KEYS);
  req_cnt: 0..REQ_DEPTH;
  cmd_cnt: 0..CMD_DEPTH;

  ctx_state: enum { CTX_FREE, CTX_INGRESS, CTX_PIPE, CTX_PARKED, CTX_REPLAY,
                    CTX_WRITING };
  opcode: enum { CMD_FILL, CMD_INVALIDATE, CMD_RESOLVE, CMD_FAULT };
  firmware_state: enum { FW_IDLE, FW_HOLD, FW_FILLED };

  context: record
    state: ctx_state;
    key: key_id;
    flag: boolean;
  end;

  -- One lookup in E4, E5 or E6
  stage: record
    valid: boolean;
    ctx: ctx_id;
    key: key_id;
    new: boolean;
    replay: boolean;
    fault: boolean;
    hit: boolean;
    merge: boolean;
    match_e6: boolean;
    match_e5: boolean;
  end;

  command: record
    op: opcode;
    key: key_id;
  end;

var
  ctx: array [ctx_id] of context;
  e4: stage;
  e5: stage;
  e6: stage;

  -- Outcome of the previous E6 decision, for the bypass
  last_requested: boolean;
  last_missed: boolean;

  iotlb_valid: boolean;
  iotlb_tag: key_id;

  req_queue: array [0..REQ_DEPTH-1] of key_id;
  req_count: req_cnt;

  cmd_queue: array [0..CMD_DEPTH-1] of command;
  cmd_count: cmd_cnt;

  firmware: firmware_state;
  firmware_key: key_id;
  ctrl_in_reset: boolean;

-- Table helpers

function iotlb_hit(k: key_id): boolean;
begin
  return iotlb_valid & iotlb_tag = k;
end;

function flagged(k: key_id): boolean;
begin
  return exists c: ctx_id do ctx[c].flag & ctx[c].key = k end;
end;

function replaying(s: stage): boolean;
begin
  return s.valid & !s.new;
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
  if replaying(e4) then n := n + 1; endif;
  if replaying(e5) then n := n + 1; endif;
  if replaying(e6) then n := n + 1; endif;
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

procedure clear_stage(var s: stage);
begin
  undefine s;
  s.valid := false;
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

-- Context updates

procedure free_context(c: ctx_id);
begin
  if ctx[c].state = CTX_FREE then
    error "context freed twice";
  endif;
  ctx[c].state := CTX_FREE;
  ctx[c].flag := false;
  undefine ctx[c].key;
end;

procedure expect(c: ctx_id; state: ctx_state);
begin
  if ctx[c].state != state then
    error "unexpected message for the context state";
  endif;
end;

procedure mark_stage(var s: stage; k: key_id; fault: boolean);
begin
  if s.valid then
    if s.key = k then
      if fault then
        s.fault := true;
      else
        s.replay := true;
      endif;
    endif;
  endif;
end;

-- Decide at E6

procedure decide();
var c: ctx_id;
var merge: boolean;
var ahead_requested: boolean;
var ahead_missed: boolean;
begin
  ahead_requested := last_requested;
  ahead_missed := last_missed;
  last_requested := false;
  last_missed := false;
  if !e6.valid then
    return;
  endif;

  c := e6.ctx;
  expect(c, CTX_PIPE);
  if e6.fault then
    free_context(c);
  elsif e6.replay then
    ctx[c].state := CTX_REPLAY;
  elsif e6.hit then
    ctx[c].state := CTX_WRITING;
  else
    last_missed := true;

    -- Add the decision of the lookup one cycle ahead
    if VARIANT = 1 then
      merge := e6.merge | (e6.match_e5 & ahead_missed);
    elsif VARIANT = 3 then
      merge := e6.merge;
    else
      merge := e6.merge | (e6.match_e5 & ahead_requested);
    endif;

    if e6.new & parked_count() >= PARK_CAP then
      free_context(c);
    elsif merge then
      ctx[c].state := CTX_PARKED;
    elsif req_count = REQ_DEPTH then
      free_context(c);
    else
      req_queue[req_count] := e6.key;
      req_count := req_count + 1;
      ctx[c].state := CTX_PARKED;
      ctx[c].flag := true;
      last_requested := true;
    endif;
  endif;
end;

-- Initial state

procedure core_reset();
begin
  for c: ctx_id do
    ctx[c].state := CTX_FREE;
    ctx[c].flag := false;
    undefine ctx[c].key;
  end;
  clear_stage(e4);
  clear_stage(e5);
  clear_stage(e6);
  last_requested := false;
  last_missed := false;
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
  rule "first beat binds a buffer"
    ctx[c].state = CTX_FREE
    & forall d: ctx_id do ctx[d].state != CTX_INGRESS end
  ==>
  begin
    ctx[c].state := CTX_INGRESS;
    ctx[c].key := k;
  end;
end;

-- Clock edge

ruleset command_go: boolean; release: boolean do
  rule "clock"
    (release -> ctrl_in_reset) & (command_go -> cmd_count > 0)
  ==>
  var op: opcode;
  var k: key_id;
  var next_e4: stage;
  var next_e5: stage;
  var next_e6: stage;
  var selected: boolean;
  begin
    -- Take the head command
    if command_go then
      op := cmd_queue[0].op;
      k := cmd_queue[0].key;
      pop_command();
    endif;

    -- Mark lookups of the key between E4 and E6
    if command_go then
      if op = CMD_FAULT | (op = CMD_RESOLVE & VARIANT != 2) then
        mark_stage(e4, k, op = CMD_FAULT);
        mark_stage(e5, k, op = CMD_FAULT);
        mark_stage(e6, k, op = CMD_FAULT);
      endif;
    endif;

    -- Replay every lookup in flight at control reset end
    if release & VARIANT != 4 then
      if e4.valid then e4.replay := true; endif;
      if e5.valid then e5.replay := true; endif;
      if e6.valid then e6.replay := true; endif;
    endif;

    -- Select E3: new lookup first, then the lowest replay
    clear_stage(next_e4);
    selected := false;
    for c: ctx_id do
      if !selected & ctx[c].state = CTX_INGRESS then
        selected := true;
        next_e4.ctx := c;
        next_e4.new := true;
      endif;
    end;
    for c: ctx_id do
      if !selected & ctx[c].state = CTX_REPLAY then
        selected := true;
        next_e4.ctx := c;
        next_e4.new := false;
      endif;
    end;
    if selected then
      next_e4.valid := true;
      next_e4.key := ctx[next_e4.ctx].key;
      next_e4.replay := false;
      next_e4.fault := false;
      ctx[next_e4.ctx].state := CTX_PIPE;
    endif;

    -- Read IOTLB and compare keys at E4
    next_e5 := e4;
    if e4.valid then
      next_e5.hit := iotlb_hit(e4.key);
      next_e5.merge := flagged(e4.key);
      next_e5.match_e6 := e6.valid & e6.key = e4.key;
      next_e5.match_e5 := e5.valid & e5.key = e4.key;
    endif;

    -- Register at E5 with the decision made one cycle ahead
    next_e6 := e5;
    if e5.valid then
      if VARIANT = 1 then
        next_e6.merge := e5.merge | (e5.match_e6 & last_missed);
      elsif VARIANT = 3 then
        next_e6.merge := e5.merge;
      else
        next_e6.merge := e5.merge | (e5.match_e6 & last_requested);
      endif;
      undefine next_e6.match_e6;
    endif;

    -- Decide at E6
    decide();

    -- Apply the command
    if command_go then
      switch op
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
            ctx[c].state := CTX_REPLAY;
          endif;
        end;
      case CMD_FAULT:
        for c: ctx_id do
          if (ctx[c].state = CTX_PARKED | ctx[c].state = CTX_REPLAY)
             & ctx[c].key = k then
            free_context(c);
          endif;
        end;
      endswitch;
    endif;

    -- End the control reset
    if release then
      ctrl_in_reset := false;
      for c: ctx_id do
        ctx[c].flag := false;
      end;
      clear_requests();
      for c: ctx_id do
        if ctx[c].state = CTX_PARKED then
          ctx[c].state := CTX_REPLAY;
        endif;
      end;
    endif;

    e4 := next_e4;
    e5 := next_e5;
    e6 := next_e6;
  end;
end;

-- Host writes

ruleset c: ctx_id do
  rule "last W beat"
    ctx[c].state = CTX_WRITING
  ==>
  begin
    free_context(c);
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

-- Resets

rule "control reset asserted"
  !ctrl_in_reset
==>
begin
  ctrl_in_reset := true;
  firmware := FW_IDLE;
  undefine firmware_key;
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

invariant "never two requests for one key"
  forall c: ctx_id do
    forall d: ctx_id do
      (c != d & ctx[c].flag & ctx[d].flag) -> ctx[c].key != ctx[d].key
    end
  end;

invariant "request flag only on a parked context"
  forall c: ctx_id do
    ctx[c].flag -> ctx[c].state = CTX_PARKED
  end;

invariant "pipeline holds its own contexts"
  forall c: ctx_id do
    ctx[c].state = CTX_PIPE ->
      ((e4.valid & e4.ctx = c) | (e5.valid & e5.ctx = c) | (e6.valid & e6.ctx = c))
  end;
