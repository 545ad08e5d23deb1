-- =============================================================================
-- read_link.m : read link messages between block and fabric
-- =============================================================================

const
  SLOTS        : 3;
  RD_CREDITS   : 2;
  ROWS         : 1;
  BEATS        : 3 * ROWS;
  RESETS       : 1;

  -- variants, set by model.mk
  FABRIC_RESET : true;
  CREDIT_RESET : RD_CREDITS;

type
  slot_id      : 0 .. SLOTS - 1;
  beat_count   : 0 .. BEATS;
  credit_count : 0 .. RD_CREDITS;
  reset_count  : 0 .. RESETS;
  slot_state   : enum { FREE, REQUESTED, COMPLETE };

  slot_entry : record
    state    : slot_state;
    received : beat_count;
  end;

  -- the epoch is model-only and toggles at every grant of a tag, so a beat
  -- of an earlier request for the same tag can be told apart
  tagged : record
    valid : boolean;
    epoch : boolean;
  end;

  burst : record
    remaining : beat_count;
    sent      : beat_count;
    epoch     : boolean;
  end;

var
  -- block
  slot         : array [slot_id] of slot_entry;
  credits      : credit_count;

  -- wires
  request_wire : array [slot_id] of tagged;
  credit_wire  : credit_count;

  -- fabric
  fabric_queue : array [slot_id] of tagged;
  fabric_burst : array [slot_id] of burst;

  -- model only
  epoch        : array [slot_id] of boolean;
  resets_left  : reset_count;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function queued_count() : credit_count;
var count : 0 .. SLOTS;
begin
  count := 0;
  for s : slot_id do
    if fabric_queue[s].valid then
      count := count + 1;
    end;
  end;
  if count > RD_CREDITS then
    error "fabric queue holds more than RD_CREDITS requests";
  end;
  return count;
end;

function wire_count() : 0 .. SLOTS;
var count : 0 .. SLOTS;
begin
  count := 0;
  for s : slot_id do
    if request_wire[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_flight(s : slot_id) : boolean;
begin
  return request_wire[s].valid | fabric_queue[s].valid
         | fabric_burst[s].remaining > 0;
end;

procedure clear_slot(s : slot_id);
begin
  slot[s].state := FREE;
  undefine slot[s].received;
end;

procedure clear_burst(s : slot_id);
begin
  fabric_burst[s].remaining := 0;
  undefine fabric_burst[s].sent;
  undefine fabric_burst[s].epoch;
end;

procedure clear_tagged(var t : tagged);
begin
  t.valid := false;
  undefine t.epoch;
end;

procedure reset_link();
begin
  for s : slot_id do
    clear_slot(s);
    clear_tagged(request_wire[s]);
  end;
  credits := CREDIT_RESET;
  credit_wire := 0;
  if FABRIC_RESET then
    for s : slot_id do
      clear_tagged(fabric_queue[s]);
      clear_burst(s);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset released"
begin
  for s : slot_id do
    clear_slot(s);
    clear_tagged(request_wire[s]);
    clear_tagged(fabric_queue[s]);
    clear_burst(s);
    epoch[s] := false;
  end;
  credits := RD_CREDITS;
  credit_wire := 0;
  resets_left := RESETS;
end;

-- -----------------------------------------------------------------------------
-- Block
-- -----------------------------------------------------------------------------

-- allocator grant, lowest free slot
ruleset s : slot_id do
  rule "grant"
    slot[s].state = FREE
    & (forall i : slot_id do i >= s | slot[i].state != FREE end)
    & credits > 0
  ==>
  begin
    assert !in_flight(s) "slot reused while its beats can still arrive";
    epoch[s] := !epoch[s];
    slot[s].state := REQUESTED;
    slot[s].received := 0;
    credits := credits - 1;
    request_wire[s].valid := true;
    request_wire[s].epoch := epoch[s];
  end;
endruleset;

-- response writer, one beat
ruleset s : slot_id do
  rule "beat"
    fabric_burst[s].remaining > 0
  ==>
  begin
    if slot[s].state != REQUESTED then
      error "beat for a slot that is not REQUESTED";
    end;
    assert fabric_burst[s].epoch = epoch[s] "beat of an earlier request";
    assert fabric_burst[s].sent = slot[s].received "beat out of order";

    fabric_burst[s].sent := fabric_burst[s].sent + 1;
    fabric_burst[s].remaining := fabric_burst[s].remaining - 1;
    if fabric_burst[s].remaining = 0 then
      clear_burst(s);
    end;

    slot[s].received := slot[s].received + 1;
    if slot[s].received = BEATS then
      slot[s].state := COMPLETE;
    end;
  end;
endruleset;

-- credit pulse
rule "credit"
  credit_wire > 0
==>
begin
  if credits = RD_CREDITS then
    error "credit with the counter at RD_CREDITS";
  end;
  credits := credits + 1;
  credit_wire := credit_wire - 1;
end;

-- lane run done, slot freed
ruleset s : slot_id do
  rule "release"
    slot[s].state = COMPLETE
  ==>
  begin
    clear_slot(s);
  end;
endruleset;

-- core reset, fabric end included
rule "rst_n"
  resets_left > 0
==>
begin
  reset_link();
  resets_left := resets_left - 1;
end;

-- -----------------------------------------------------------------------------
-- Fabric
-- -----------------------------------------------------------------------------

-- request enters the fabric queue
ruleset s : slot_id do
  rule "accept"
    request_wire[s].valid
  ==>
  begin
    if queued_count() = RD_CREDITS then
      error "request with the fabric queue full";
    end;
    assert !fabric_queue[s].valid "tag already queued at the fabric";
    fabric_queue[s] := request_wire[s];
    clear_tagged(request_wire[s]);
  end;
endruleset;

-- request leaves the queue, credit returned
ruleset s : slot_id do
  rule "take"
    fabric_queue[s].valid
  ==>
  begin
    assert fabric_burst[s].remaining = 0 "two bursts for one tag";
    fabric_burst[s].remaining := BEATS;
    fabric_burst[s].sent := 0;
    fabric_burst[s].epoch := fabric_queue[s].epoch;
    clear_tagged(fabric_queue[s]);
    credit_wire := credit_wire + 1;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "credits conserved"
  credits + wire_count() + queued_count() + credit_wire = RD_CREDITS;

invariant "requested slot has its beats in flight"
  forall s : slot_id do
    slot[s].state != REQUESTED | in_flight(s)
  end;

invariant "idle slot has nothing in flight"
  forall s : slot_id do
    slot[s].state = REQUESTED | !in_flight(s)
  end;

-- reset budget spent, so the reset cannot be what drains the link
liveness "every request completes"
  resets_left = 0
  & credits = RD_CREDITS
  & (forall s : slot_id do slot[s].state != REQUESTED end);

cover "all credits spent with a slot free"
  credits = 0 & (exists s : slot_id do slot[s].state = FREE end);

cover "beats of two tags interleaved"
  exists a : slot_id do exists b : slot_id do
    a != b & fabric_burst[a].remaining > 0 & fabric_burst[b].remaining > 0
    & fabric_burst[a].sent > 0 & fabric_burst[b].sent > 0
  end end;
