-- pick pipeline of the slices and the top's global pick, one rule per core_clk edge

const
  SLICES: 2;
  PER_SLICE: 2;
  STREAMS: 3;
  FLIT_SLOTS: 2;
  CREDIT_MAX: 1;
  RESV: 1;
  PRIORITY_MAX: 1;
  WEIGHT: 1;
  PACE_MAX: 3;
  -- the plan's first rule: a pending stream enters the next pick with its post-service state
  POST_SERVICE_RULE: false;
  -- tree stage 1 keeps a winner in each order and stage 2 takes the one that the grant selects
  TWO_ORDERS: true;
  -- a refill for a slot that is still being read waits until the read has ended
  REFILL_HOLD: true;
  CONTROL_FLITS: true;
  -- stream classes: 0 for the six mixes of three streams, 1 for best-effort streams only
  MIXES: 0;
  RUNS: 6;

type
  stream_t: 0..STREAMS - 1;
  stream_input_t: 0..STREAMS;
  slice_t: 0..SLICES - 1;
  local_t: 0..PER_SLICE - 1;
  flit_t: 0..FLIT_SLOTS;
  host_credit_t: 0..FLIT_SLOTS + 1;
  slot_t: 0..FLIT_SLOTS - 1;
  credit_t: 0..CREDIT_MAX;
  remain_t: 0..RESV;
  interval_t: 1..PACE_MAX;
  pace_t: 0..PACE_MAX - 1;
  priority_t: 0..PRIORITY_MAX;
  phase_t: 0..5;
  beat_t: 0..4;
  class_t: 0..PACE_MAX;
  run_t: 0..RUNS - 1;
  slot_state_t: enum { FREE, FULL, READING };

  engine_t: record
    qos: boolean;
    interval: interval_t;
    flits: flit_t;
    credits: credit_t;
    remain: remain_t;
    pace: pace_t;
    priority: priority_t;
    slot: array [slot_t] of slot_state_t;
    write_slot: slot_t;
    host_credits: host_credit_t;
  end;

  candidate_t: record
    eligible: boolean;
    priority: priority_t;
    rank: local_t;
    skipped: boolean;
  end;

  node_t: record
    found: boolean;
    stream: stream_t;
    eligible: boolean;
    priority: priority_t;
    skipped: boolean;
  end;

  offer_t: record
    valid: boolean;
    stream: stream_t;
    priority: priority_t;
  end;

  reader_t: record
    active: boolean;
    stream: stream_t;
    slot: slot_t;
    beat: beat_t;
  end;

  hold_t: record
    active: boolean;
    stream: stream_t;
  end;

var
  phase: phase_t;
  engine: array [stream_t] of engine_t;
  captured: array [stream_t] of candidate_t;
  order: array [slice_t] of boolean;
  offer: array [slice_t] of offer_t;
  pointer: array [slice_t] of local_t;
  reader: array [slice_t] of reader_t;
  hold: array [slice_t] of hold_t;
  top_pointer: slice_t;
  grant_due: boolean;
  grant_stream: stream_t;

  -- observation only
  distance: array [stream_t] of interval_t;
  work_due: boolean;
  served: array [stream_t] of boolean;
  judged: array [stream_t] of boolean;
  waits: array [stream_t] of array [stream_t] of boolean;

-- stream layout

function slice_of(s: stream_t): slice_t;
begin
  return s / PER_SLICE;
end;

function local_of(s: stream_t): local_t;
begin
  return s % PER_SLICE;
end;

function slice_size(sl: slice_t): local_t;
begin
  if STREAMS - sl * PER_SLICE >= PER_SLICE then
    return PER_SLICE;
  end;
  return STREAMS - sl * PER_SLICE;
end;

-- place in the rotating order, 0 for the stream right after the last served one
function rank_of(s: stream_t): local_t;
var size: 1..PER_SLICE;
begin
  size := slice_size(slice_of(s));
  return (local_of(s) + 2 * size - pointer[slice_of(s)] - 1) % size;
end;

function slice_rank(sl: slice_t): slice_t;
begin
  return (sl + 2 * SLICES - top_pointer - 1) % SLICES;
end;

-- keys

function key_above(a_eligible: boolean; a_priority: priority_t;
                   b_eligible: boolean; b_priority: priority_t): boolean;
begin
  if a_eligible != b_eligible then
    return a_eligible;
  end;
  return a_priority > b_priority;
end;

function key_equal(a_eligible: boolean; a_priority: priority_t;
                   b_eligible: boolean; b_priority: priority_t): boolean;
begin
  return a_eligible = b_eligible & a_priority = b_priority;
end;

-- eligibility

function eligible_now(s: stream_t): boolean;
begin
  return engine[s].flits >= 1 & engine[s].credits >= 1
       & (!engine[s].qos | (engine[s].remain >= 1 & engine[s].pace = 0));
end;

function eligible_after_service(s: stream_t): boolean;
begin
  return engine[s].flits >= 2 & engine[s].credits >= 2
       & (!engine[s].qos | (engine[s].remain >= 2 & engine[s].interval <= 1));
end;

function pacing_open(s: stream_t): boolean;
begin
  return !engine[s].qos | engine[s].pace = 0;
end;

-- the rule as specified, on the stream's true state
function paced(s: stream_t): boolean;
begin
  if engine[s].qos then
    return engine[s].interval >= 2;
  end;
  return false;
end;

function gap_of(s: stream_t): interval_t;
begin
  if paced(s) then
    return distance[s];
  end;
  return 1;
end;

function specified_pacing(s: stream_t; gap: interval_t): boolean;
begin
  if paced(s) then
    return gap >= engine[s].interval;
  end;
  return true;
end;

function specified_eligible(s: stream_t; charged: boolean; gap: interval_t): boolean;
var charge: 0..1;
begin
  charge := 0;
  if charged then
    charge := 1;
  end;
  if engine[s].flits < 1 + charge | engine[s].credits < 1 + charge then
    return false;
  end;
  if engine[s].qos then
    if engine[s].remain < 1 + charge then
      return false;
    end;
  end;
  return specified_pacing(s, gap);
end;

-- slots

function count_slots(s: stream_t; state: slot_state_t): flit_t;
var n: flit_t;
begin
  n := 0;
  for k: slot_t do
    if engine[s].slot[k] = state then
      n := n + 1;
    end;
  end;
  return n;
end;

function held_refills(s: stream_t): 0..1;
begin
  if hold[slice_of(s)].active then
    if hold[slice_of(s)].stream = s then
      return 1;
    end;
  end;
  return 0;
end;

function reads_of(s: stream_t): 0..1;
begin
  if reader[slice_of(s)].active then
    if reader[slice_of(s)].stream = s then
      return 1;
    end;
  end;
  return 0;
end;

-- pipeline steps

-- Tree winner among the captured streams of one slice, in the order from the
-- last served stream or, with moved_order, from the stream in flight. Stage 1
-- keeps both and stage 2 takes one, which gives the same result as taking the
-- maximum in the order chosen, because each order is total.
procedure tree_winner(sl: slice_t; moved_order: boolean; var node: node_t);
var skipped: boolean; better: boolean;
begin
  undefine node;
  node.found := false;
  for s: stream_t do
    if slice_of(s) = sl & !isundefined(captured[s].eligible) then
      skipped := captured[s].skipped;
      if !node.found then
        better := true;
      elsif key_above(captured[s].eligible, captured[s].priority, node.eligible, node.priority) then
        better := true;
      elsif !key_equal(captured[s].eligible, captured[s].priority, node.eligible, node.priority) then
        better := false;
      elsif moved_order & skipped != node.skipped then
        better := !skipped;
      else
        better := captured[s].rank < captured[node.stream].rank;
      end;
      if better then
        node.found := true;
        node.stream := s;
        node.eligible := captured[s].eligible;
        node.priority := captured[s].priority;
        node.skipped := skipped;
      end;
    end;
  end;
end;

-- T+4, which is T+10 of the previous pick: stage 2 takes the order that its grant selects
procedure tree_stage2();
begin
  for sl: slice_t do
    order[sl] := false;
    if TWO_ORDERS & !isundefined(grant_stream) then
      order[sl] := slice_of(grant_stream) = sl;
    end;
  end;
end;

-- the selection rule applied at once to every stream of the slice, with the
-- keys that the pick judges them by and the order from the present pointer
procedure check_selection(sl: slice_t; held_valid: boolean; held: stream_t);
var found: boolean; best: stream_t; best_eligible: boolean; best_priority: priority_t;
    s_eligible: boolean; s_priority: priority_t; take: boolean;
begin
  found := false;
  for s: stream_t do
    if slice_of(s) = sl then
      take := false;
      if held_valid & s = held then
        s_eligible := eligible_now(s);
        s_priority := engine[s].priority;
        take := true;
      elsif !isundefined(captured[s].eligible) then
        s_eligible := captured[s].eligible;
        s_priority := captured[s].priority;
        take := true;
      end;
      if take then
        judged[s] := s_eligible;
        if !found then
          found := true;
        elsif key_above(s_eligible, s_priority, best_eligible, best_priority) then
          found := true;
        elsif key_equal(s_eligible, s_priority, best_eligible, best_priority)
            & rank_of(s) < rank_of(best) then
          found := true;
        else
          take := false;
        end;
        if take then
          best := s;
          best_eligible := s_eligible;
          best_priority := s_priority;
        end;
      else
        judged[s] := false;
      end;
    end;
  end;

  if found & best_eligible then
    assert offer[sl].valid & offer[sl].stream = best
      "slice offer breaks the priority and rotating order";
  else
    assert !offer[sl].valid "slice offers a stream that is not eligible";
  end;
end;

-- T+6: tree result merged with the stream held over from the previous pick
procedure merge();
var held: stream_t; held_valid: boolean; held_eligible: boolean; held_wins: boolean;
    tree: array [slice_t] of node_t;
begin
  assert !grant_due "merge step runs before the previous pick has updated its winner";
  for sl: slice_t do
    if isundefined(order[sl]) then
      tree[sl].found := false;
    else
      tree_winner(sl, order[sl], tree[sl]);
    end;
    held_valid := !POST_SERVICE_RULE & offer[sl].valid;
    if held_valid then
      held := offer[sl].stream;
      held_eligible := eligible_now(held);
      assert pacing_open(held) = specified_pacing(held, gap_of(held))
        "held-over stream judged with the wrong pacing state";
      if !tree[sl].found then
        held_wins := true;
      elsif key_above(held_eligible, engine[held].priority, tree[sl].eligible, tree[sl].priority) then
        held_wins := true;
      elsif !key_equal(held_eligible, engine[held].priority, tree[sl].eligible, tree[sl].priority) then
        held_wins := false;
      elsif TWO_ORDERS then
        held_wins := !order[sl] & !tree[sl].skipped;
      else
        held_wins := rank_of(held) < rank_of(tree[sl].stream);
      end;
      if held_wins then
        offer[sl].valid := held_eligible;
        offer[sl].priority := engine[held].priority;
      end;
    else
      held := 0;
      held_wins := false;
    end;

    if !held_wins then
      offer[sl].valid := false;
      if tree[sl].found then
        offer[sl].valid := tree[sl].eligible;
        offer[sl].stream := tree[sl].stream;
        offer[sl].priority := tree[sl].priority;
      end;
    end;

    if !offer[sl].valid then
      undefine offer[sl].stream;
      undefine offer[sl].priority;
    end;

    if !POST_SERVICE_RULE then
      check_selection(sl, held_valid, held);
    end;
  end;
  undefine captured;
  undefine order;
  if WEIGHT != 0 | POST_SERVICE_RULE then
    undefine judged;
  end;
end;

-- T+1: frame tick at the engines
procedure frame_tick(round: boolean);
begin
  for s: stream_t do
    if engine[s].qos then
      if round then
        engine[s].remain := RESV;
      end;
      if engine[s].pace > 0 then
        engine[s].pace := engine[s].pace - 1;
      end;
    end;
    if engine[s].flits >= 1 then
      if engine[s].priority + WEIGHT > PRIORITY_MAX then
        engine[s].priority := PRIORITY_MAX;
      else
        engine[s].priority := engine[s].priority + WEIGHT;
      end;
    end;
  end;
end;

-- with equal priorities a stream that stays eligible is not passed over twice by one stream
procedure check_rotation();
var t: stream_t;
begin
  for s: stream_t do
    if !judged[s] then
      for u: stream_t do
        waits[s][u] := false;
      end;
    end;
  end;
  if !isundefined(grant_stream) then
    t := grant_stream;
    for s: stream_t do
      if s != t & slice_of(s) = slice_of(t) & judged[s] then
        assert !waits[s][t] "stream passed over twice while eligible";
        waits[s][t] := true;
      end;
    end;
    for u: stream_t do
      waits[t][u] := false;
    end;
  end;
  undefine judged;
end;

-- T+8 of the previous pick, and T+2 of this one
procedure top_pick_and_capture(control: boolean);
var winner_found: boolean; winner: slice_t; someone: boolean; pending: boolean;
    charged: boolean; next_distance: interval_t;
begin
  someone := control;
  winner_found := false;
  for sl: slice_t do
    if offer[sl].valid then
      someone := true;
      if !winner_found then
        winner := sl;
        winner_found := true;
      elsif offer[sl].priority > offer[winner].priority
          | (offer[sl].priority = offer[winner].priority & slice_rank(sl) < slice_rank(winner)) then
        winner := sl;
      end;
    end;
  end;

  if !isundefined(work_due) then
    assert !work_due | someone "a pick with an eligible stream serves nobody";
  end;

  grant_due := true;
  if winner_found & !control then
    grant_stream := offer[winner].stream;
    top_pointer := winner;
    assert specified_eligible(grant_stream, false, gap_of(grant_stream))
      "served stream is not eligible on its true state";
  else
    undefine grant_stream;
  end;

  if WEIGHT = 0 & !POST_SERVICE_RULE & !isundefined(judged[0]) then
    check_rotation();
  end;

  work_due := false;
  for s: stream_t do
    charged := !isundefined(grant_stream) & grant_stream = s;
    if !paced(s) then
      next_distance := 1;
    elsif charged then
      next_distance := 1;
      distance[s] := 1;
    elsif distance[s] < engine[s].interval then
      next_distance := distance[s] + 1;
      distance[s] := next_distance;
    else
      next_distance := distance[s];
    end;
    if specified_eligible(s, charged, next_distance) then
      work_due := true;
    end;

    pending := offer[slice_of(s)].valid & offer[slice_of(s)].stream = s;
    if !pending then
      captured[s].eligible := eligible_now(s);
      captured[s].priority := engine[s].priority;
      captured[s].rank := rank_of(s);
      captured[s].skipped := false;
      if offer[slice_of(s)].valid then
        captured[s].skipped := captured[s].rank < rank_of(offer[slice_of(s)].stream);
      end;
      assert pacing_open(s) = specified_pacing(s, next_distance)
        "stream judged with the wrong pacing state";
    elsif POST_SERVICE_RULE then
      captured[s].eligible := eligible_after_service(s);
      captured[s].priority := 0;
      captured[s].rank := rank_of(s);
      captured[s].skipped := false;
    end;
  end;
end;

-- a flit enters its slot
procedure store_flit(s: stream_t);
var k: slot_t;
begin
  k := engine[s].write_slot;
  assert engine[s].slot[k] = FREE "slot written while its old flit is still unread";
  engine[s].slot[k] := FULL;
  engine[s].write_slot := (k + 1) % FLIT_SLOTS;
  engine[s].flits := engine[s].flits + 1;
end;

-- payload beats, and at R+5 the end of the read with the refill that waited for it
procedure read_beats();
var s: stream_t;
begin
  for sl: slice_t do
    if reader[sl].active then
      s := reader[sl].stream;
      assert engine[s].slot[reader[sl].slot] = READING "a read returns data that its flit did not write";
      if reader[sl].beat < 4 then
        reader[sl].beat := reader[sl].beat + 1;
      end;
    end;
  end;
  if phase = 4 then
    for sl: slice_t do
      if reader[sl].active then
        s := reader[sl].stream;
        assert reader[sl].beat = 4 "read ended before its last beat";
        engine[s].slot[reader[sl].slot] := FREE;
        if hold[sl].active then
          assert hold[sl].stream = s & engine[s].write_slot = reader[sl].slot
            "held refill waits for another slot";
          store_flit(s);
          hold[sl].active := false;
          undefine hold[sl].stream;
        end;
        reader[sl].active := false;
        undefine reader[sl].stream;
        undefine reader[sl].slot;
        undefine reader[sl].beat;
      end;
    end;
  end;
end;

-- slots are numbered from the stream's read pointer, so a started read moves
-- every slot number down by one; this only removes symmetric states
procedure renumber_slots(s: stream_t);
var first: slot_state_t;
begin
  first := engine[s].slot[0];
  for k: slot_t do
    if k < FLIT_SLOTS - 1 then
      engine[s].slot[k] := engine[s].slot[k + 1];
    end;
  end;
  engine[s].slot[FLIT_SLOTS - 1] := first;
  engine[s].write_slot := (engine[s].write_slot + FLIT_SLOTS - 1) % FLIT_SLOTS;
  for sl: slice_t do
    if reader[sl].active & reader[sl].stream = s then
      reader[sl].slot := (reader[sl].slot + FLIT_SLOTS - 1) % FLIT_SLOTS;
    end;
  end;
end;

-- T+11: winner's state updated, its slot credit returned and its read started
procedure update_winner();
var s: stream_t; sl: slice_t; k: slot_t;
begin
  if !isundefined(grant_stream) then
    s := grant_stream;
    sl := slice_of(s);
    assert offer[sl].valid & offer[sl].stream = s "grant for a stream that its slice did not offer";
    assert engine[s].flits >= 1 "served with no flit";
    assert engine[s].credits >= 1 "served with no credit";
    assert !engine[s].qos | engine[s].remain >= 1 "QOS stream served with no remainder";
    engine[s].flits := engine[s].flits - 1;
    engine[s].credits := engine[s].credits - 1;
    if engine[s].qos then
      engine[s].remain := engine[s].remain - 1;
      engine[s].pace := engine[s].interval - 1;
    end;
    engine[s].priority := 0;
    pointer[sl] := local_of(s);

    assert !reader[sl].active "second read in flight in one slice";
    k := 0;
    -- slot 0 is the read pointer
    assert engine[s].slot[k] != READING "slot read twice";
    assert engine[s].slot[k] = FULL "read of an empty slot";
    engine[s].slot[k] := READING;
    engine[s].host_credits := engine[s].host_credits + 1;
    reader[sl].active := true;
    reader[sl].stream := s;
    reader[sl].slot := k;
    renumber_slots(s);
    reader[sl].beat := 0;
    served[s] := true;
  end;
  grant_due := false;
  undefine grant_stream;
end;

-- a host flit, sent against a slot credit
procedure host_write(s: stream_t);
var sl: slice_t;
begin
  sl := slice_of(s);
  engine[s].host_credits := engine[s].host_credits - 1;
  if REFILL_HOLD & engine[s].slot[engine[s].write_slot] = READING then
    hold[sl].active := true;
    hold[sl].stream := s;
  else
    store_flit(s);
  end;
end;

-- a credit return may meet the service that takes the counter's last credit
function charged_at_edge(s: stream_t): boolean;
begin
  if phase = 5 & !isundefined(grant_stream) then
    return grant_stream = s;
  end;
  return false;
end;

-- stream classes of each run: 0 is a best-effort stream, 1 to 3 a QOS stream with that pace interval
function class_of(run: run_t; s: stream_t): class_t;
begin
  if MIXES = 1 then
    return 0;
  elsif run = 0 then
    if s = 1 then return 0; end;
    return 2;
  elsif run = 1 then
    if s = 1 then return 2; end;
    return 3;
  elsif run = 2 then
    return 1;
  elsif run = 3 then
    if s = 0 then return 0; end;
    if s = 1 then return 3; end;
    return 1;
  elsif run = 4 then
    if s = 0 then return 2; end;
    if s = 1 then return 3; end;
    return 0;
  end;
  return 0;
end;

ruleset run: run_t do
startstate "core reset released"
var class: class_t;
begin
  phase := 0;
  for s: stream_t do
    class := class_of(run, s);
    engine[s].qos := class != 0;
    if engine[s].qos then
      engine[s].interval := class;
      engine[s].remain := RESV;
      engine[s].pace := 0;
    else
      undefine engine[s].interval;
      undefine engine[s].remain;
      undefine engine[s].pace;
    end;
    engine[s].flits := 0;
    engine[s].credits := 0;
    engine[s].priority := 0;
    for k: slot_t do
      engine[s].slot[k] := FREE;
    end;
    engine[s].write_slot := 0;
    engine[s].host_credits := FLIT_SLOTS;
    if paced(s) then
      distance[s] := engine[s].interval;
    else
      undefine distance[s];
    end;
    served[s] := false;
    for u: stream_t do
      if WEIGHT = 0 & !POST_SERVICE_RULE then
        waits[s][u] := false;
      else
        undefine waits[s][u];
      end;
    end;
  end;
  undefine captured;
  undefine order;
  undefine judged;
  for sl: slice_t do
    offer[sl].valid := false;
    undefine offer[sl].stream;
    undefine offer[sl].priority;
    pointer[sl] := slice_size(sl) - 1;
    reader[sl].active := false;
    undefine reader[sl].stream;
    undefine reader[sl].slot;
    undefine reader[sl].beat;
    hold[sl].active := false;
    undefine hold[sl].stream;
  end;
  top_pointer := SLICES - 1;
  grant_due := false;
  undefine grant_stream;
  undefine work_due;
end;
end;

ruleset credit_in: stream_input_t; write_in: stream_input_t; round: boolean; control: boolean do
  rule "core_clk edge"
    (credit_in = STREAMS | engine[credit_in].credits < CREDIT_MAX | charged_at_edge(credit_in))
    & (write_in = STREAMS | (engine[write_in].host_credits >= 1 & !hold[slice_of(write_in)].active))
    & (!round | phase = 1)
    & (!control | (phase = 2 & CONTROL_FLITS))
  ==>
  begin
    for s: stream_t do
      served[s] := false;
    end;

    read_beats();
    if phase = 0 then
      merge();
    elsif phase = 1 then
      frame_tick(round);
    elsif phase = 2 then
      top_pick_and_capture(control);
    elsif phase = 4 then
      tree_stage2();
    elsif phase = 5 then
      update_winner();
    end;

    if credit_in != STREAMS then
      engine[credit_in].credits := engine[credit_in].credits + 1;
    end;
    if write_in != STREAMS then
      host_write(write_in);
    end;

    phase := (phase + 1) % 6;
  end;
end;

-- properties

ruleset s: stream_t do
  invariant "flit count matches the stored slots"
    engine[s].flits = count_slots(s, FULL);

  invariant "slot credits are conserved"
    engine[s].host_credits + held_refills(s) + engine[s].flits = FLIT_SLOTS;

  invariant "host holds no more slot credits than the stream has slots"
    engine[s].host_credits <= FLIT_SLOTS;

  invariant "a slot is marked as read only while its read is in progress"
    count_slots(s, READING) = reads_of(s);

  liveness "every stream can be served again"
    served[s];
end;
