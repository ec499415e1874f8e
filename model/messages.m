const
  SLICES: 2;
  PORT0_DESCRIPTORS: 2;
  PORT1_DESCRIPTORS: 1;
  CREDITS: 1;
  NEW_DEPTH: 1;
  LANE_DEPTH: 1;
  RESULT_DEPTH: 1;
  RECIRC_RESULTS: 2;

  -- With retries through the recirculation result entry (ONE_CYCLE_GRANT), the recirculation
  -- queue needs an entry for every credit. With fewer, a retry in a lane can wait for result space
  -- held by a second pass, which waits for the full recirculation queue, whose head waits for that
  -- lane. Retries outside the result queues remove that wait.
  RECIRC_DEPTH: 2;
  PENDING: 2;

  -- true puts second passes and retries into the new-descriptor queue (no recirculation lane)
  SHARED_LANE: false;

  -- true retries before the held verdict has left, and a retry hit leaves as a slice verdict.
  -- Retries then also take the old path through the result queues, because the wait for an empty
  -- verdict queue alone keeps the held verdict ahead.
  RETRY_BEFORE_HELD: false;

  -- true lets a pending entry expire while its retry is in flight
  EXPIRE_IN_FLIGHT: false;

  -- true grants a hairpin its credit only while it can start and drops the grant when the lane
  -- starts first, and retries reserve and return through the recirculation result entry
  ONE_CYCLE_GRANT: false;

  -- Murphi checks no fairness, so starvation is bounded instead. A hairpin that has its credit
  -- and result room and is passed by more lane starts than this stops the model.
  PASSED_LIMIT: 1;

type
  slice_t: 0..SLICES-1;
  port_t: 0..1;
  queue_t: 0..RECIRC_RESULTS;
  source_t: 0..SLICES;
  tag_t: 0..PORT0_DESCRIPTORS+PORT1_DESCRIPTORS-1;
  entry_t: 0..PENDING-1;
  kind_t: enum { PLAIN, HAIRPIN, V4_SYN };
  pass_t: enum { PASS_NEW, PASS_SECOND, PASS_RETRY };
  action_t: enum { FORWARD, DROP, REJECT, HELD };
  result_kind_t: enum { RESULT_VERDICT, RESULT_SECOND, RESULT_PARK, RESULT_RETRY };
  entry_state_t: enum { FREE, WAIT_HELD, IDLE, IN_FLIGHT };

  request_t: record
    tag: tag_t;
    pass: pass_t;
    slot: entry_t;
  end;

  result_t: record
    kind: result_kind_t;
    tag: tag_t;
    slot: entry_t;
    action: action_t;
  end;

  verdict_t: record
    tag: tag_t;
    action: action_t;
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

  recirc_item_t: record
    tag: tag_t;
    target: slice_t;
  end;

  entry_rec_t: record
    state: entry_state_t;
    tag: tag_t;
    timed_out: boolean;
  end;

var
  desc: array[tag_t] of descriptor_t;
  accepted_count: array[port_t] of 0..PORT0_DESCRIPTORS;
  new_queue: array[slice_t] of request_queue_t;
  lane: array[slice_t] of lane_t;
  lane_turn: array[slice_t] of boolean;
  credit: array[slice_t] of 0..CREDITS;
  granted: array[slice_t] of boolean;
  passed: array[slice_t] of 0..PASSED_LIMIT;
  busy: array[slice_t] of boolean;
  active: array[slice_t] of request_t;
  results: array[slice_t] of array[queue_t] of result_queue_t;
  recirc_count: 0..RECIRC_DEPTH;
  recirc_queue: array[0..RECIRC_DEPTH-1] of recirc_item_t;
  pending: array[entry_t] of entry_rec_t;
  recirc_verdicts: array[port_t] of record
    full: boolean;
    item: verdict_t;
  end;

-- request and result needs

function retry_through_queues(): boolean;
begin
  return ONE_CYCLE_GRANT | RETRY_BEFORE_HELD;
end;

function is_hairpin(r: request_t): boolean;
begin
  return r.pass = PASS_NEW & desc[r.tag].kind = HAIRPIN;
end;

function needs_port(r: request_t): boolean;
begin
  if r.pass = PASS_RETRY then
    return RETRY_BEFORE_HELD;
  endif;
  return true;
end;

function needs_recirc(r: request_t): boolean;
begin
  if r.pass = PASS_NEW then
    return desc[r.tag].kind != PLAIN;
  endif;
  return r.pass = PASS_RETRY & retry_through_queues();
end;

function has_room(s: slice_t; r: request_t): boolean;
var
  q: queue_t;
begin
  if busy[s] then
    return false;
  endif;
  q := desc[r.tag].port;
  if needs_port(r) & results[s][q].count + results[s][q].reserved = RESULT_DEPTH then
    return false;
  endif;
  if needs_recirc(r) & results[s][RECIRC_RESULTS].count + results[s][RECIRC_RESULTS].reserved = RESULT_DEPTH then
    return false;
  endif;
  return true;
end;

function can_start(s: slice_t; r: request_t): boolean;
begin
  return has_room(s, r) & (!is_hairpin(r) | granted[s]);
end;

function hairpin_at_head(s: slice_t): boolean;
begin
  if new_queue[s].count = 0 then
    return false;
  endif;
  return is_hairpin(new_queue[s].item[0]);
end;

-- head hairpin held back only by the arbitration or its grant
function hairpin_passed(s: slice_t): boolean;
begin
  if !hairpin_at_head(s) then
    return false;
  endif;
  if !granted[s] & credit[s] = 0 then
    return false;
  endif;
  return has_room(s, new_queue[s].item[0]);
end;

function new_ready(s: slice_t): boolean;
begin
  return new_queue[s].count > 0 & can_start(s, new_queue[s].item[0]);
end;

function lane_ready(s: slice_t): boolean;
begin
  return lane[s].count > 0 & can_start(s, lane[s].item[0]);
end;

function lane_space(s: slice_t): boolean;
begin
  if SHARED_LANE then
    return new_queue[s].count < NEW_DEPTH;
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

-- verdict entry kept for the retry in flight
function verdict_kept(p: port_t): boolean;
begin
  if retry_through_queues() then
    return false;
  endif;
  for e: entry_t do
    if pending[e].state = IN_FLIGHT then
      if desc[pending[e].tag].port = p then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function retry_may_go(e: entry_t): boolean;
begin
  if retry_through_queues() then
    return true;
  endif;
  return !retry_in_flight() & !recirc_verdicts[desc[pending[e].tag].port].full;
end;

-- queue operations

procedure push_lane(s: slice_t; r: request_t);
begin
  if SHARED_LANE then
    new_queue[s].item[new_queue[s].count] := r;
    new_queue[s].count := new_queue[s].count + 1;
  else
    lane[s].item[lane[s].count] := r;
    lane[s].count := lane[s].count + 1;
  endif;
end;

procedure pop_new(s: slice_t);
begin
  for i := 0 to NEW_DEPTH - 1 do
    if i + 1 < NEW_DEPTH then
      new_queue[s].item[i] := new_queue[s].item[i + 1];
    endif;
  endfor;
  new_queue[s].count := new_queue[s].count - 1;
  undefine new_queue[s].item[new_queue[s].count];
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

procedure pop_result(s: slice_t; q: queue_t);
begin
  for i := 0 to RESULT_DEPTH - 1 do
    if i + 1 < RESULT_DEPTH then
      results[s][q].item[i] := results[s][q].item[i + 1];
    endif;
  endfor;
  results[s][q].count := results[s][q].count - 1;
  undefine results[s][q].item[results[s][q].count];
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

-- The crossbar grants a waiting hairpin its credit a cycle later and to one slice a cycle.
-- The model grants in the same step, since each slice has its own credit.
procedure grant_credit(s: slice_t);
begin
  if !ONE_CYCLE_GRANT & !granted[s] & credit[s] > 0 & hairpin_at_head(s) then
    granted[s] := true;
    credit[s] := credit[s] - 1;
  endif;
end;

-- slice start and result

procedure start(s: slice_t; r: request_t);
begin
  if needs_port(r) then
    results[s][desc[r.tag].port].reserved := results[s][desc[r.tag].port].reserved + 1;
  endif;
  if needs_recirc(r) then
    results[s][RECIRC_RESULTS].reserved := results[s][RECIRC_RESULTS].reserved + 1;
  endif;
  if is_hairpin(r) then
    if ONE_CYCLE_GRANT then
      credit[s] := credit[s] - 1;
    endif;
    granted[s] := false;
    passed[s] := 0;
  endif;
  if r.pass = PASS_SECOND then
    desc[r.tag].second_ran := true;
  endif;
  busy[s] := true;
  active[s] := r;
end;

procedure put_result(s: slice_t; q: queue_t; k: result_kind_t; a: action_t);
var
  r: request_t;
begin
  r := active[s];
  if results[s][q].reserved = 0 then
    error "result without reserved space";
  endif;
  results[s][q].reserved := results[s][q].reserved - 1;
  results[s][q].item[results[s][q].count].kind := k;
  results[s][q].item[results[s][q].count].tag := r.tag;
  results[s][q].item[results[s][q].count].action := a;
  if k = RESULT_RETRY then
    results[s][q].item[results[s][q].count].slot := r.slot;
  endif;
  results[s][q].count := results[s][q].count + 1;
end;

procedure release(s: slice_t; q: queue_t);
begin
  results[s][q].reserved := results[s][q].reserved - 1;
end;

procedure put_recirc_verdict(p: port_t; t: tag_t; a: action_t);
begin
  recirc_verdicts[p].full := true;
  recirc_verdicts[p].item.tag := t;
  recirc_verdicts[p].item.action := a;
end;

procedure free_entry(e: entry_t);
begin
  pending[e].state := FREE;
  undefine pending[e].tag;
  undefine pending[e].timed_out;
end;

procedure finish_retry(e: entry_t; t: tag_t; a: action_t);
var
  p: port_t;
begin
  if pending[e].state != IN_FLIGHT then
    error "retry result for an entry without a retry in flight";
  endif;
  if pending[e].tag != t then
    error "retry result for another descriptor";
  endif;
  p := desc[t].port;
  if recirc_verdicts[p].full & (a = FORWARD | pending[e].timed_out) then
    error "retry verdict without a verdict entry";
  endif;
  if a = FORWARD then
    put_recirc_verdict(p, t, FORWARD);
    free_entry(e);
  elsif pending[e].timed_out then
    put_recirc_verdict(p, t, REJECT);
    free_entry(e);
  else
    pending[e].state := IDLE;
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
    recirc_verdicts[p].full := false;
    undefine recirc_verdicts[p].item;
  endfor;
  for s: slice_t do
    new_queue[s].count := 0;
    undefine new_queue[s].item;
    lane[s].count := 0;
    undefine lane[s].item;
    lane_turn[s] := false;
    credit[s] := CREDITS;
    granted[s] := false;
    passed[s] := 0;
    busy[s] := false;
    undefine active[s];
    for q: queue_t do
      results[s][q].count := 0;
      results[s][q].reserved := 0;
      undefine results[s][q].item;
    endfor;
  endfor;
  recirc_count := 0;
  undefine recirc_queue;
  for e: entry_t do
    pending[e].state := FREE;
    undefine pending[e].tag;
    undefine pending[e].timed_out;
  endfor;
end;

-- ingress

ruleset p: port_t; k: kind_t; s: slice_t; target: slice_t do
  rule "accept descriptor"
    accepted_count[p] < (p = 0 ? PORT0_DESCRIPTORS : PORT1_DESCRIPTORS)
    & (k = HAIRPIN | target = s)
    & new_queue[s].count < NEW_DEPTH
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
    new_queue[s].item[new_queue[s].count].tag := t;
    new_queue[s].item[new_queue[s].count].pass := PASS_NEW;
    new_queue[s].count := new_queue[s].count + 1;
    grant_credit(s);
  end;
end;

-- crossbar to slice, alternating when both can start

ruleset s: slice_t do
  rule "hairpin granted a credit for one step"
    ONE_CYCLE_GRANT & !granted[s] & credit[s] > 0 & hairpin_at_head(s)
    & has_room(s, new_queue[s].item[0])
  ==>
  begin
    granted[s] := true;
  end;

  rule "start from new queue"
    new_ready(s) & !(lane_ready(s) & lane_turn[s])
  ==>
  begin
    start(s, new_queue[s].item[0]);
    pop_new(s);
    grant_credit(s);
    lane_turn[s] := true;
  end;

  rule "start from recirculation lane"
    lane_ready(s) & !(new_ready(s) & !lane_turn[s])
  ==>
  begin
    if hairpin_passed(s) then
      if passed[s] = PASSED_LIMIT then
        error "hairpin starved by the recirculation lane";
      endif;
      passed[s] := passed[s] + 1;
    endif;
    if ONE_CYCLE_GRANT then
      granted[s] := false;
    endif;
    start(s, lane[s].item[0]);
    pop_lane(s);
    lane_turn[s] := false;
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
          put_result(s, RECIRC_RESULTS, RESULT_SECOND, FORWARD);
          release(s, q);
        else
          put_result(s, q, RESULT_VERDICT, DROP);
          release(s, RECIRC_RESULTS);
          credit[s] := credit[s] + 1;
          grant_credit(s);
        endif;
      case V4_SYN:
        if hit then
          put_result(s, q, RESULT_VERDICT, FORWARD);
          release(s, RECIRC_RESULTS);
        else
          put_result(s, RECIRC_RESULTS, RESULT_PARK, DROP);
          release(s, q);
        endif;
      endswitch;
    case PASS_SECOND:
      put_result(s, q, RESULT_VERDICT, FORWARD);
    case PASS_RETRY:
      if RETRY_BEFORE_HELD & hit then
        if pending[r.slot].state != IN_FLIGHT then
          error "retry hit for an entry without a retry in flight";
        endif;
        if pending[r.slot].tag != r.tag then
          error "retry hit for another descriptor";
        endif;
        put_result(s, q, RESULT_VERDICT, FORWARD);
        release(s, RECIRC_RESULTS);
        free_entry(r.slot);
      elsif !retry_through_queues() then
        -- retry result straight to the recirculation unit
        finish_retry(r.slot, r.tag, hit ? FORWARD : DROP);
      elsif RETRY_BEFORE_HELD then
        put_result(s, RECIRC_RESULTS, RESULT_RETRY, DROP);
        release(s, q);
      else
        put_result(s, RECIRC_RESULTS, RESULT_RETRY, hit ? FORWARD : DROP);
      endif;
    endswitch;
    busy[s] := false;
    undefine active[s];
  end;
end;

-- recirculation unit takes a slice's recirculation result

ruleset s: slice_t do
  rule "recirculation unit takes result"
    results[s][RECIRC_RESULTS].count > 0
  ==>
  var
    r: result_t;
    p: port_t;
    free: boolean;
    e: entry_t;
  begin
    r := results[s][RECIRC_RESULTS].item[0];
    p := desc[r.tag].port;
    switch r.kind
    case RESULT_SECOND:
      if recirc_count < RECIRC_DEPTH then
        recirc_queue[recirc_count].tag := r.tag;
        recirc_queue[recirc_count].target := desc[r.tag].second;
        recirc_count := recirc_count + 1;
        pop_result(s, RECIRC_RESULTS);
      endif;
    case RESULT_PARK:
      if !recirc_verdicts[p].full & !verdict_kept(p) then
        free := false;
        for i: entry_t do
          if !free & pending[i].state = FREE then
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
          put_recirc_verdict(p, r.tag, HELD);
        else
          put_recirc_verdict(p, r.tag, DROP);
        endif;
        pop_result(s, RECIRC_RESULTS);
      endif;
    case RESULT_RETRY:
      if !recirc_verdicts[p].full then
        finish_retry(r.slot, r.tag, r.action);
        pop_result(s, RECIRC_RESULTS);
      endif;
    else
      error "unexpected result on the recirculation queue";
    endswitch;
  end;
end;

-- recirculation ingress lane

rule "second pass enters its lane"
  recirc_count > 0 & lane_space(recirc_queue[0].target)
==>
var
  r: request_t;
  t: tag_t;
begin
  t := recirc_queue[0].tag;
  r.tag := t;
  r.pass := PASS_SECOND;
  undefine r.slot;
  push_lane(recirc_queue[0].target, r);
  credit[desc[t].slice] := credit[desc[t].slice] + 1;
  grant_credit(desc[t].slice);
  pop_recirc();
end;

ruleset e: entry_t do
  rule "retry enters its lane"
    pending[e].state = IDLE & lane_space(desc[pending[e].tag].slice) & retry_may_go(e)
  ==>
  var
    r: request_t;
  begin
    r.tag := pending[e].tag;
    r.pass := PASS_RETRY;
    r.slot := e;
    push_lane(desc[r.tag].slice, r);
    pending[e].state := IN_FLIGHT;
  end;

  rule "pending entry times out"
    pending[e].state != FREE & !pending[e].timed_out
  ==>
  begin
    pending[e].timed_out := true;
  end;

  rule "pending entry expires with a retry in flight"
    EXPIRE_IN_FLIGHT & pending[e].state != FREE & pending[e].timed_out & !recirc_verdicts[desc[pending[e].tag].port].full
  ==>
  begin
    put_recirc_verdict(desc[pending[e].tag].port, pending[e].tag, REJECT);
    free_entry(e);
  end;
end;

-- verdict ports, ready at any time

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
    (source < SLICES & results[source][p].count > 0) | (source = SLICES & recirc_verdicts[p].full)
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
      v := recirc_verdicts[p].item;
      recirc_verdicts[p].full := false;
      undefine recirc_verdicts[p].item;
    endif;
    deliver(p, v);
  end;
end;

-- every descriptor has its final verdict

function finished(): boolean;
begin
  for t: tag_t do
    if !desc[t].accepted | desc[t].finals != 1 then
      return false;
    endif;
  endfor;
  return true;
end;

rule "all verdicts out"
  finished()
==>
begin
end;

-- each descriptor owned by exactly one place

function owners(t: tag_t): 0..16;
var
  n: 0..16;
begin
  n := desc[t].finals;
  for s: slice_t do
    for i := 0 to NEW_DEPTH - 1 do
      if i < new_queue[s].count then
        if new_queue[s].item[i].tag = t then
          n := n + 1;
        endif;
      endif;
    endfor;
    for i := 0 to LANE_DEPTH - 1 do
      if i < lane[s].count then
        if lane[s].item[i].tag = t then
          n := n + 1;
        endif;
      endif;
    endfor;
    if busy[s] then
      if active[s].tag = t then
        n := n + 1;
      endif;
    endif;
    for q: queue_t do
      for i := 0 to RESULT_DEPTH - 1 do
        if i < results[s][q].count then
          if results[s][q].item[i].tag = t then
            n := n + 1;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
  for i := 0 to RECIRC_DEPTH - 1 do
    if i < recirc_count then
      if recirc_queue[i].tag = t then
        n := n + 1;
      endif;
    endif;
  endfor;
  for e: entry_t do
    if pending[e].state = WAIT_HELD | pending[e].state = IDLE then
      if pending[e].tag = t then
        n := n + 1;
      endif;
    endif;
  endfor;
  for p: port_t do
    if recirc_verdicts[p].full then
      if recirc_verdicts[p].item.tag = t & recirc_verdicts[p].item.action != HELD then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "one owner per descriptor"
  forall t: tag_t do
    desc[t].accepted -> owners(t) = 1
  endforall;

-- credits are conserved

function charged(s: slice_t): 0..16;
var
  n: 0..16;
begin
  n := 0;
  for t: tag_t do
    if desc[t].accepted & desc[t].finals = 0 then
      if desc[t].kind = HAIRPIN & desc[t].slice = s then
        if busy[s] then
          if active[s].tag = t & active[s].pass = PASS_NEW then
            n := n + 1;
          endif;
        endif;
        for i := 0 to RESULT_DEPTH - 1 do
          if i < results[s][RECIRC_RESULTS].count then
            if results[s][RECIRC_RESULTS].item[i].tag = t & results[s][RECIRC_RESULTS].item[i].kind = RESULT_SECOND then
              n := n + 1;
            endif;
          endif;
        endfor;
        for i := 0 to RECIRC_DEPTH - 1 do
          if i < recirc_count then
            if recirc_queue[i].tag = t then
              n := n + 1;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  if granted[s] & !ONE_CYCLE_GRANT then
    n := n + 1;
  endif;
  return n;
end;

invariant "credits conserved"
  forall s: slice_t do
    credit[s] + charged(s) = CREDITS
  endforall;

invariant "grant held by the head hairpin"
  forall s: slice_t do
    granted[s] -> hairpin_at_head(s)
  endforall;

invariant "reservations within the queue"
  forall s: slice_t do
    forall q: queue_t do
      results[s][q].count + results[s][q].reserved <= RESULT_DEPTH
    endforall
  endforall;

liveness "every descriptor can still get its verdict"
  finished();
