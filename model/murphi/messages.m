const
  WINDOW: 2;
  TAGS: 2;

type
  seq_t: 0..WINDOW;
  count_t: 0..WINDOW;
  position_t: 0..WINDOW-1;
  hop_t: 0..2;
  node_t: 0..1;
  tag_t: 0..TAGS-1;

  target_t: enum { LOCAL, CORE_READ, CORE_WRITE0, CORE_WRITE1 };
  stage_t: enum { IDLE, CAPTURED, ACKED };

  message_t: record
    reply: boolean;
    hop: hop_t;
    target: target_t;
    error_flag: boolean;
    seq: seq_t;
  end;

  slot_t: record
    valid: boolean;
    message: message_t;
  end;

  ring_node_t: record
    in_reset: boolean;
    in_ready: boolean;
    buffer: slot_t;
    output: slot_t;
    request: boolean;
    ack_seen: boolean;
  end;

  core_t: record
    in_reset: boolean;
    request_seen: boolean;
    stage: stage_t;
    ack: boolean;
    held_seq: seq_t;
    held_target: target_t;
    error_flag: boolean;
    update_stop: boolean;
  end;

  pending_t: record
    hop: hop_t;
    lost: boolean;
  end;

  master_t: record
    output: slot_t;
    next_seq: seq_t;
    count: count_t;
    pending: array [position_t] of pending_t;
  end;

  command_t: record
    valid: boolean;
    tag: tag_t;
  end;

  manager_t: record
    offer: command_t;
    next_tag: tag_t;
    accepted: command_t;
  end;

  engine_t: record
    ready: boolean;
    busy: boolean;
    tag: tag_t;
    response: command_t;
  end;

var
  master: master_t;
  node: array [node_t] of ring_node_t;
  core: core_t;
  manager: manager_t;
  engine: engine_t;
  ring_resets_left: 0..1;
  core_resets_left: 0..1;

-- functions and procedures

function next_seq(s: seq_t): seq_t;
begin
  return (s + 1) % (WINDOW + 1);
end;

function passing(m: message_t): boolean;
begin
  return m.reply | m.hop != 0;
end;

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.message;
end;

procedure clear_command(var c: command_t);
begin
  c.valid := false;
  undefine c.tag;
end;

procedure clear_held(var c: core_t);
begin
  undefine c.held_seq;
  undefine c.held_target;
  undefine c.error_flag;
end;

procedure retire_lost();
begin
  while master.count > 0 & master.pending[0].lost do
    for i: position_t do
      if i < WINDOW - 1 then
        master.pending[i] := master.pending[i + 1];
      endif;
    endfor;
    undefine master.pending[WINDOW - 1];
    master.count := master.count - 1;
  endwhile;
end;

-- a reset of this node drops what it holds; the master is told which requests went
procedure mark_lost(s: slot_t);
var
  oldest: seq_t;
  position: 0..WINDOW;
begin
  if s.valid then
    oldest := (master.next_seq + WINDOW + 1 - master.count) % (WINDOW + 1);
    position := (s.message.seq + WINDOW + 1 - oldest) % (WINDOW + 1);
    assert position < master.count "reset dropped a message that nobody sent";
    master.pending[position].lost := true;
  endif;
end;

startstate "all reset"
begin
  clear_slot(master.output);
  master.next_seq := 0;
  master.count := 0;
  undefine master.pending;

  for n: node_t do
    node[n].in_reset := false;
    node[n].in_ready := true;
    clear_slot(node[n].buffer);
    clear_slot(node[n].output);
    node[n].request := false;
    node[n].ack_seen := false;
  endfor;

  core.in_reset := false;
  core.request_seen := false;
  core.stage := IDLE;
  core.ack := false;
  clear_held(core);
  core.update_stop := false;

  clear_command(manager.offer);
  manager.next_tag := 0;
  clear_command(manager.accepted);

  engine.ready := false;
  engine.busy := false;
  undefine engine.tag;
  clear_command(engine.response);

  ring_resets_left := 1;
  core_resets_left := 1;
end;

-- master

ruleset hop: hop_t; target: target_t do
  rule "master sends a request"
    !master.output.valid
    & master.count < WINDOW
    & (hop != 2 | target = LOCAL)
    & (hop != 1 | target = LOCAL)
  ==>
  begin
    master.output.valid := true;
    master.output.message.reply := false;
    master.output.message.hop := hop;
    master.output.message.target := target;
    master.output.message.error_flag := false;
    master.output.message.seq := master.next_seq;
    master.pending[master.count].hop := hop;
    master.pending[master.count].lost := false;
    master.count := master.count + 1;
    master.next_seq := next_seq(master.next_seq);
  end;
end;

-- the master takes every message that comes round
rule "master receives"
  node[1].output.valid
==>
var
  m: message_t;
  oldest: seq_t;
begin
  m := node[1].output.message;
  clear_slot(node[1].output);
  retire_lost();

  if master.count = 0 then
    error "a message came back with no request outstanding";
  endif;

  oldest := (master.next_seq + WINDOW + 1 - master.count) % (WINDOW + 1);
  if m.seq != oldest then
    error "a message came back out of order, twice or after a reset dropped it";
  endif;

  if master.pending[0].hop = 2 then
    if m.reply | m.hop != 0 then
      error "a request past the last node came back changed";
    endif;
  else
    if !m.reply then
      error "a request for a node came back unanswered";
    endif;
  endif;

  master.pending[0].lost := true;
  retire_lost();
end;

-- ring nodes

ruleset n: node_t do
  rule "node loads a message"
    !node[n].in_reset
    & node[n].in_ready
    & (n = 0 -> master.output.valid)
    & (n = 1 -> node[0].output.valid)
  ==>
  begin
    node[n].in_ready := false;
    node[n].buffer.valid := true;
    if n = 0 then
      node[n].buffer.message := master.output.message;
      clear_slot(master.output);
    else
      node[n].buffer.message := node[0].output.message;
      clear_slot(node[0].output);
    endif;
  end;

  rule "node forwards a message"
    !node[n].in_reset
    & node[n].buffer.valid
    & passing(node[n].buffer.message)
    & !node[n].output.valid
  ==>
  begin
    node[n].output := node[n].buffer;
    if !node[n].output.message.reply then
      node[n].output.message.hop := node[n].output.message.hop - 1;
    endif;
    clear_slot(node[n].buffer);
    node[n].in_ready := true;
  end;

  rule "node answers a ring register"
    !node[n].in_reset
    & node[n].buffer.valid
    & !passing(node[n].buffer.message)
    & node[n].buffer.message.target = LOCAL
    & !node[n].output.valid
  ==>
  begin
    node[n].output := node[n].buffer;
    node[n].output.message.reply := true;
    clear_slot(node[n].buffer);
    node[n].in_ready := true;
  end;
end;

-- core register handshake of this node

rule "node raises the core request"
  !node[0].in_reset
  & node[0].buffer.valid
  & !passing(node[0].buffer.message)
  & node[0].buffer.message.target != LOCAL
  & !node[0].request
  & !node[0].ack_seen
==>
begin
  node[0].request := true;
end;

rule "node takes the core reply"
  !node[0].in_reset
  & node[0].request
  & node[0].ack_seen
  & !node[0].output.valid
==>
begin
  if !node[0].buffer.valid then
    error "core request high with an empty buffer";
  endif;
  if isundefined(core.held_seq) then
    error "acknowledge seen for no captured request";
  endif;
  if core.held_seq != node[0].buffer.message.seq then
    error "the core reply belongs to another request";
  endif;
  node[0].output := node[0].buffer;
  node[0].output.message.reply := true;
  node[0].output.message.error_flag := core.error_flag;
  clear_slot(node[0].buffer);
  node[0].request := false;
  node[0].in_ready := true;
end;

-- synchronizers pass a level after any delay, and may miss a pulse
rule "core sees the request level"
  core.request_seen != node[0].request
==>
begin
  core.request_seen := node[0].request;
end;

rule "node sees the acknowledge level"
  node[0].ack_seen != core.ack
==>
begin
  node[0].ack_seen := core.ack;
end;

-- core side of the handshake

rule "core captures the request"
  core.request_seen
  & core.stage = IDLE
  & !core.ack
==>
begin
  if isundefined(node[0].buffer.message.seq) then
    error "core captured an idle buffer";
  endif;
  core.stage := CAPTURED;
  core.held_seq := node[0].buffer.message.seq;
  core.held_target := node[0].buffer.message.target;
end;

rule "core performs the access"
  core.stage = CAPTURED
==>
begin
  core.error_flag := core.in_reset;
  if !core.in_reset then
    if core.held_target = CORE_WRITE0 then
      core.update_stop := false;
    elsif core.held_target = CORE_WRITE1 then
      core.update_stop := true;
    endif;
  endif;
  if core.request_seen then
    core.ack := true;
    core.stage := ACKED;
  else
    core.stage := IDLE;
    clear_held(core);
  endif;
end;

rule "core drops the acknowledge"
  core.stage = ACKED
  & !core.request_seen
==>
begin
  core.ack := false;
  core.stage := IDLE;
  clear_held(core);
end;

-- resets of this node and its core

rule "ring reset of this node"
  ring_resets_left > 0
  & !node[0].in_reset
==>
begin
  ring_resets_left := ring_resets_left - 1;
  mark_lost(node[0].buffer);
  mark_lost(node[0].output);
  retire_lost();
  node[0].in_reset := true;
  node[0].in_ready := false;
  node[0].buffer.valid := false;
  clear_slot(node[0].output);
  node[0].request := false;
end;

-- the minimum ring reset length: the reset ends only after the core side is idle and seen idle
rule "ring reset of this node ends"
  node[0].in_reset
  & core.stage = IDLE
  & !core.ack
  & !core.request_seen
  & !node[0].ack_seen
==>
begin
  node[0].in_reset := false;
  node[0].in_ready := true;
  undefine node[0].buffer.message;
end;

rule "core reset of this block"
  core_resets_left > 0
  & !core.in_reset
==>
begin
  core_resets_left := core_resets_left - 1;
  core.in_reset := true;
  core.update_stop := false;
  engine.ready := false;
  engine.busy := false;
  undefine engine.tag;
  clear_command(engine.response);
  clear_command(manager.accepted);
end;

rule "core reset ends"
  core.in_reset
==>
begin
  core.in_reset := false;
end;

-- update channel of this block

rule "manager offers a command"
  !manager.offer.valid
==>
begin
  manager.offer.valid := true;
  manager.offer.tag := manager.next_tag;
  manager.next_tag := (manager.next_tag + 1) % TAGS;
end;

rule "engine ready register follows its condition"
  engine.ready != (!engine.busy & !engine.response.valid & !core.update_stop & !core.in_reset)
==>
begin
  engine.ready := !engine.ready;
end;

rule "engine accepts a command"
  manager.offer.valid
  & engine.ready
==>
begin
  if manager.accepted.valid then
    error "a second command accepted while one is in the engine";
  endif;
  manager.accepted := manager.offer;
  engine.busy := true;
  engine.tag := manager.offer.tag;
  engine.ready := false;
  clear_command(manager.offer);
end;

rule "engine finishes a command"
  engine.busy
==>
begin
  engine.busy := false;
  engine.response.valid := true;
  engine.response.tag := engine.tag;
  undefine engine.tag;
end;

-- upd_rsp_ready is free, so the response may wait any number of steps
rule "manager takes the response"
  engine.response.valid
==>
begin
  if !manager.accepted.valid then
    error "a response with no command in the engine";
  endif;
  if manager.accepted.tag != engine.response.tag then
    error "a response for another command";
  endif;
  clear_command(manager.accepted);
  clear_command(engine.response);
end;

-- properties

invariant "core request only for a buffered core access"
  node[0].request -> (node[0].buffer.valid & node[0].buffer.message.target != LOCAL);

invariant "acknowledge only after an access"
  core.ack -> core.stage = ACKED;

invariant "ready low in reset"
  (node[0].in_reset -> !node[0].in_ready) & (core.in_reset -> !engine.ready);

invariant "one command in the engine"
  !(engine.busy & engine.response.valid);

liveness "every ring request is answered"
  master.count = 0 & !master.output.valid;

liveness "every update command is answered"
  !manager.accepted.valid & !engine.busy & !engine.response.valid;
