const
  SLICES: 2;
  PORT0_DESCRIPTORS: 2;
  PORT1_DESCRIPTORS: 1;
  NEW_DEPTH: 1;
  LANE_DEPTH: 1;
  RESULT_DEPTH: 1;

  -- one credit for each port lets two slices ask for it at once and run the pool dry
  CREDITS: 1;

  -- two entries give port 0 a retry rotation
  PORT0_PENDING: 2;
  PORT1_PENDING: 1;
  ENTRIES: PORT0_PENDING + PORT1_PENDING;
  RECIRC_DEPTH: 2 * CREDITS;
  VERDICT_DEPTH: SLICES + CREDITS + 1;

  -- true puts second passes and retries into the new-descriptor queue of their port (no
  -- recirculation lane)
  SHARED_LANE: false;

  -- true retries before the held verdict has left, and a retry hit leaves as a slice verdict.
  -- A retry verdict through the verdict queue would stay behind the held verdict.
  RETRY_BEFORE_HELD: false;

  -- true lets a pending entry expire while its retry is in flight
  EXPIRE_IN_FLIGHT: false;

  -- true draws the hairpin credits of both ports from one pool of 2 * CREDITS
  SHARED_CREDITS: false;

  -- true parks both ports in one pending table of ENTRIES entries
  SHARED_TABLE: false;

  -- true gives each slice one recirculation result entry for new descriptors and second passes
  -- alike, and passes the turn between lane and new descriptors on every load, not only on
  -- contention
  SHARED_ENTRY: false;

  -- true starts a second pass only with room in its port's result queue, and its verdict leaves
  -- as a slice verdict
  SECOND_PASS_WAITS: false;

  -- true keeps a park at the head of its slice's recirculation results until its port's verdict
  -- queue is empty
  PARK_WAITS: false;

  -- true keeps one retry rotation over the whole pending table, which skips the entries of a port
  -- whose retry entry is taken, and no turns between the ports
  SHARED_ROTATION: false;

  -- Murphi checks no fairness, so starvation is bounded instead. The ports take turns on every
  -- load, and lane and new descriptors only when both could start. A new descriptor that can start
  -- is passed at most by a lane start holding the turn, by one start of the other port, which
  -- then gives it the port turn, and by a second lane start holding the turn that start passed.
  -- Second passes never take the entry of a new descriptor, so it cannot be held off in between.
  -- The first lane start needs a turn won by a fourth descriptor, so three descriptors give two
  -- and four the full three.
  PASSED_LIMIT: PORT0_DESCRIPTORS + PORT1_DESCRIPTORS > 3 ? 3 : 2;

type
  slice_t: 0..SLICES-1;
  port_t: 0..1;
  recirc_entry_t: enum { FOR_NEW, FOR_SECOND };
  source_t: 0..SLICES;
  tag_t: 0..PORT0_DESCRIPTORS+PORT1_DESCRIPTORS-1;
  entry_t: 0..ENTRIES-1;
  choice_t: 0..ENTRIES;
  credit_t: 0..2*CREDITS;
  -- plain last, so that of two counterexamples of one length the one that shows a descriptor
  -- needing a recirculation entry is found
  kind_t: enum { V4_SYN, HAIRPIN, PLAIN };
  pass_t: enum { PASS_NEW, PASS_SECOND, PASS_RETRY };
  action_t: enum { FORWARD, DROP, REJECT, HELD };
  result_kind_t: enum { RESULT_VERDICT, RESULT_SECOND, RESULT_PARK };
  entry_state_t: enum { FREE, WAIT_HELD, IDLE, IN_FLIGHT };
  use_t: enum { USE_SLOT, USE_CREDIT, USE_RETRY };

  request_t: record
    tag: tag_t;
    pass: pass_t;
    slot: entry_t;
  end;

  result_t: record
    kind: result_kind_t;
    tag: tag_t;
    action: action_t;
  end;

  verdict_t: record
    tag: tag_t;
    action: action_t;
    use: use_t;
    origin: slice_t;
  end;

  descriptor_t: record
    accepted: boolean;
    kind: kind_t;
    port: port_t;
    slice: slice_t;
    second: slice_t;
    second_ran: boolean;
    parked: boolean;
    held_out: boolean;
    finals: 0..2;
  end;

  request_queue_t: record
    count: 0..NEW_DEPTH;
    item: array[0..NEW_DEPTH-1] of request_t;
  end;

  lane_t: record
    count: 0..LANE_DEPTH;
    item: array[0..LANE_DEPTH-1] of request_t;
  end;

  result_queue_t: record
    count: 0..RESULT_DEPTH;
    reserved: 0..RESULT_DEPTH;
    item: array[0..RESULT_DEPTH-1] of result_t;
  end;

  -- one result queue in arrival order, its space held by the two entries
  recirc_results_t: record
    count: 0..2;
    item: array[0..1] of result_t;
  end;

  recirc_item_t: record
    tag: tag_t;
    target: slice_t;
  end;

  entry_rec_t: record
    state: entry_state_t;
    tag: tag_t;
    timed_out: boolean;
  end;

  verdict_queue_t: record
    count: 0..VERDICT_DEPTH;
    item: array[0..VERDICT_DEPTH-1] of verdict_t;
  end;

var
  desc: array[tag_t] of descriptor_t;
  accepted_count: array[port_t] of 0..PORT0_DESCRIPTORS;
  new_queue: array[slice_t] of array[port_t] of request_queue_t;
  lane: array[slice_t] of lane_t;
  lane_turn: array[slice_t] of boolean;
  port_turn: array[slice_t] of port_t;
  slot_taken: array[slice_t] of array[port_t] of boolean;
  credits: array[port_t] of credit_t;
  granted: array[slice_t] of array[port_t] of boolean;
  grant_next: array[port_t] of slice_t;
  passed: array[slice_t] of array[port_t] of 0..PASSED_LIMIT;
  busy: array[slice_t] of boolean;
  active: array[slice_t] of request_t;
  results: array[slice_t] of array[port_t] of result_queue_t;
  recirc_results: array[slice_t] of recirc_results_t;
  entry_busy: array[slice_t] of array[recirc_entry_t] of boolean;
  recirc_count: 0..RECIRC_DEPTH;
  recirc_queue: array[0..RECIRC_DEPTH-1] of recirc_item_t;
  pending: array[entry_t] of entry_rec_t;
  verdicts: array[port_t] of verdict_queue_t;
  retry_taken: array[port_t] of boolean;
  last_retry: array[port_t] of entry_t;
  retry_turn: port_t;
  own_passed: array[entry_t] of 0..ENTRIES;
  other_passed: array[entry_t] of 0..ENTRIES;
  stopped: array[port_t] of boolean;

-- request and result needs

function tag_port(t: tag_t): port_t;
begin
  return t < PORT0_DESCRIPTORS ? 0 : 1;
end;

function pool(p: port_t): port_t;
begin
  return SHARED_CREDITS ? 0 : p;
end;

function entry_port(e: entry_t): port_t;
begin
  return e < PORT0_PENDING ? 0 : 1;
end;

function half_first(p: port_t): entry_t;
begin
  return p = 0 ? 0 : PORT0_PENDING;
end;

function half_size(p: port_t): choice_t;
begin
  return p = 0 ? PORT0_PENDING : PORT1_PENDING;
end;

function may_recirc(r: request_t): boolean;
begin
  return r.pass = PASS_NEW & desc[r.tag].kind != PLAIN;
end;

function needs_port(r: request_t): boolean;
begin
  switch r.pass
  case PASS_NEW:
    return true;
  case PASS_SECOND:
    return SECOND_PASS_WAITS;
  else
    return RETRY_BEFORE_HELD;
  endswitch;
end;

function needs_recirc(r: request_t): boolean;
begin
  switch r.pass
  case PASS_NEW:
    return desc[r.tag].kind != PLAIN;
  case PASS_SECOND:
    return !SECOND_PASS_WAITS;
  else
    return false;
  endswitch;
end;

function entry_for(r: request_t): recirc_entry_t;
begin
  return (r.pass = PASS_NEW | SHARED_ENTRY) ? FOR_NEW : FOR_SECOND;
end;

function can_start(s: slice_t; r: request_t): boolean;
var
  q: port_t;
begin
  if busy[s] then
    return false;
  endif;
  q := desc[r.tag].port;
  if needs_port(r) & results[s][q].count + results[s][q].reserved = RESULT_DEPTH then
    return false;
  endif;
  if needs_recirc(r) & entry_busy[s][entry_for(r)] then
    return false;
  endif;
  if !may_recirc(r) then
    return true;
  endif;
  if desc[r.tag].kind = HAIRPIN then
    return granted[s][q];
  endif;
  return !slot_taken[s][q];
end;

function new_ready(s: slice_t; p: port_t): boolean;
begin
  return new_queue[s][p].count > 0 & can_start(s, new_queue[s][p].item[0]);
end;

function any_new_ready(s: slice_t): boolean;
begin
  return new_ready(s, 0) | new_ready(s, 1);
end;

function lane_ready(s: slice_t): boolean;
begin
  return lane[s].count > 0 & can_start(s, lane[s].item[0]);
end;

function lane_space(s: slice_t; p: port_t): boolean;
begin
  if SHARED_LANE then
    return new_queue[s][p].count < NEW_DEPTH;
  endif;
  return lane[s].count < LANE_DEPTH;
end;

-- retries

function retry_in_flight(): boolean;
begin
  for e: entry_t do
    if pending[e].state = IN_FLIGHT then
      return true;
    endif;
  endfor;
  return false;
end;

function retry_open(e: entry_t): boolean;
begin
  return pending[e].state = IDLE & !retry_taken[desc[pending[e].tag].port];
end;

-- first open entry after the last one sent, in rotating order over size entries from first
function rotate_from(last: entry_t; first: entry_t; size: choice_t): choice_t;
var
  e: entry_t;
begin
  e := last;
  for i: entry_t do
    if i < size then
      e := first + (e - first + 1) % size;
      if retry_open(e) then
        return e;
      endif;
    endif;
  endfor;
  return ENTRIES;
end;

function retry_choice(): choice_t;
var
  pick: array[port_t] of choice_t;
begin
  if retry_in_flight() then
    return ENTRIES;
  endif;
  if SHARED_ROTATION then
    return rotate_from(last_retry[0], 0, ENTRIES);
  endif;
  for p: port_t do
    pick[p] := rotate_from(last_retry[p], half_first(p), half_size(p));
  endfor;
  if pick[1] != ENTRIES & (pick[0] = ENTRIES | retry_turn = 1) then
    return pick[1];
  endif;
  return pick[0];
end;

-- entries that hold parks of a port

function parked_count(p: port_t): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if pending[e].state != FREE then
      if desc[pending[e].tag].port = p then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- the recirculation unit takes every result at once, only the former park waited
function recirc_takes(s: slice_t): boolean;
var
  r: result_t;
begin
  if recirc_results[s].count = 0 then
    return false;
  endif;
  r := recirc_results[s].item[0];
  return !(PARK_WAITS & r.kind = RESULT_PARK & verdicts[desc[r.tag].port].count > 0);
end;

-- queue operations

procedure push_lane(s: slice_t; r: request_t);
var
  p: port_t;
begin
  p := desc[r.tag].port;
  if SHARED_LANE then
    new_queue[s][p].item[new_queue[s][p].count] := r;
    new_queue[s][p].count := new_queue[s][p].count + 1;
  else
    lane[s].item[lane[s].count] := r;
    lane[s].count := lane[s].count + 1;
  endif;
end;

procedure pop_new(s: slice_t; p: port_t);
begin
  for i := 0 to NEW_DEPTH - 1 do
    if i + 1 < NEW_DEPTH then
      new_queue[s][p].item[i] := new_queue[s][p].item[i + 1];
    endif;
  endfor;
  new_queue[s][p].count := new_queue[s][p].count - 1;
  undefine new_queue[s][p].item[new_queue[s][p].count];
end;

procedure pop_lane(s: slice_t);
begin
  for i := 0 to LANE_DEPTH - 1 do
    if i + 1 < LANE_DEPTH then
      lane[s].item[i] := lane[s].item[i + 1];
    endif;
  endfor;
  lane[s].count := lane[s].count - 1;
  undefine lane[s].item[lane[s].count];
end;

procedure pop_result(s: slice_t; q: port_t);
begin
  for i := 0 to RESULT_DEPTH - 1 do
    if i + 1 < RESULT_DEPTH then
      results[s][q].item[i] := results[s][q].item[i + 1];
    endif;
  endfor;
  results[s][q].count := results[s][q].count - 1;
  undefine results[s][q].item[results[s][q].count];
end;

procedure pop_recirc_result(s: slice_t);
begin
  recirc_results[s].item[0] := recirc_results[s].item[1];
  recirc_results[s].count := recirc_results[s].count - 1;
  undefine recirc_results[s].item[recirc_results[s].count];
end;

procedure pop_recirc();
begin
  for i := 0 to RECIRC_DEPTH - 1 do
    if i + 1 < RECIRC_DEPTH then
      recirc_queue[i] := recirc_queue[i + 1];
    endif;
  endfor;
  recirc_count := recirc_count - 1;
  undefine recirc_queue[recirc_count];
end;

procedure pop_verdict(p: port_t);
begin
  for i := 0 to VERDICT_DEPTH - 1 do
    if i + 1 < VERDICT_DEPTH then
      verdicts[p].item[i] := verdicts[p].item[i + 1];
    endif;
  endfor;
  verdicts[p].count := verdicts[p].count - 1;
  undefine verdicts[p].item[verdicts[p].count];
end;

procedure push_verdict(t: tag_t; a: action_t; u: use_t; s: slice_t);
var
  p: port_t;
  n: 0..VERDICT_DEPTH;
begin
  p := desc[t].port;
  n := verdicts[p].count;
  if n = VERDICT_DEPTH then
    error "verdict queue overflow";
  endif;
  verdicts[p].item[n].tag := t;
  verdicts[p].item[n].action := a;
  verdicts[p].item[n].use := u;
  if u = USE_SLOT then
    verdicts[p].item[n].origin := s;
  endif;
  verdicts[p].count := n + 1;
end;

procedure return_slot(s: slice_t; p: port_t);
begin
  if !slot_taken[s][p] then
    error "slot returned twice";
  endif;
  slot_taken[s][p] := false;
end;

procedure return_credit(p: port_t);
begin
  if credits[pool(p)] = (SHARED_CREDITS ? 2 * CREDITS : CREDITS) then
    error "credit returned twice";
  endif;
  credits[pool(p)] := credits[pool(p)] + 1;
end;

-- slice start and result

procedure start(s: slice_t; r: request_t);
var
  p: port_t;
begin
  p := desc[r.tag].port;
  if needs_port(r) then
    results[s][p].reserved := results[s][p].reserved + 1;
  endif;
  if needs_recirc(r) then
    entry_busy[s][entry_for(r)] := true;
  endif;
  if may_recirc(r) then
    if desc[r.tag].kind = HAIRPIN then
      granted[s][p] := false;
    else
      slot_taken[s][p] := true;
    endif;
  endif;
  if r.pass = PASS_SECOND then
    desc[r.tag].second_ran := true;
  endif;
  busy[s] := true;
  active[s] := r;
end;

-- count the heads that could have started instead
procedure pass_ready(s: slice_t; skip: port_t; skipping: boolean);
begin
  for p: port_t do
    if !(skipping & p = skip) & new_ready(s, p) then
      if passed[s][p] = PASSED_LIMIT then
        switch desc[new_queue[s][p].item[0].tag].kind
        case HAIRPIN:
          error "hairpin starved";
        case V4_SYN:
          error "IPv4 opening SYN starved";
        else
          error "plain descriptor starved";
        endswitch;
      endif;
      passed[s][p] := passed[s][p] + 1;
    endif;
  endfor;
end;

-- An open entry of a port with H entries is passed by at most H - 1 retries of its own port,
-- because the port's pointer moves only towards it, and by at most H of the other port, one
-- ahead of each retry of its port, because each retry hands the turn to the other port. A port
-- whose retry entry is taken has no open entry, so those retries are not counted. The design's
-- limits are 7 and 8.
function own_limit(e: entry_t): choice_t;
begin
  return half_size(entry_port(e)) - 1;
end;

function other_limit(e: entry_t): choice_t;
begin
  return half_size(entry_port(e));
end;

-- count the open entries that the retry passes
procedure pass_open(sent: entry_t);
begin
  for e: entry_t do
    if e != sent & retry_open(e) then
      if entry_port(e) = entry_port(sent) then
        if own_passed[e] = own_limit(e) then
          error "pending entry starved by retries of its port";
        endif;
        own_passed[e] := own_passed[e] + 1;
      else
        if other_passed[e] = other_limit(e) then
          error "pending entry starved by retries of the other port";
        endif;
        other_passed[e] := other_passed[e] + 1;
      endif;
    endif;
  endfor;
  own_passed[sent] := 0;
  other_passed[sent] := 0;
end;

procedure put_result(s: slice_t; q: port_t; k: result_kind_t; a: action_t);
var
  r: request_t;
  n: 0..RESULT_DEPTH;
begin
  r := active[s];
  n := results[s][q].count;
  if results[s][q].reserved = 0 then
    error "result without reserved space";
  endif;
  results[s][q].reserved := results[s][q].reserved - 1;
  results[s][q].item[n].kind := k;
  results[s][q].item[n].tag := r.tag;
  results[s][q].item[n].action := a;
  results[s][q].count := n + 1;
end;

procedure put_recirc_result(s: slice_t; k: result_kind_t; a: action_t);
var
  r: request_t;
  n: 0..2;
begin
  r := active[s];
  n := recirc_results[s].count;
  if !entry_busy[s][entry_for(r)] then
    error "recirculation result without its entry";
  endif;
  recirc_results[s].item[n].kind := k;
  recirc_results[s].item[n].tag := r.tag;
  recirc_results[s].item[n].action := a;
  recirc_results[s].count := n + 1;
end;

procedure release(s: slice_t; q: port_t);
begin
  results[s][q].reserved := results[s][q].reserved - 1;
end;

procedure release_entry(s: slice_t);
begin
  entry_busy[s][FOR_NEW] := false;
end;

procedure free_entry(e: entry_t);
begin
  pending[e].state := FREE;
  undefine pending[e].tag;
  undefine pending[e].timed_out;
end;

procedure finish_retry(e: entry_t; t: tag_t; a: action_t);
begin
  if pending[e].state != IN_FLIGHT then
    error "retry result for an entry without a retry in flight";
  endif;
  if pending[e].tag != t then
    error "retry result for another descriptor";
  endif;
  if !retry_taken[desc[t].port] then
    error "retry result without its retry entry";
  endif;
  if a = FORWARD then
    push_verdict(t, FORWARD, USE_RETRY, 0);
    free_entry(e);
  elsif pending[e].timed_out then
    push_verdict(t, REJECT, USE_RETRY, 0);
    free_entry(e);
  else
    pending[e].state := IDLE;
    retry_taken[desc[t].port] := false;
  endif;
end;

startstate
begin
  for t: tag_t do
    desc[t].accepted := false;
    undefine desc[t].kind;
    undefine desc[t].port;
    undefine desc[t].slice;
    undefine desc[t].second;
    desc[t].second_ran := false;
    desc[t].parked := false;
    desc[t].held_out := false;
    desc[t].finals := 0;
  endfor;
  for p: port_t do
    accepted_count[p] := 0;
    verdicts[p].count := 0;
    undefine verdicts[p].item;
    retry_taken[p] := false;
    stopped[p] := false;
    credits[p] := SHARED_CREDITS ? (p = 0 ? 2 * CREDITS : 0) : CREDITS;
    grant_next[p] := 0;
  endfor;
  for s: slice_t do
    for p: port_t do
      new_queue[s][p].count := 0;
      undefine new_queue[s][p].item;
      slot_taken[s][p] := false;
      granted[s][p] := false;
      passed[s][p] := 0;
    endfor;
    lane[s].count := 0;
    undefine lane[s].item;
    lane_turn[s] := false;
    port_turn[s] := 0;
    busy[s] := false;
    undefine active[s];
    for q: port_t do
      results[s][q].count := 0;
      results[s][q].reserved := 0;
      undefine results[s][q].item;
    endfor;
    recirc_results[s].count := 0;
    undefine recirc_results[s].item;
    for k: recirc_entry_t do
      entry_busy[s][k] := false;
    endfor;
  endfor;
  recirc_count := 0;
  undefine recirc_queue;
  for e: entry_t do
    pending[e].state := FREE;
    undefine pending[e].tag;
    undefine pending[e].timed_out;
    own_passed[e] := 0;
    other_passed[e] := 0;
  endfor;

  -- each rotation starts at the lowest entry
  for p: port_t do
    last_retry[p] := half_first(p) + half_size(p) - 1;
  endfor;
  if SHARED_ROTATION then
    last_retry[0] := ENTRIES - 1;
  endif;
  retry_turn := 0;
end;

-- ingress

ruleset p: port_t; k: kind_t; s: slice_t; target: slice_t do
  rule "accept descriptor"
    accepted_count[p] < (p = 0 ? PORT0_DESCRIPTORS : PORT1_DESCRIPTORS)
    & (k = HAIRPIN | target = s)
    & new_queue[s][p].count < NEW_DEPTH
  ==>
  var
    t: tag_t;
  begin
    t := p * PORT0_DESCRIPTORS + accepted_count[p];
    accepted_count[p] := accepted_count[p] + 1;
    desc[t].accepted := true;
    desc[t].kind := k;
    desc[t].port := p;
    desc[t].slice := s;
    if k = HAIRPIN then
      desc[t].second := target;
    endif;
    new_queue[s][p].item[new_queue[s][p].count].tag := t;
    new_queue[s][p].item[new_queue[s][p].count].pass := PASS_NEW;
    new_queue[s][p].count := new_queue[s][p].count + 1;
  end;
end;

-- hairpin credits, one slice at a time for each port in rotating order

function wants_credit(s: slice_t; p: port_t): boolean;
begin
  return !granted[s][p] & new_queue[s][p].count > 0
         & new_queue[s][p].item[0].pass = PASS_NEW & desc[new_queue[s][p].item[0].tag].kind = HAIRPIN;
end;

function grant_first(s: slice_t; p: port_t): boolean;
var
  k: slice_t;
begin
  k := grant_next[p];
  while k != s do
    if wants_credit(k, p) then
      return false;
    endif;
    k := (k + 1) % SLICES;
  endwhile;
  return true;
end;

ruleset s: slice_t; p: port_t do
  rule "credit granted"
    wants_credit(s, p) & credits[pool(p)] > 0 & grant_first(s, p)
  ==>
  begin
    credits[pool(p)] := credits[pool(p)] - 1;
    granted[s][p] := true;
    grant_next[p] := (s + 1) % SLICES;
  end;
end;

-- crossbar to slice, lane against new descriptors and port against port in turn

ruleset s: slice_t; p: port_t do
  rule "start from new queue"
    new_ready(s, p) & !(lane_ready(s) & lane_turn[s])
    & !(new_ready(s, 1 - p) & port_turn[s] != p)
  ==>
  begin
    if lane_ready(s) | SHARED_ENTRY then
      lane_turn[s] := true;
    endif;
    pass_ready(s, p, true);
    passed[s][p] := 0;
    start(s, new_queue[s][p].item[0]);
    pop_new(s, p);
    port_turn[s] := 1 - p;
  end;
end;

ruleset s: slice_t do
  rule "start from recirculation lane"
    lane_ready(s) & !(any_new_ready(s) & !lane_turn[s])
  ==>
  begin
    if any_new_ready(s) | SHARED_ENTRY then
      lane_turn[s] := false;
    endif;
    pass_ready(s, 0, false);
    start(s, lane[s].item[0]);
    pop_lane(s);
  end;
end;

-- slice result, hit picks the outcome

ruleset s: slice_t; hit: boolean do
  rule "slice result"
    busy[s]
    & (hit | active[s].pass = PASS_RETRY
       | (active[s].pass = PASS_NEW & desc[active[s].tag].kind != PLAIN))
  ==>
  var
    r: request_t;
    q: port_t;
  begin
    r := active[s];
    q := desc[r.tag].port;
    switch r.pass
    case PASS_NEW:
      switch desc[r.tag].kind
      case PLAIN:
        put_result(s, q, RESULT_VERDICT, FORWARD);
      case HAIRPIN:
        if hit then
          put_recirc_result(s, RESULT_SECOND, FORWARD);
          release(s, q);
        else
          put_result(s, q, RESULT_VERDICT, DROP);
          release_entry(s);
          return_credit(q);
        endif;
      case V4_SYN:
        if hit then
          put_result(s, q, RESULT_VERDICT, FORWARD);
          release_entry(s);
          return_slot(s, q);
        else
          put_recirc_result(s, RESULT_PARK, HELD);
          release(s, q);
        endif;
      endswitch;
    case PASS_SECOND:
      if SECOND_PASS_WAITS then
        put_result(s, q, RESULT_VERDICT, FORWARD);
        return_credit(q);
      else
        put_recirc_result(s, RESULT_VERDICT, FORWARD);
      endif;
    case PASS_RETRY:
      if RETRY_BEFORE_HELD & hit then
        if pending[r.slot].state != IN_FLIGHT | pending[r.slot].tag != r.tag then
          error "retry hit for an entry without its retry in flight";
        endif;
        put_result(s, q, RESULT_VERDICT, FORWARD);
        free_entry(r.slot);
        retry_taken[q] := false;
      else
        -- retry result straight to the recirculation unit
        if RETRY_BEFORE_HELD then
          release(s, q);
        endif;
        finish_retry(r.slot, r.tag, hit ? FORWARD : DROP);
      endif;
    endswitch;
    busy[s] := false;
    undefine active[s];
  end;
end;

-- recirculation unit takes a slice's recirculation result

ruleset s: slice_t do
  rule "recirculation unit takes result"
    recirc_takes(s)
  ==>
  var
    r: result_t;
    free: boolean;
    e: entry_t;
    p: port_t;
  begin
    r := recirc_results[s].item[0];
    switch r.kind
    case RESULT_SECOND:
      if recirc_count = RECIRC_DEPTH then
        error "second-pass queue overflow";
      endif;
      recirc_queue[recirc_count].tag := r.tag;
      recirc_queue[recirc_count].target := desc[r.tag].second;
      recirc_count := recirc_count + 1;
    case RESULT_PARK:
      p := desc[r.tag].port;
      free := false;
      for i: entry_t do
        if !free & pending[i].state = FREE & (SHARED_TABLE | entry_port(i) = p) then
          free := true;
          e := i;
        endif;
      endfor;
      if free then
        pending[e].tag := r.tag;
        pending[e].timed_out := false;
        if RETRY_BEFORE_HELD then
          pending[e].state := IDLE;
        else
          pending[e].state := WAIT_HELD;
        endif;
        desc[r.tag].parked := true;
        push_verdict(r.tag, HELD, USE_SLOT, s);
      else
        if !stopped[p] & parked_count(p) < half_size(p) then
          error "park dropped while its port has a free entry";
        endif;
        push_verdict(r.tag, DROP, USE_SLOT, s);
      endif;
    case RESULT_VERDICT:
      push_verdict(r.tag, r.action, USE_CREDIT, 0);
    endswitch;
    pop_recirc_result(s);
    if r.kind = RESULT_VERDICT & !SHARED_ENTRY then
      entry_busy[s][FOR_SECOND] := false;
    else
      entry_busy[s][FOR_NEW] := false;
    endif;
  end;
end;

-- recirculation ingress lane

rule "second pass enters its lane"
  recirc_count > 0 & lane_space(recirc_queue[0].target, desc[recirc_queue[0].tag].port)
==>
var
  r: request_t;
begin
  r.tag := recirc_queue[0].tag;
  r.pass := PASS_SECOND;
  undefine r.slot;
  push_lane(recirc_queue[0].target, r);
  pop_recirc();
end;

-- the retry is chosen before its lane is known, so it waits for room in that lane
rule "retry enters its lane"
  retry_choice() != ENTRIES
  & lane_space(desc[pending[retry_choice()].tag].slice, desc[pending[retry_choice()].tag].port)
==>
var
  e: entry_t;
  r: request_t;
begin
  e := retry_choice();
  pass_open(e);
  r.tag := pending[e].tag;
  r.pass := PASS_RETRY;
  r.slot := e;
  push_lane(desc[r.tag].slice, r);
  pending[e].state := IN_FLIGHT;
  retry_taken[desc[r.tag].port] := true;
  if SHARED_ROTATION then
    last_retry[0] := e;
  else
    last_retry[entry_port(e)] := e;
    retry_turn := 1 - entry_port(e);
  endif;
end;

ruleset e: entry_t do
  rule "pending entry times out"
    pending[e].state != FREE & !pending[e].timed_out
  ==>
  begin
    pending[e].timed_out := true;
  end;

  -- the reject takes over the retry entry that the retry holds
  rule "pending entry expires with a retry in flight"
    EXPIRE_IN_FLIGHT & pending[e].state = IN_FLIGHT & pending[e].timed_out
    & verdicts[desc[pending[e].tag].port].count < VERDICT_DEPTH
  ==>
  begin
    push_verdict(pending[e].tag, REJECT, USE_RETRY, 0);
    free_entry(e);
  end;
end;

-- verdict ports, ready at any time until one of them stops for good

procedure deliver(p: port_t; v: verdict_t);
var
  t: tag_t;
begin
  t := v.tag;
  if desc[t].port != p then
    error "verdict on the wrong port";
  endif;
  if v.action = HELD then
    if !desc[t].parked | desc[t].held_out | desc[t].finals > 0 then
      error "held verdict out of order";
    endif;
    desc[t].held_out := true;
    for e: entry_t do
      if pending[e].state = WAIT_HELD & pending[e].tag = t then
        pending[e].state := IDLE;
      endif;
    endfor;
  else
    if desc[t].finals > 0 then
      error "second final verdict";
    endif;
    if desc[t].parked & !desc[t].held_out then
      error "final verdict ahead of the held verdict";
    endif;
    if desc[t].kind = HAIRPIN & v.action = FORWARD & !desc[t].second_ran then
      error "hairpin forwarded without its second pass";
    endif;
    if v.action = REJECT & !desc[t].parked then
      error "reject for a descriptor never parked";
    endif;
    desc[t].finals := desc[t].finals + 1;
    undefine desc[t].kind;
    undefine desc[t].slice;
    undefine desc[t].second;
    desc[t].second_ran := false;
    desc[t].parked := false;
    desc[t].held_out := false;
  endif;
end;

ruleset p: port_t; source: source_t do
  rule "verdict port takes a verdict"
    !stopped[p]
    & ((source < SLICES & results[source][p].count > 0) | (source = SLICES & verdicts[p].count > 0))
  ==>
  var
    v: verdict_t;
  begin
    if source < SLICES then
      if results[source][p].item[0].kind != RESULT_VERDICT then
        error "descriptor on a verdict queue";
      endif;
      v.tag := results[source][p].item[0].tag;
      v.action := results[source][p].item[0].action;
      pop_result(source, p);
    else
      v := verdicts[p].item[0];
      pop_verdict(p);
      if v.use = USE_SLOT then
        return_slot(v.origin, p);
      elsif v.use = USE_CREDIT then
        return_credit(p);
      else
        if !retry_taken[p] then
          error "retry entry returned twice";
        endif;
        retry_taken[p] := false;
      endif;
    endif;
    deliver(p, v);
  end;
end;

ruleset p: port_t do
  rule "verdict port stops for good"
    !stopped[0] & !stopped[1]
  ==>
  begin
    stopped[p] := true;
  end;
end;

-- every descriptor of a port still taking verdicts has its final verdict

function port_finished(p: port_t): boolean;
begin
  for t: tag_t do
    if tag_port(t) = p & (!desc[t].accepted | desc[t].finals != 1) then
      return false;
    endif;
  endfor;
  return true;
end;

function flowing_finished(): boolean;
begin
  return (stopped[0] | port_finished(0)) & (stopped[1] | port_finished(1));
end;

rule "all verdicts out"
  flowing_finished()
==>
begin
end;

-- each descriptor owned by exactly one place. The invariants are checked on every successor, so
-- each tallies its holders in one pass over the state.

procedure own(var n: array[tag_t] of 0..16; t: tag_t);
begin
  n[t] := n[t] + 1;
end;

function owners_single(): boolean;
var
  n: array[tag_t] of 0..16;
begin
  for t: tag_t do
    n[t] := desc[t].finals;
  endfor;
  for s: slice_t do
    for p: port_t do
      for i := 0 to NEW_DEPTH - 1 do
        if i < new_queue[s][p].count then
          own(n, new_queue[s][p].item[i].tag);
        endif;
      endfor;
    endfor;
    for i := 0 to LANE_DEPTH - 1 do
      if i < lane[s].count then
        own(n, lane[s].item[i].tag);
      endif;
    endfor;
    if busy[s] then
      own(n, active[s].tag);
    endif;
    for q: port_t do
      for i := 0 to RESULT_DEPTH - 1 do
        if i < results[s][q].count then
          own(n, results[s][q].item[i].tag);
        endif;
      endfor;
    endfor;
    for i := 0 to 1 do
      if i < recirc_results[s].count then
        own(n, recirc_results[s].item[i].tag);
      endif;
    endfor;
  endfor;
  for i := 0 to RECIRC_DEPTH - 1 do
    if i < recirc_count then
      own(n, recirc_queue[i].tag);
    endif;
  endfor;
  for e: entry_t do
    if pending[e].state = WAIT_HELD | pending[e].state = IDLE then
      own(n, pending[e].tag);
    endif;
  endfor;
  for p: port_t do
    for i := 0 to VERDICT_DEPTH - 1 do
      if i < verdicts[p].count then
        if verdicts[p].item[i].action != HELD then
          own(n, verdicts[p].item[i].tag);
        endif;
      endif;
    endfor;
  endfor;
  for t: tag_t do
    if desc[t].accepted & n[t] != 1 then
      return false;
    endif;
  endfor;
  return true;
end;

invariant "one owner per descriptor"
  owners_single();

-- a slot is taken exactly while one IPv4 opening SYN holds it

function slots_single(): boolean;
var
  n: array[slice_t] of array[port_t] of 0..16;
  r: request_t;
  x: result_t;
  v: verdict_t;
begin
  for s: slice_t do
    for p: port_t do
      n[s][p] := 0;
    endfor;
  endfor;
  for s: slice_t do
    if busy[s] then
      r := active[s];
      if may_recirc(r) & desc[r.tag].kind = V4_SYN then
        n[s][desc[r.tag].port] := n[s][desc[r.tag].port] + 1;
      endif;
    endif;
    for i := 0 to 1 do
      if i < recirc_results[s].count then
        x := recirc_results[s].item[i];
        if x.kind = RESULT_PARK then
          n[s][desc[x.tag].port] := n[s][desc[x.tag].port] + 1;
        endif;
      endif;
    endfor;
  endfor;
  for p: port_t do
    for i := 0 to VERDICT_DEPTH - 1 do
      if i < verdicts[p].count then
        v := verdicts[p].item[i];
        if v.use = USE_SLOT then
          n[v.origin][p] := n[v.origin][p] + 1;
        endif;
      endif;
    endfor;
  endfor;
  for s: slice_t do
    for p: port_t do
      if n[s][p] != (slot_taken[s][p] ? 1 : 0) then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

invariant "slots held by one descriptor each"
  slots_single();

-- a credit is out exactly while its grant or one hairpin holds it

function credits_single(): boolean;
var
  n: array[port_t] of 0..16;
  r: request_t;
  x: result_t;
begin
  for c: port_t do
    n[c] := credits[c];
  endfor;
  for k: slice_t do
    for p: port_t do
      if granted[k][p] then
        n[pool(p)] := n[pool(p)] + 1;
      endif;
      for i := 0 to NEW_DEPTH - 1 do
        if i < new_queue[k][p].count then
          if new_queue[k][p].item[i].pass = PASS_SECOND then
            n[pool(p)] := n[pool(p)] + 1;
          endif;
        endif;
      endfor;
    endfor;
    if busy[k] then
      r := active[k];
      if desc[r.tag].kind = HAIRPIN & r.pass != PASS_RETRY then
        n[pool(desc[r.tag].port)] := n[pool(desc[r.tag].port)] + 1;
      endif;
    endif;
    for i := 0 to LANE_DEPTH - 1 do
      if i < lane[k].count then
        if lane[k].item[i].pass = PASS_SECOND then
          n[pool(desc[lane[k].item[i].tag].port)] := n[pool(desc[lane[k].item[i].tag].port)] + 1;
        endif;
      endif;
    endfor;
    for i := 0 to 1 do
      if i < recirc_results[k].count then
        x := recirc_results[k].item[i];
        if x.kind != RESULT_PARK then
          n[pool(desc[x.tag].port)] := n[pool(desc[x.tag].port)] + 1;
        endif;
      endif;
    endfor;
  endfor;
  for i := 0 to RECIRC_DEPTH - 1 do
    if i < recirc_count then
      n[pool(desc[recirc_queue[i].tag].port)] := n[pool(desc[recirc_queue[i].tag].port)] + 1;
    endif;
  endfor;
  for q: port_t do
    for i := 0 to VERDICT_DEPTH - 1 do
      if i < verdicts[q].count then
        if verdicts[q].item[i].use = USE_CREDIT then
          n[pool(q)] := n[pool(q)] + 1;
        endif;
      endif;
    endfor;
  endfor;
  for c: port_t do
    if n[c] != (SHARED_CREDITS ? (c = 0 ? 2 * CREDITS : 0) : CREDITS) then
      return false;
    endif;
  endfor;
  return true;
end;

invariant "credits held by one grant or hairpin each"
  credits_single();

function retry_holders(p: port_t): 0..16;
var
  n: 0..16;
begin
  n := 0;
  for e: entry_t do
    if pending[e].state = IN_FLIGHT then
      if desc[pending[e].tag].port = p then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i := 0 to VERDICT_DEPTH - 1 do
    if i < verdicts[p].count then
      if verdicts[p].item[i].use = USE_RETRY then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "retry entry held by one retry"
  forall p: port_t do
    retry_holders(p) = (retry_taken[p] ? 1 : 0)
  endforall;

invariant "reservations within the queue"
  forall s: slice_t do
    forall q: port_t do
      results[s][q].count + results[s][q].reserved <= RESULT_DEPTH
    endforall
  endforall;

-- each recirculation result stands in an entry of its own kind

function entry_results(s: slice_t; k: recirc_entry_t): 0..2;
var
  n: 0..2;
  x: result_t;
begin
  n := 0;
  for i := 0 to 1 do
    if i < recirc_results[s].count then
      x := recirc_results[s].item[i];
      if (x.kind = RESULT_VERDICT & !SHARED_ENTRY ? FOR_SECOND : FOR_NEW) = k then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "recirculation results within their entries"
  forall s: slice_t do
    forall k: recirc_entry_t do
      entry_results(s, k) <= (entry_busy[s][k] ? 1 : 0)
    endforall
  endforall;

liveness "every descriptor of a flowing port can still get its verdict"
  flowing_finished();
