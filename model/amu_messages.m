-- Messages of one multicast atomic, from ingress to completion, with core resets.
-- One hazard set, so a tag is a way and a partition owns one tag. The ghost
-- fields (owner, old, mask, before) are never read by the hardware rules.

const
  WAY_COUNT: 2;
  LINE_COUNT: 3;
  ATOMIC_COUNT: 3;
  MEMBER_COUNT: 2;
  RESET_LIMIT: 2;
  REQ_CREDITS: 1;
  MREQ_CREDITS: 1;
  RSP_CREDITS: 2;
  CPL_CREDITS: 1;
  SLOT_COUNT: 6;
  QUIET_WINDOW: true;

type
  way_t: 0..WAY_COUNT-1;
  line_t: scalarset(LINE_COUNT);
  atomic_t: scalarset(ATOMIC_COUNT);
  slot_t: scalarset(SLOT_COUNT);
  member_t: 0..MEMBER_COUNT-1;
  count_t: 0..MEMBER_COUNT;
  gen_t: 0..1;
  fifo_index_t: 0..REQ_CREDITS-1;
  fifo_count_t: 0..REQ_CREDITS;
  queue_index_t: 0..WAY_COUNT-1;
  queue_count_t: 0..WAY_COUNT;

  phase_t: enum { STARTING, LINKED, RUNNING };

  atomic_state_t: enum { IDLE, INGRESS, HAZARD, EXPAND, COLLECT, DONE, RETURNED };

  atomic_record_t: record
    state: atomic_state_t;
    line: line_t;
    count: count_t;
    tag: way_t;
  end;

  where_t: enum { FREE, REQ_LINK, REQ_MEMBER, RSP_NETWORK, RSP_LINK };

  message_t: record
    where: where_t;
    tag: way_t;
    gen: gen_t;
    member: member_t;
    owner: atomic_t;
    old: boolean;
  end;

  way_record_t: record
    valid: boolean;
    line: line_t;
    owner: atomic_t;
  end;

  context_t: record
    open: boolean;
    count: count_t;
    owner: atomic_t;
    mask: array [member_t] of boolean;
  end;

  completion_t: record
    valid: boolean;
    owner: atomic_t;
  end;

var
  -- BLOCK
  phase: phase_t;
  gen: gen_t;
  resets_left: 0..RESET_LIMIT;
  fifo: array [fifo_index_t] of atomic_t;
  fifo_count: fifo_count_t;
  hazard_stage: completion_t;
  ways: array [way_t] of way_record_t;
  last_partition: way_t;
  queue: array [queue_index_t] of atomic_t;
  queue_count: queue_count_t;
  sent: count_t;
  contexts: array [way_t] of context_t;
  completion_buffer: array [way_t] of completion_t;
  error_completion: completion_t;
  rsp_occupancy: 0..RSP_CREDITS;

  -- LINK PARTNERS
  req_credits: 0..REQ_CREDITS;
  mreq_credits: 0..MREQ_CREDITS;
  rsp_credits: 0..RSP_CREDITS;
  cpl_credits: 0..CPL_CREDITS;
  mreq_occupancy: 0..MREQ_CREDITS;

  -- REQUESTER AND NETWORK
  atomics: array [atomic_t] of atomic_record_t;
  messages: array [slot_t] of message_t;
  before: array [atomic_t] of array [atomic_t] of boolean;

-- FUNCTIONS

function free_slot_exists(): boolean;
begin
  return exists s: slot_t do messages[s].where = FREE endexists;
end;

function old_messages(): boolean;
begin
  return exists s: slot_t do messages[s].where != FREE & messages[s].old endexists;
end;

function same_line_in_flight(l: line_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].line = l endexists;
end;

function set_full(): boolean;
begin
  return forall w: way_t do ways[w].valid endforall;
end;

function next_way(): way_t;
var
  w: way_t;
begin
  -- partition = way here, first free after the last allocation
  for i: 1..WAY_COUNT do
    w := (last_partition + i) % WAY_COUNT;
    if !ways[w].valid then
      return w;
    endif;
  endfor;
  error "next_way with a full set";
  return 0;
end;

function quiescent(): boolean;
begin
  return phase = RUNNING
       & (forall a: atomic_t do atomics[a].state = IDLE endforall)
       & (forall s: slot_t do messages[s].where = FREE endforall);
end;

procedure clear_message(s: slot_t);
begin
  undefine messages[s];
  messages[s].where := FREE;
end;

procedure send_message(tag: way_t; member: member_t; owner: atomic_t);
var
  placed: boolean;
begin
  placed := false;
  for s: slot_t do
    if !placed & messages[s].where = FREE then
      messages[s].where := REQ_LINK;
      messages[s].tag := tag;
      messages[s].gen := gen;
      messages[s].member := member;
      messages[s].owner := owner;
      messages[s].old := false;
      placed := true;
    endif;
  endfor;
  assert placed "message slots exhausted";
end;

procedure retire_atomic(a: atomic_t);
begin
  atomics[a].state := IDLE;
  undefine atomics[a].line;
  undefine atomics[a].count;
  undefine atomics[a].tag;
  for b: atomic_t do
    before[a][b] := false;
    before[b][a] := false;
  endfor;
end;

procedure clear_block();
begin
  for i: fifo_index_t do
    undefine fifo[i];
  endfor;
  fifo_count := 0;
  hazard_stage.valid := false;
  undefine hazard_stage.owner;
  for w: way_t do
    ways[w].valid := false;
    undefine ways[w].line;
    undefine ways[w].owner;
    contexts[w].open := false;
    undefine contexts[w].count;
    undefine contexts[w].owner;
    undefine contexts[w].mask;
    completion_buffer[w].valid := false;
    undefine completion_buffer[w].owner;
  endfor;
  last_partition := WAY_COUNT - 1;
  for i: queue_index_t do
    undefine queue[i];
  endfor;
  queue_count := 0;
  sent := 0;
  error_completion.valid := false;
  undefine error_completion.owner;
  rsp_occupancy := 0;
  req_credits := 0;
  mreq_credits := 0;
  rsp_credits := 0;
  cpl_credits := 0;
  mreq_occupancy := 0;
  phase := STARTING;
end;

procedure free_tag(a: atomic_t);
var
  w: way_t;
begin
  -- order: no older atomic to this line may still be live
  for b: atomic_t do
    if before[b][a] & atomics[b].line = atomics[a].line then
      error "same-line atomics completed out of arrival order";
    endif;
  endfor;
  w := atomics[a].tag;
  assert ways[w].valid & ways[w].owner = a "completion frees a tag it does not own";
  assert !contexts[w].open "tag freed with its context open";
  ways[w].valid := false;
  undefine ways[w].line;
  undefine ways[w].owner;
  atomics[a].state := RETURNED;
end;

-- START

startstate "both resets"
begin
  gen := 0;
  resets_left := RESET_LIMIT;
  clear_block();
  for a: atomic_t do
    retire_atomic(a);
  endfor;
  for s: slot_t do
    clear_message(s);
  endfor;
endstartstate;

-- RESETS

ruleset both: boolean do
  rule "core reset"
    resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    if both then
      gen := 0;
    else
      gen := 1 - gen;
    endif;
    clear_block();
    for a: atomic_t do
      retire_atomic(a);
    endfor;

    -- link buffers are reset, members and the switch are not
    for s: slot_t do
      if messages[s].where = REQ_LINK | messages[s].where = RSP_LINK then
        clear_message(s);
      elsif messages[s].where != FREE then
        messages[s].old := true;
      endif;
    endfor;
  endrule;
endruleset;

-- Lets the deadlock and liveness checks see every state without resets left.
rule "no more resets"
  resets_left > 0
==>
begin
  resets_left := 0;
endrule;

rule "link start"
  phase = STARTING
==>
begin
  mreq_credits := MREQ_CREDITS;
  rsp_credits := RSP_CREDITS;
  cpl_credits := CPL_CREDITS;
  phase := LINKED;
endrule;

-- MEMBER_TIMEOUT is shorter than QUIET_CYCLES: every response to a request
-- sent before the reset has reached the block when the window ends.
rule "quiet window ends"
  phase = LINKED & (!QUIET_WINDOW | !old_messages())
==>
begin
  req_credits := REQ_CREDITS;
  phase := RUNNING;
endrule;

-- REQUESTER

ruleset a: atomic_t; l: line_t; c: count_t do
  rule "requester sends an atomic"
    atomics[a].state = IDLE & req_credits > 0
  ==>
  begin
    assert fifo_count < REQ_CREDITS "ingress buffer overflow";
    req_credits := req_credits - 1;
    fifo[fifo_count] := a;
    fifo_count := fifo_count + 1;
    atomics[a].state := INGRESS;
    atomics[a].line := l;
    atomics[a].count := c;
    for b: atomic_t do
      before[b][a] := atomics[b].state != IDLE & b != a;
    endfor;
  endrule;
endruleset;

ruleset a: atomic_t do
  rule "requester takes a completion"
    atomics[a].state = RETURNED
  ==>
  begin
    assert cpl_credits < CPL_CREDITS "completion credit overflow";
    cpl_credits := cpl_credits + 1;
    retire_atomic(a);
  endrule;
endruleset;

-- INGRESS AND HAZARD

rule "ingress to hazard stage"
  fifo_count > 0 & !hazard_stage.valid
==>
begin
  hazard_stage.valid := true;
  hazard_stage.owner := fifo[0];
  atomics[fifo[0]].state := HAZARD;
  for i: fifo_index_t do
    if i < fifo_count - 1 then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
  assert req_credits < REQ_CREDITS "ingress credit overflow";
  req_credits := req_credits + 1;
endrule;

-- An atomic that meets its line or a full set stays here, and so does every
-- later atomic, until a completion frees the blocking entry.
rule "hazard allocates a tag"
  hazard_stage.valid
  & !same_line_in_flight(atomics[hazard_stage.owner].line)
  & !set_full()
==>
var
  a: atomic_t;
  w: way_t;
begin
  a := hazard_stage.owner;
  w := next_way();
  ways[w].valid := true;
  ways[w].line := atomics[a].line;
  ways[w].owner := a;
  last_partition := w;
  atomics[a].tag := w;
  atomics[a].state := EXPAND;
  assert queue_count < WAY_COUNT "expander queue overflow";
  queue[queue_count] := a;
  queue_count := queue_count + 1;
  hazard_stage.valid := false;
  undefine hazard_stage.owner;
endrule;

-- EXPANDER

procedure pop_queue();
begin
  for i: queue_index_t do
    if i < queue_count - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
  sent := 0;
end;

rule "expander answers an empty group"
  queue_count > 0 & atomics[queue[0]].count = 0 & !error_completion.valid
==>
begin
  error_completion.valid := true;
  error_completion.owner := queue[0];
  atomics[queue[0]].state := DONE;
  pop_queue();
endrule;

-- The open is written with the first member request. The open path is at
-- least 4 cycles shorter than the fastest member round trip.
rule "expander sends a member request"
  queue_count > 0 & atomics[queue[0]].count > 0 & mreq_credits > 0
==>
var
  a: atomic_t;
  w: way_t;
begin
  a := queue[0];
  w := atomics[a].tag;
  if sent = 0 then
    if contexts[w].open then
      error "open meets a context that is already open";
    endif;
    contexts[w].open := true;
    contexts[w].count := atomics[a].count;
    contexts[w].owner := a;
    for m: member_t do
      contexts[w].mask[m] := false;
    endfor;
    atomics[a].state := COLLECT;
  endif;
  mreq_credits := mreq_credits - 1;
  assert mreq_occupancy < MREQ_CREDITS "member request buffer overflow";
  mreq_occupancy := mreq_occupancy + 1;
  send_message(w, sent, a);
  sent := sent + 1;
  if sent = atomics[a].count then
    pop_queue();
  endif;
endrule;

-- MEMBERS AND LINKS

ruleset s: slot_t do
  rule "neighbor forwards a member request"
    messages[s].where = REQ_LINK
  ==>
  begin
    messages[s].where := REQ_MEMBER;
    mreq_occupancy := mreq_occupancy - 1;
    assert mreq_credits < MREQ_CREDITS "member request credit overflow";
    mreq_credits := mreq_credits + 1;
  endrule;

  rule "member answers"
    messages[s].where = REQ_MEMBER
  ==>
  begin
    messages[s].where := RSP_NETWORK;
  endrule;

  rule "response link carries a response"
    messages[s].where = RSP_NETWORK & rsp_credits > 0
  ==>
  begin
    assert rsp_occupancy < RSP_CREDITS "response buffer overflow";
    rsp_credits := rsp_credits - 1;
    rsp_occupancy := rsp_occupancy + 1;
    messages[s].where := RSP_LINK;
  endrule;

  -- COLLECTION

  rule "partition takes a response"
    messages[s].where = RSP_LINK
  ==>
  var
    w: way_t;
    m: member_t;
    arrived: count_t;
  begin
    w := messages[s].tag;
    m := messages[s].member;
    if messages[s].gen != gen then
      assert messages[s].old "current response dropped by generation";
    elsif !contexts[w].open then
      assert messages[s].old "current response dropped as stale";
    else
      if messages[s].old then
        error "response from before a reset combined into a new atomic";
      endif;
      if messages[s].owner != contexts[w].owner then
        error "response combined into another atomic";
      endif;
      if contexts[w].mask[m] then
        error "member combined twice";
      endif;
      contexts[w].mask[m] := true;
      arrived := 0;
      for i: member_t do
        if contexts[w].mask[i] then
          arrived := arrived + 1;
        endif;
      endfor;
      if arrived = contexts[w].count then
        assert !completion_buffer[w].valid "completion buffer overflow";
        for i: member_t do
          if i < contexts[w].count & !contexts[w].mask[i] then
            error "completion without all of its members";
          endif;
        endfor;
        completion_buffer[w].valid := true;
        completion_buffer[w].owner := contexts[w].owner;
        atomics[contexts[w].owner].state := DONE;
        contexts[w].open := false;
        undefine contexts[w].count;
        undefine contexts[w].owner;
        undefine contexts[w].mask;
      endif;
    endif;
    clear_message(s);
    rsp_occupancy := rsp_occupancy - 1;
    assert rsp_credits < RSP_CREDITS "response credit overflow";
    rsp_credits := rsp_credits + 1;
  endrule;
endruleset;

-- COMPLETION

ruleset w: way_t do
  rule "completion link takes a partition result"
    completion_buffer[w].valid & cpl_credits > 0
  ==>
  begin
    cpl_credits := cpl_credits - 1;
    free_tag(completion_buffer[w].owner);
    completion_buffer[w].valid := false;
    undefine completion_buffer[w].owner;
  endrule;
endruleset;

rule "completion link takes an error completion"
  error_completion.valid & cpl_credits > 0
==>
begin
  cpl_credits := cpl_credits - 1;
  free_tag(error_completion.owner);
  error_completion.valid := false;
  undefine error_completion.owner;
endrule;

-- OWNERSHIP

invariant "one atomic per line"
  forall v: way_t do forall w: way_t do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].line != ways[w].line
  endforall endforall;

invariant "a valid way is owned by its atomic"
  forall w: way_t do
    ways[w].valid ->
      (atomics[ways[w].owner].tag = w
       & atomics[ways[w].owner].line = ways[w].line
       & (atomics[ways[w].owner].state = EXPAND
          | atomics[ways[w].owner].state = COLLECT
          | atomics[ways[w].owner].state = DONE))
  endforall;

invariant "an allocated atomic owns its way"
  forall a: atomic_t do
    (atomics[a].state = EXPAND | atomics[a].state = COLLECT | atomics[a].state = DONE) ->
      (ways[atomics[a].tag].valid & ways[atomics[a].tag].owner = a)
  endforall;

invariant "an open context belongs to a collecting atomic"
  forall w: way_t do
    contexts[w].open ->
      (ways[w].valid & ways[w].owner = contexts[w].owner
       & atomics[contexts[w].owner].state = COLLECT)
  endforall;

invariant "one message per member of an atomic"
  forall s: slot_t do forall t: slot_t do
    (s != t & messages[s].where != FREE & messages[t].where != FREE
     & !messages[s].old & !messages[t].old)
    -> (messages[s].owner != messages[t].owner | messages[s].member != messages[t].member)
  endforall endforall;

-- DEADLOCK

liveness "every atomic drains once resets stop"
  resets_left > 0 | quiescent();
