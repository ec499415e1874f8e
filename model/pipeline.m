const
  WAYS: 2;
  SESSIONS: 4;
  DESCRIPTORS: 3;
  SWEEPS: 1;
  TIME_LAST: 2;
  TIMEOUT: 1;

  -- true drops the held last write from the stage 3 forwarding
  NO_HELD_WRITE: false;

  -- true drops the key fields of the packet one slot ahead from the stage 3 compare
  NO_KEY_FORWARD: false;

  -- true drops the state fields of the packet one slot ahead at the input of stage 4
  NO_STATE_FORWARD: false;

  -- true tests the expiry of the way written by the packet one slot ahead against the stored time
  STALE_EXPIRY: false;

  -- true tests the expiry of the way hit by the packet one slot ahead against that packet's time,
  -- whether or not the hit sets the lifetime
  AHEAD_ALWAYS_REFRESHED: false;

type
  set_t: 0..1;
  way_t: 0..WAYS-1;
  session_t: 0..SESSIONS-1;
  time_t: 0..TIME_LAST;
  count_t: 0..DESCRIPTORS;
  stage_t: 0..6;
  op_kind_t: enum { LOOKUP, SWEEP };
  outcome_t: enum { HIT, WINDOW_DROP, INSERT, SET_FULL, MISS, SWEPT };

  entry_t: record
    valid: boolean;
    session: session_t;
    last_seen: time_t;
    count: count_t;
  end;

  write_t: record
    set: set_t;
    enable: array[way_t] of boolean;
    data: array[way_t] of entry_t;
  end;

  op_t: record
    kind: op_kind_t;
    set: set_t;
    session: session_t;
    syn: boolean;
    in_window: boolean;
    refresh: boolean;
    time: time_t;
    view: array[way_t] of entry_t;
    match: boolean;
    way: way_t;
    full: boolean;
    outcome: outcome_t;
    write: write_t;
  end;

  reference_t: record
    present: boolean;
    last_seen: time_t;
    count: count_t;
  end;

var
  bank: array[set_t] of array[way_t] of entry_t;
  busy: array[stage_t] of boolean;
  stage: array[stage_t] of op_t;
  held_valid: boolean;
  held: write_t;
  start_phase: boolean;
  time_now: time_t;
  started: 0..DESCRIPTORS;
  sweeps: 0..SWEEPS;
  reference: array[session_t] of reference_t;

function set_of(x: session_t): set_t;
begin
  if x < SESSIONS - 1 then
    return 0;
  endif;
  return 1;
end;

function expired(e: entry_t; now: time_t): boolean;
begin
  return now - e.last_seen > TIMEOUT;
end;

function live(e: entry_t; now: time_t): boolean;
begin
  if !e.valid then
    return false;
  endif;
  return !expired(e, now);
end;

function reference_live(x: session_t; now: time_t): boolean;
begin
  if !reference[x].present then
    return false;
  endif;
  return now - reference[x].last_seen <= TIMEOUT;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.session;
  undefine e.last_seen;
  undefine e.count;
end;

-- stage 3 forwarding, compare and victim

procedure compare(var b: op_t; a_busy: boolean; a: op_t);
var
  hits: 0..WAYS;
  stored: entry_t;
  found: boolean;
begin
  if held_valid & !NO_HELD_WRITE then
    if held.set = b.set then
      for w: way_t do
        if held.enable[w] then
          b.view[w] := held.data[w];
        endif;
      endfor;
    endif;
  endif;

  if a_busy & !NO_KEY_FORWARD then
    if a.write.set = b.set then
      for w: way_t do
        if a.write.enable[w] then
          stored := b.view[w];
          if a.write.data[w].valid then
            b.view[w].valid := true;
            b.view[w].session := a.write.data[w].session;
            b.view[w].last_seen := a.write.data[w].last_seen;
            if STALE_EXPIRY & a.outcome = HIT then
              b.view[w].last_seen := stored.last_seen;
            endif;
            if AHEAD_ALWAYS_REFRESHED & a.outcome = HIT then
              b.view[w].last_seen := a.time;
            endif;
          else
            clear_entry(b.view[w]);
          endif;
        endif;
      endfor;
    endif;
  endif;

  for y: session_t do
    if set_of(y) = b.set then
      found := false;
      for w: way_t do
        if live(b.view[w], b.time) then
          if b.view[w].session = y then
            found := true;
          endif;
        endif;
      endfor;
      if found != reference_live(y, b.time) then
        error "compare sees a different set of sessions";
      endif;
    endif;
  endfor;

  if b.kind = SWEEP then
    return;
  endif;

  hits := 0;
  b.match := false;
  b.full := true;
  for w: way_t do
    if live(b.view[w], b.time) then
      if b.view[w].session = b.session then
        hits := hits + 1;
        b.match := true;
        b.way := w;
      endif;
    endif;
  endfor;
  if hits > 1 then
    error "session found in two ways";
  endif;
  if !b.match then
    for w: way_t do
      if b.full & !live(b.view[w], b.time) then
        b.full := false;
        b.way := w;
      endif;
    endfor;
  endif;
end;

-- stage 4 decision against the reference

procedure decide(var b: op_t; a_busy: boolean; a: op_t);
var
  x: session_t;
  expect: outcome_t;
  occupied: 0..SESSIONS;
begin
  if a_busy & !NO_STATE_FORWARD then
    if a.write.set = b.set then
      for w: way_t do
        if a.write.enable[w] & a.write.data[w].valid then
          b.view[w].last_seen := a.write.data[w].last_seen;
          b.view[w].count := a.write.data[w].count;
        endif;
      endfor;
    endif;
  endif;

  b.write.set := b.set;
  for w: way_t do
    b.write.enable[w] := false;
    undefine b.write.data[w];
  endfor;

  if b.kind = SWEEP then
    for w: way_t do
      if b.view[w].valid then
        if expired(b.view[w], b.time) then
          b.write.enable[w] := true;
          clear_entry(b.write.data[w]);
        endif;
      endif;
    endfor;
    for y: session_t do
      if set_of(y) = b.set & reference[y].present & !reference_live(y, b.time) then
        reference[y].present := false;
        undefine reference[y].last_seen;
        undefine reference[y].count;
      endif;
    endfor;
    b.outcome := SWEPT;
    undefine b.view;
    return;
  endif;

  x := b.session;
  occupied := 0;
  for y: session_t do
    if set_of(y) = b.set & reference_live(y, b.time) then
      occupied := occupied + 1;
    endif;
  endfor;
  if reference_live(x, b.time) then
    if b.in_window then
      expect := HIT;
    else
      expect := WINDOW_DROP;
    endif;
  elsif !b.syn then
    expect := MISS;
  elsif occupied < WAYS then
    expect := INSERT;
  else
    expect := SET_FULL;
  endif;

  if b.match then
    if isundefined(b.view[b.way].count) then
      error "hit on stale session data";
    endif;
    if b.view[b.way].count != reference[x].count | b.view[b.way].last_seen != reference[x].last_seen then
      error "hit on stale session data";
    endif;
    if b.in_window then
      b.outcome := HIT;
      b.write.enable[b.way] := true;
      b.write.data[b.way] := b.view[b.way];
      if b.refresh then
        b.write.data[b.way].last_seen := b.time;
      endif;
      b.write.data[b.way].count := b.view[b.way].count + 1;
    else
      b.outcome := WINDOW_DROP;
    endif;
  elsif !b.syn then
    b.outcome := MISS;
  elsif b.full then
    b.outcome := SET_FULL;
  else
    b.outcome := INSERT;
    b.write.enable[b.way] := true;
    b.write.data[b.way].valid := true;
    b.write.data[b.way].session := x;
    b.write.data[b.way].last_seen := b.time;
    b.write.data[b.way].count := 1;
  endif;

  if b.outcome != expect then
    error "lookup outcome differs from the reference";
  endif;

  if b.outcome = HIT then
    if b.refresh then
      reference[x].last_seen := b.time;
    endif;
    reference[x].count := reference[x].count + 1;
  elsif b.outcome = INSERT then
    reference[x].present := true;
    reference[x].last_seen := b.time;
    reference[x].count := 1;
  endif;

  undefine b.session;
  undefine b.syn;
  undefine b.in_window;
  undefine b.refresh;
  undefine b.view;
  undefine b.match;
  undefine b.way;
  undefine b.full;
end;

-- stage 6 bank write

procedure write_back(b: op_t);
begin
  for w: way_t do
    if b.write.enable[w] then
      if b.outcome = INSERT & live(bank[b.set][w], b.time) then
        error "insert overwrote a live session";
      endif;
      bank[b.set][w] := b.write.data[w];
    endif;
  endfor;
  for v: way_t do
    for w: way_t do
      if v < w & live(bank[b.set][v], b.time) & live(bank[b.set][w], b.time) then
        if bank[b.set][v].session = bank[b.set][w].session then
          error "one session in two ways";
        endif;
      endif;
    endfor;
  endfor;
  held_valid := true;
  held := b.write;
end;

-- one clock cycle, a start in every other one

procedure clock(enter: boolean; op: op_t);
var
  was_busy: array[stage_t] of boolean;
  was: array[stage_t] of op_t;
begin
  was_busy := busy;
  was := stage;

  if was_busy[3] then
    compare(was[3], was_busy[5], was[5]);
  endif;

  if was_busy[4] then
    decide(was[4], was_busy[6], was[6]);
  endif;

  if was_busy[1] then
    was[1].view := bank[was[1].set];
  endif;

  if was_busy[6] then
    write_back(was[6]);
  else
    held_valid := false;
    undefine held;
  endif;

  for k := 6 to 1 by -1 do
    busy[k] := was_busy[k - 1];
    stage[k] := was[k - 1];
  endfor;
  busy[0] := enter;
  if enter then
    stage[0] := op;
  else
    undefine stage[0];
  endif;
  for k: stage_t do
    if !busy[k] then
      undefine stage[k];
    endif;
  endfor;

  start_phase := !start_phase;
end;

function new_op(k: op_kind_t; s: set_t): op_t;
var
  op: op_t;
begin
  undefine op;
  op.kind := k;
  op.set := s;
  op.time := time_now;
  return op;
end;

-- initial bank contents

procedure preload(s: set_t; w: way_t; x: session_t);
begin
  bank[s][w].valid := true;
  bank[s][w].session := x;
  bank[s][w].last_seen := 0;
  bank[s][w].count := 0;
  reference[x].present := true;
  reference[x].last_seen := 0;
  reference[x].count := 0;
end;

ruleset first: boolean; second: boolean; other: boolean do
  startstate "bank contents"
  begin
    for s: set_t do
      for w: way_t do
        clear_entry(bank[s][w]);
      endfor;
    endfor;
    for x: session_t do
      reference[x].present := false;
      undefine reference[x].last_seen;
      undefine reference[x].count;
    endfor;
    if first then
      preload(0, 0, 0);
    endif;
    if second then
      preload(0, 1, 1);
    endif;
    if other then
      preload(1, 0, SESSIONS - 1);
    endif;
    for k: stage_t do
      busy[k] := false;
    endfor;
    undefine stage;
    held_valid := false;
    undefine held;
    start_phase := true;
    time_now := 0;
    started := 0;
    sweeps := 0;
  end;
end;

-- scheduler choices

-- An in-window hit sets the lifetime only on the events of RFC 6146 that name
-- one. Only a hit of session 0 may leave it, which keeps the run within its
-- time limit.
ruleset x: session_t; syn: boolean; in_window: boolean; refresh: boolean do
  rule "start lookup"
    start_phase & started < DESCRIPTORS & (in_window | !syn) & (in_window | !refresh)
    & (refresh = in_window | x = 0)
  ==>
  var
    op: op_t;
  begin
    op := new_op(LOOKUP, set_of(x));
    op.session := x;
    op.syn := syn;
    op.in_window := in_window;
    op.refresh := refresh;
    started := started + 1;
    clock(true, op);
  end;
end;

ruleset s: set_t do
  rule "start sweep"
    start_phase & sweeps < SWEEPS
  ==>
  begin
    sweeps := sweeps + 1;
    clock(true, new_op(SWEEP, s));
  end;
end;

rule "idle cycle"
  (started < DESCRIPTORS | sweeps < SWEEPS) | exists k: stage_t do busy[k] endexists
==>
var
  op: op_t;
begin
  undefine op;
  clock(false, op);
end;

rule "time advances"
  time_now < TIME_LAST
==>
begin
  time_now := time_now + 1;
end;

rule "finished"
  started = DESCRIPTORS & sweeps = SWEEPS & time_now = TIME_LAST & !(exists k: stage_t do busy[k] endexists)
==>
begin
end;
