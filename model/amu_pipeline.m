-- Collection partition pipeline, one rule firing per clk_core cycle.
-- Values are 0 or 1 and combine by max, which is enough because no control
-- decision depends on a value. Fields named ghost_* are never read by the
-- hardware part of the cycle.

const
  TAG_COUNT: 2;
  COUNT_MAX: 3;
  VALUE_MAX: 1;
  BUFFER_SIZE: 12;
  COMPLETION_SIZE: 10;

type
  tag_t: 0..TAG_COUNT-1;
  tag_choice_t: 0..TAG_COUNT;
  count_t: 0..COUNT_MAX;
  value_t: 0..VALUE_MAX;
  stage_t: 0..6;
  buffer_index_t: 0..BUFFER_SIZE-1;
  buffer_count_t: 0..BUFFER_SIZE;
  completion_index_t: 0..COMPLETION_SIZE-1;
  completion_count_t: 0..COMPLETION_SIZE;

  response_t: record
    valid: boolean;
    tag: tag_t;
    operand: value_t;
    first: boolean;
    last: boolean;
    old_valid: boolean;
    old: value_t;
    result: value_t;
    ghost_seq: count_t;
  end;

  entry_t: record
    tag: tag_t;
    value: value_t;
    ghost_seq: count_t;
  end;

  context_t: record
    open: boolean;
    count: count_t;
    arrivals: count_t;
  end;

  source_t: record
    busy: boolean;
    remaining: count_t;
    sent: count_t;
    ghost_expect: value_t;
    ghost_accumulated: value_t;
  end;

var
  -- PIPELINE
  top: response_t;
  ready_register: boolean;
  stages: array [stage_t] of response_t;

  -- TABLES
  contexts: array [tag_t] of context_t;
  macro: array [tag_t] of value_t;
  buffer: array [buffer_index_t] of entry_t;
  buffer_count: buffer_count_t;
  completions: array [completion_index_t] of entry_t;
  completion_count: completion_count_t;

  -- TOP SIDE
  sources: array [tag_t] of source_t;
  ghost_incarnation: array [tag_t] of boolean;
  ghost_macro_seq: array [tag_t] of count_t;
  ghost_macro_incarnation: array [tag_t] of boolean;
  ghost_macro_valid: array [tag_t] of boolean;

-- FUNCTIONS

procedure clear_response(var r: response_t);
begin
  undefine r;
  r.valid := false;
end;

function past_ready_point(): 0..7;
var
  n: 0..7;
begin
  n := 0;
  if top.valid then
    n := n + 1;
  endif;
  for k: 0..5 do
    if stages[k].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- The decision is registered, so one more response can follow it, and the
-- write at C6 lands in the cycle of the decision. Both need one entry more.
function rsp_ready(): boolean;
begin
  return BUFFER_SIZE - buffer_count > past_ready_point() + 1
       & COMPLETION_SIZE - completion_count > past_ready_point() + 1;
end;

function in_buffer(t: tag_t): boolean;
begin
  return exists i: buffer_index_t do i < buffer_count & buffer[i].tag = t endexists;
end;

function buffer_value(t: tag_t): value_t;
begin
  for i: buffer_index_t do
    if i < buffer_count & buffer[i].tag = t then
      return buffer[i].value;
    endif;
  endfor;
  error "buffer_value without an entry";
  return 0;
end;

function same_tag(k: stage_t; t: tag_t): boolean;
begin
  return stages[k].valid & stages[k].tag = t;
end;

procedure macro_write(t: tag_t; v: value_t; seq: count_t);
begin
  -- order: a write of this atomic never lands after a newer one
  assert sources[t].busy "write lands after its tag was freed";
  if ghost_macro_valid[t] & ghost_macro_incarnation[t] = ghost_incarnation[t] then
    assert seq > ghost_macro_seq[t] "older write lands after a newer one";
  endif;
  macro[t] := v;
  ghost_macro_seq[t] := seq;
  ghost_macro_incarnation[t] := ghost_incarnation[t];
  ghost_macro_valid[t] := true;
end;

procedure remove_entry(index: buffer_index_t);
begin
  for i: buffer_index_t do
    if i >= index & i < buffer_count - 1 then
      buffer[i] := buffer[i + 1];
    endif;
  endfor;
  undefine buffer[buffer_count - 1];
  buffer_count := buffer_count - 1;
end;

procedure purge(t: tag_t);
begin
  for i: buffer_index_t do
    if i < buffer_count & buffer[i].tag = t then
      remove_entry(i);
    endif;
  endfor;
end;

procedure buffer_write(t: tag_t; v: value_t; seq: count_t);
var
  replaced: boolean;
begin
  replaced := false;
  for i: buffer_index_t do
    if i < buffer_count & buffer[i].tag = t then
      buffer[i].value := v;
      buffer[i].ghost_seq := seq;
      replaced := true;
    endif;
  endfor;
  if !replaced then
    assert buffer_count < BUFFER_SIZE "write buffer overflow";
    buffer[buffer_count].tag := t;
    buffer[buffer_count].value := v;
    buffer[buffer_count].ghost_seq := seq;
    buffer_count := buffer_count + 1;
  endif;
end;

-- START

startstate "reset"
begin
  clear_response(top);
  ready_register := false;
  for k: stage_t do
    clear_response(stages[k]);
  endfor;
  for t: tag_t do
    contexts[t].open := false;
    undefine contexts[t].count;
    undefine contexts[t].arrivals;
    undefine macro[t];
    sources[t].busy := false;
    undefine sources[t].remaining;
    undefine sources[t].sent;
    undefine sources[t].ghost_expect;
    undefine sources[t].ghost_accumulated;
    ghost_incarnation[t] := false;
    undefine ghost_macro_seq[t];
    undefine ghost_macro_incarnation[t];
    ghost_macro_valid[t] := false;
  endfor;
  undefine buffer;
  buffer_count := 0;
  undefine completions;
  completion_count := 0;
endstartstate;

-- CYCLE

ruleset launch: tag_choice_t; operand: value_t; open: tag_choice_t; count: 1..COUNT_MAX; cpl_ready: boolean do
  rule "cycle"
    (launch = TAG_COUNT | (ready_register & sources[launch].busy & sources[launch].remaining > 0))
    & (open = TAG_COUNT | (!sources[open].busy & open != launch))
    & (launch != TAG_COUNT | operand = 0)
    & (open != TAG_COUNT | count = 1)
  ==>
  var
    reading: boolean;
    next_top: response_t;
    next: array [stage_t] of response_t;
    x: response_t;
    drain: boolean;
  begin
    -- RSP_READY REGISTER
    ready_register := rsp_ready();

    -- C1 CONTEXT READ AND IN-FLIGHT COMPARE
    x := stages[1];
    reading := false;
    if x.valid then
      assert contexts[x.tag].open "response to a tag that is not open";
      x.first := contexts[x.tag].arrivals = 0;
      x.last := contexts[x.tag].arrivals + 1 = contexts[x.tag].count;
      contexts[x.tag].arrivals := contexts[x.tag].arrivals + 1;
      if x.last then
        contexts[x.tag].open := false;
        undefine contexts[x.tag].count;
        undefine contexts[x.tag].arrivals;
      endif;
      x.old_valid := false;
      if !x.first then
        if same_tag(6, x.tag) then
          x.old := stages[6].result;
          x.old_valid := true;
        elsif in_buffer(x.tag) then
          x.old := buffer_value(x.tag);
          x.old_valid := true;
        endif;
        if !(same_tag(2, x.tag) | same_tag(3, x.tag) | same_tag(4, x.tag)
             | same_tag(5, x.tag) | same_tag(6, x.tag) | in_buffer(x.tag)) then
          -- reads win the port
          x.old := macro[x.tag];
          x.old_valid := true;
          reading := true;
        endif;
      endif;
    endif;
    next[2] := x;

    -- C2 MACRO OUTPUT, SNOOP OF C6
    x := stages[2];
    if x.valid & !x.first & same_tag(6, x.tag) then
      x.old := stages[6].result;
      x.old_valid := true;
    endif;
    next[3] := x;

    -- C3 CORRECTION, FORWARD MATCH ONE STAGE EARLY
    x := stages[3];
    if x.valid & !x.first then
      if same_tag(5, x.tag) then
        x.old := stages[5].result;
        x.old_valid := true;
      elsif same_tag(6, x.tag) then
        x.old := stages[6].result;
        x.old_valid := true;
      endif;
    endif;
    next[4] := x;

    -- C4 COMPARE-SELECT
    x := stages[4];
    if x.valid then
      if x.first then
        x.result := x.operand;
      else
        if same_tag(5, x.tag) then
          x.old := stages[5].result;
          x.old_valid := true;
        endif;
        if !x.old_valid then
          error "no source for the accumulated value";
        endif;
        if x.old != sources[x.tag].ghost_accumulated then
          error "combine with a lost or stale value";
        endif;
        if x.operand > x.old then
          x.result := x.operand;
        else
          x.result := x.old;
        endif;
      endif;
      sources[x.tag].ghost_accumulated := x.result;
      undefine x.operand;
      undefine x.first;
      undefine x.old_valid;
      undefine x.old;
    endif;
    next[5] := x;

    -- C5 ENCODE
    next[6] := stages[5];

    -- WRITE BUFFER DRAIN
    drain := !reading & buffer_count > 0;
    if drain then
      macro_write(buffer[0].tag, buffer[0].value, buffer[0].ghost_seq);
      remove_entry(0);
    endif;

    -- C6 WRITE-BACK OR COMPLETION
    x := stages[6];
    if x.valid then
      if x.last then
        assert completion_count < COMPLETION_SIZE "completion buffer overflow";
        completions[completion_count].tag := x.tag;
        completions[completion_count].value := x.result;
        completions[completion_count].ghost_seq := x.ghost_seq;
        completion_count := completion_count + 1;
        purge(x.tag);
      elsif buffer_count = 0 & !reading & !drain then
        macro_write(x.tag, x.result, x.ghost_seq);
      else
        buffer_write(x.tag, x.result, x.ghost_seq);
      endif;
    endif;

    -- C0 AND THE TOP'S OUTPUT REGISTER
    next[1] := stages[0];
    next[0] := top;
    clear_response(next_top);
    if launch != TAG_COUNT then
      next_top.valid := true;
      next_top.tag := launch;
      next_top.operand := operand;
      next_top.ghost_seq := sources[launch].sent;
      sources[launch].sent := sources[launch].sent + 1;
      sources[launch].remaining := sources[launch].remaining - 1;
      if operand > sources[launch].ghost_expect then
        sources[launch].ghost_expect := operand;
      endif;
    endif;

    -- COMPLETION OUTPUT
    if cpl_ready & completion_count > 0 then
      if completions[0].value != sources[completions[0].tag].ghost_expect then
        error "completion is not the combine of all responses";
      endif;
      sources[completions[0].tag].busy := false;
      undefine macro[completions[0].tag];
      undefine ghost_macro_seq[completions[0].tag];
      undefine ghost_macro_incarnation[completions[0].tag];
      ghost_macro_valid[completions[0].tag] := false;
      undefine sources[completions[0].tag].remaining;
      undefine sources[completions[0].tag].sent;
      undefine sources[completions[0].tag].ghost_expect;
      undefine sources[completions[0].tag].ghost_accumulated;
      for i: completion_index_t do
        if i < completion_count - 1 then
          completions[i] := completions[i + 1];
        endif;
      endfor;
      undefine completions[completion_count - 1];
      completion_count := completion_count - 1;
    endif;

    -- OPEN
    if open != TAG_COUNT then
      contexts[open].open := true;
      contexts[open].count := count;
      contexts[open].arrivals := 0;
      sources[open].busy := true;
      sources[open].remaining := count;
      sources[open].sent := 0;
      sources[open].ghost_expect := 0;
      sources[open].ghost_accumulated := 0;
      ghost_incarnation[open] := !ghost_incarnation[open];
    endif;

    -- ADVANCE
    top := next_top;
    for k: stage_t do
      stages[k] := next[k];
      if !stages[k].valid then
        clear_response(stages[k]);
      endif;
    endfor;
  endrule;
endruleset;

-- CHECKS

invariant "one buffer entry per tag"
  forall i: buffer_index_t do forall j: buffer_index_t do
    (i < buffer_count & j < buffer_count & i != j) -> buffer[i].tag != buffer[j].tag
  endforall endforall;

invariant "buffer entries belong to busy tags"
  forall i: buffer_index_t do
    i < buffer_count -> sources[buffer[i].tag].busy
  endforall;

invariant "no lost completion"
  forall t: tag_t do
    (sources[t].busy & sources[t].remaining = 0 & contexts[t].open)
    -> (top.valid & top.tag = t) | (exists k: stage_t do same_tag(k, t) endexists)
  endforall;

invariant "a finished atomic has its completion"
  forall t: tag_t do
    (sources[t].busy & !contexts[t].open & sources[t].sent > 0
     & !(top.valid & top.tag = t) & !(exists k: stage_t do same_tag(k, t) endexists))
    -> (exists i: completion_index_t do i < completion_count & completions[i].tag = t endexists)
  endforall;

liveness "the buffers drain"
  buffer_count = 0 & completion_count = 0;
