-- link credit exchange of one stream between its engine and the link partner

const
  SLOTS: 3;
  -- partner returns credits only once the block is live after a core reset
  PARTNER_WAITS_FOR_LIVE: true;
  -- a core reset also resets the link, dropping frames and returns in flight
  LINK_RESET_WITH_CORE: true;

type
  credit_t: 0..SLOTS;
  count_t: 1..SLOTS;
  slot_t: scalarset(SLOTS);
  queue_t: 0..SLOTS - 1;
  slot_state_t: enum { FREE, HELD };

var
  -- engine
  live: boolean;
  enable: boolean;
  backlog: boolean;
  offered: boolean;
  credits: credit_t;

  -- link
  frames: credit_t;
  returns: array [queue_t] of count_t;
  return_count: credit_t;

  -- partner
  buffer: array [slot_t] of slot_state_t;
  owed: credit_t;

  -- observation only
  served: boolean;
  quiet: boolean;

function held_slots(): credit_t;
var n: credit_t;
begin
  n := 0;
  for i: slot_t do
    if buffer[i] = HELD then
      n := n + 1;
    end;
  end;
  return n;
end;

function returned_credits(): 0..SLOTS * SLOTS;
var n: 0..SLOTS * SLOTS;
begin
  n := 0;
  for i: queue_t do
    if i < return_count then
      n := n + returns[i];
    end;
  end;
  return n;
end;

procedure pop_return();
begin
  for i: queue_t do
    if i + 1 < return_count then
      returns[i] := returns[i + 1];
    end;
  end;
  return_count := return_count - 1;
  undefine returns[return_count];
end;

startstate "core reset released"
begin
  live := true;
  enable := false;
  backlog := false;
  offered := false;
  credits := 0;
  frames := 0;
  undefine returns;
  return_count := 0;
  for i: slot_t do
    buffer[i] := FREE;
  end;
  owed := SLOTS;
  served := false;
  quiet := false;
end;

-- software

rule "stream enabled"
  live & !enable
==>
begin
  served := false;
  enable := true;
end;

rule "stream disabled"
  live & enable & !quiet
==>
begin
  served := false;
  enable := false;
  backlog := false;
end;

rule "disturbances end"
  live & enable & !quiet
==>
begin
  served := false;
  quiet := true;
end;

-- host and scheduler

rule "flit stored"
  live & enable & !backlog
==>
begin
  served := false;
  backlog := true;
end;

rule "pick captures stream"
  live & enable & backlog & credits >= 1 & !offered
==>
begin
  served := false;
  offered := true;
end;

ruleset more: boolean do
  rule "pick serves stream"
    offered
  ==>
  begin
    assert credits >= 1 "stream served without a credit";
    credits := credits - 1;
    frames := frames + 1;
    offered := false;
    if backlog then
      backlog := more;
    end;
    served := true;
  end;
end;

rule "pick serves another stream"
  offered
==>
begin
  served := false;
  offered := false;
end;

-- partner

ruleset i: slot_t do
  rule "frame stored at partner"
    frames > 0 & buffer[i] = FREE
  ==>
  begin
    served := false;
    frames := frames - 1;
    buffer[i] := HELD;
  end;

  rule "partner frees slot"
    buffer[i] = HELD
  ==>
  begin
    served := false;
    buffer[i] := FREE;
    owed := owed + 1;
  end;
end;

rule "frame arrives at a full buffer"
  frames > 0 & held_slots() = SLOTS
==>
begin
  error "partner receive buffer overflow";
end;

ruleset count: count_t do
  rule "partner returns credits"
    owed >= count & return_count < SLOTS & (live | !PARTNER_WAITS_FOR_LIVE)
  ==>
  begin
    served := false;
    owed := owed - count;
    returns[return_count] := count;
    return_count := return_count + 1;
  end;
end;

-- engine

rule "credit return arrives"
  return_count > 0
==>
var count: count_t;
begin
  served := false;
  count := returns[0];
  pop_return();
  if !live then
    error "credit return arrives while the block is in reset and is lost";
  end;
  if credits + count > SLOTS then
    error "credit counter exceeds the partner buffer";
  end;
  credits := credits + count;
end;

rule "core reset asserted"
  live & !quiet
==>
begin
  served := false;
  live := false;
  enable := false;
  backlog := false;
  offered := false;
  credits := 0;
  if LINK_RESET_WITH_CORE then
    frames := 0;
    undefine returns;
    return_count := 0;
    owed := SLOTS - held_slots();
  end;
end;

rule "core reset released"
  !live
==>
begin
  served := false;
  live := true;
end;

-- properties

invariant "credit conservation"
  credits + frames + held_slots() + returned_credits() + owed = SLOTS;

invariant "no pick without a credit"
  offered -> credits >= 1;

liveness "backlogged stream served"
  served;
