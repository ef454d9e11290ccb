-- Hazard lookup pipeline, one rule firing per clk_core cycle.
-- Two sets of two ways, as with TAGS_PER_BANK of 128. Lines 0 and 1 share
-- set 0 and line 2 is in set 1. Fields named ghost_* are never read by the
-- hardware part of the cycle.

const
  SET_COUNT: 2;
  WAY_COUNT: 2;
  LINE_COUNT: 3;
  ATOMIC_COUNT: 6;
  ENTRY_COUNT: SET_COUNT * WAY_COUNT;

type
  set_t: 0..SET_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  line_choice_t: 0..LINE_COUNT;
  entry_choice_t: 0..ENTRY_COUNT;
  rank_t: 0..2;
  way_bits_t: array [way_t] of boolean;

  header_t: record
    valid: boolean;
    line: line_t;
    ghost_rank: rank_t;            -- older atomics not yet allocated
  end;

  lookup_t: record
    valid: boolean;
    line: line_t;
    read: array [way_t] of line_t; -- way macro output
    ghost_rank: rank_t;
  end;

  compare_t: record
    valid: boolean;
    line: line_t;
    match: way_bits_t;
    busy: way_bits_t;
    ghost_rank: rank_t;
  end;

  decision_t: record
    alloc: boolean;
    set: set_t;
    way: way_t;
    line: line_t;
  end;

  entry_t: record
    live: boolean;
    line: line_t;
  end;

var
  -- PIPELINE
  header: header_t;
  lookup: lookup_t;
  compare: compare_t;
  decision: decision_t;
  last_partition: way_t;

  -- TABLE
  valid_bits: array [set_t] of way_bits_t;
  macro: array [set_t] of array [way_t] of line_t;

  -- OWNERS
  ghost_entries: array [set_t] of array [way_t] of entry_t;

-- FUNCTIONS

function set_of(l: line_t): set_t;
begin
  if l < 2 then
    return 0;
  endif;
  return SET_COUNT - 1;
end;

-- partition = way XOR set, both one bit wide here
function way_of(s: set_t; partition: way_t): way_t;
begin
  return (partition + s) % WAY_COUNT;
end;

function entry_set(e: entry_choice_t): set_t;
begin
  return e / WAY_COUNT;
end;

function entry_way(e: entry_choice_t): way_t;
begin
  return e % WAY_COUNT;
end;

function hit(): boolean;
begin
  return exists w: way_t do compare.match[w] & compare.busy[w] endexists;
end;

function way_found(): boolean;
begin
  return exists w: way_t do !compare.busy[w] endexists;
end;

-- round robin: first free way whose partition follows the last allocation
function chosen_way(): way_t;
var
  w: way_t;
begin
  for step: 1..WAY_COUNT do
    w := way_of(set_of(compare.line), (last_partition + step) % WAY_COUNT);
    if !compare.busy[w] then
      return w;
    endif;
  endfor;
  error "chosen_way with a full set";
  return 0;
end;

function allocate(): boolean;
begin
  return compare.valid & !hit() & way_found();
end;

-- reads and inserts alternate on the single port
function issue(): boolean;
begin
  return header.valid & !lookup.valid & (!compare.valid | allocate()) & !decision.alloc;
end;

function atomic_count(): 0..ATOMIC_COUNT + 3;
var
  n: 0..ATOMIC_COUNT + 3;
begin
  n := 0;
  if header.valid then
    n := n + 1;
  endif;
  if lookup.valid then
    n := n + 1;
  endif;
  if compare.valid then
    n := n + 1;
  endif;
  for s: set_t do
    for w: way_t do
      if ghost_entries[s][w].live then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

-- The earliest completion, an empty-group error, leaves several cycles after
-- the valid bit is set, so a free never meets the entry's own insert.
function freeable(e: entry_choice_t): boolean;
begin
  if e = ENTRY_COUNT then
    return false;
  endif;
  return ghost_entries[entry_set(e)][entry_way(e)].live
       & !(decision.alloc & decision.set = entry_set(e) & decision.way = entry_way(e));
end;

function line_live(l: line_t): boolean;
begin
  return exists w: way_t do
    ghost_entries[set_of(l)][w].live & ghost_entries[set_of(l)][w].line = l
  endexists;
end;

function set_has_room(s: set_t): boolean;
begin
  return exists w: way_t do !ghost_entries[s][w].live endexists;
end;

-- START

startstate "reset"
begin
  undefine header;
  header.valid := false;
  undefine lookup;
  lookup.valid := false;
  undefine compare;
  compare.valid := false;
  undefine decision;
  decision.alloc := false;
  last_partition := WAY_COUNT - 1;
  for s: set_t do
    for w: way_t do
      valid_bits[s][w] := false;
      undefine macro[s][w];
      ghost_entries[s][w].live := false;
      undefine ghost_entries[s][w].line;
    endfor;
  endfor;
endstartstate;

-- CYCLE

ruleset arrival: line_choice_t; free: entry_choice_t do
  rule "cycle"
    (arrival = LINE_COUNT | ((!header.valid | issue()) & atomic_count() < ATOMIC_COUNT))
    & (free = ENTRY_COUNT | freeable(free))
  ==>
  var
    freeing: boolean;
    free_set: set_t;
    free_way: way_t;
    allocating: boolean;
    issuing: boolean;
    way: way_t;
    s: set_t;
    next_header: header_t;
    next_lookup: lookup_t;
    next_compare: compare_t;
    next_decision: decision_t;
  begin
    freeing := free != ENTRY_COUNT;
    if freeing then
      free_set := entry_set(free);
      free_way := entry_way(free);
    endif;
    allocating := allocate();
    issuing := issue();

    -- DECISION
    undefine next_decision;
    next_decision.alloc := false;
    if compare.valid then
      s := set_of(compare.line);

      -- reuse: a free is seen from the next cycle
      if !line_live(compare.line) & set_has_room(s) then
        assert allocating "held although its line and a way are free";
      endif;

      if allocating then
        way := chosen_way();
        assert !ghost_entries[s][way].live "allocation takes a way in use";
        assert compare.ghost_rank = 0 "allocation out of arrival order";
        ghost_entries[s][way].live := true;
        ghost_entries[s][way].line := compare.line;
        next_decision.alloc := true;
        next_decision.set := s;
        next_decision.way := way;
        next_decision.line := compare.line;
        last_partition := (way + s) % WAY_COUNT;
        if lookup.valid then
          lookup.ghost_rank := lookup.ghost_rank - 1;
        endif;
        if header.valid then
          header.ghost_rank := header.ghost_rank - 1;
        endif;
      endif;
    endif;

    -- LOOKUP STAGE COMPARE WITH THE PENDING INSERT
    undefine next_compare;
    next_compare.valid := false;
    if lookup.valid then
      s := set_of(lookup.line);
      next_compare.valid := true;
      next_compare.line := lookup.line;
      next_compare.ghost_rank := lookup.ghost_rank;
      for w: way_t do
        if decision.alloc & decision.set = s & decision.way = w then
          next_compare.match[w] := decision.line = lookup.line;
          next_compare.busy[w] := true;
        else
          if isundefined(lookup.read[w]) then
            next_compare.match[w] := false;
          else
            next_compare.match[w] := lookup.read[w] = lookup.line;
          endif;
          next_compare.busy[w] := valid_bits[s][w];
        endif;
        if freeing & free_set = s & free_way = w then
          next_compare.busy[w] := false;
        endif;
      endfor;

      -- bypass check
      if decision.alloc & decision.set = s then
        assert next_compare.busy[decision.way]
             & next_compare.match[decision.way] = (ghost_entries[s][decision.way].line = lookup.line)
          "lookup misses an insert not yet written";
      endif;

    -- HOLD IN PLACE
    elsif compare.valid & !allocating then
      next_compare := compare;
      if freeing & free_set = set_of(compare.line) then
        next_compare.busy[free_way] := false;
      endif;
    endif;

    -- ISSUE AND WAY READ
    undefine next_lookup;
    next_lookup.valid := false;
    if issuing then
      s := set_of(header.line);
      next_lookup.valid := true;
      next_lookup.line := header.line;
      next_lookup.ghost_rank := header.ghost_rank;
      for w: way_t do
        if !isundefined(macro[s][w]) then
          next_lookup.read[w] := macro[s][w];
        endif;
      endfor;
    endif;

    -- WAY WRITE AND VALID BITS
    if decision.alloc then
      macro[decision.set][decision.way] := decision.line;
    endif;
    for vs: set_t do
      for vw: way_t do
        if decision.alloc & decision.set = vs & decision.way = vw then
          valid_bits[vs][vw] := true;
        elsif freeing & free_set = vs & free_way = vw then
          valid_bits[vs][vw] := false;
        endif;
      endfor;
    endfor;

    -- FREE FROM COMPLETION
    -- The way macro keeps the stale tag, which only the valid bit masks.
    if freeing then
      ghost_entries[free_set][free_way].live := false;
      undefine ghost_entries[free_set][free_way].line;
    endif;

    -- HEADER FROM INGRESS
    if issuing then
      undefine next_header;
      next_header.valid := false;
    else
      next_header := header;
    endif;
    if arrival != LINE_COUNT then
      next_header.valid := true;
      next_header.line := arrival;
      next_header.ghost_rank := 0;
      if next_lookup.valid then
        next_header.ghost_rank := next_header.ghost_rank + 1;
      endif;
      if next_compare.valid then
        next_header.ghost_rank := next_header.ghost_rank + 1;
      endif;
    endif;

    -- ADVANCE
    header := next_header;
    lookup := next_lookup;
    compare := next_compare;
    decision := next_decision;
  endrule;
endruleset;

-- CHECKS

invariant "one live entry per line"
  forall s: set_t do forall v: way_t do forall w: way_t do
    (v != w & ghost_entries[s][v].live & ghost_entries[s][w].live)
    -> ghost_entries[s][v].line != ghost_entries[s][w].line
  endforall endforall endforall;

liveness "every atomic is allocated"
  !header.valid & !lookup.valid & !compare.valid;
