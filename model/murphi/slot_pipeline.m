-- =============================================================================
-- slot_pipeline.m : window slots, allocator, writes and lane runs
-- =============================================================================

const
  SLOTS             : 3;
  ENTRIES           : 2;
  CAMERAS           : 2;
  POSITIONS         : 2;
  RD_CREDITS        : 2;
  BEATS             : 3;
  WORDS             : 2 * BEATS;
  BANKS             : 4;
  QUEUE_DEPTH       : 2;
  RUN_READS         : 2;
  REQUEST_DEPTH     : ENTRIES + CAMERAS;

  -- The drain check (liveness) runs with a budget of tiles, because its proof
  -- is too slow on the unlimited state space. Safety runs without one.
  TILE_LIMIT        : false;
  TILE_BUDGET       : 4;

  -- A0 never binds, B0 uses 2 at this size
  OUTSTANDING_LIMIT : SLOTS + 1;

  -- lanes stall while a queue has this many free entries or fewer
  STALL_FREE        : 1;

  -- deliberately wrong variants, set by model.mk
  COMPLETE_AT_LAST_BEAT     : false;
  COMPLETE_AT_LAST_FLAG     : false;
  DISCARD_FREE_AT_LAST_BEAT : false;
  PICK_WITHOUT_GRANT        : false;
  LATE_COUNT_FLAG           : false;

  -- The register invariants fail one cycle before the wrong grant that they
  -- lead to. A wrong variant can switch them off to show that grant.
  CHECK_REGISTERS           : true;

type
  slot_id      : 0 .. SLOTS - 1;
  entry_id     : 0 .. ENTRIES - 1;
  camera_id    : scalarset (CAMERAS);
  position     : 0 .. POSITIONS - 1;
  bank_id      : 0 .. BANKS - 1;
  beat_count   : 0 .. BEATS;
  word_count   : 0 .. WORDS;
  credit_count : 0 .. RD_CREDITS;
  occupancy    : 0 .. QUEUE_DEPTH;
  read_count   : 0 .. RUN_READS;
  slot_count   : 0 .. SLOTS;
  slot_state   : enum { FREE, REQUESTED, COMPLETE, IN_USE };

  -- fabric choice, SLOTS meaning none
  tag_choice    : 0 .. SLOTS;

  window_slot : record
    state     : slot_state;
    lookahead : boolean;
    discard   : boolean;
    entry     : entry_id;
    beats     : beat_count;
    pending   : word_count;
  end;

  tile_entry : record
    valid   : boolean;
    camera  : camera_id;
    pos     : position;
    latest  : boolean;
    slot    : slot_id;
  end;

  lookahead_record : record
    valid   : boolean;
    pos     : position;
    slot    : slot_id;
    entry   : entry_id;
    discard : boolean;
  end;

  request : record
    lookahead : boolean;
    entry     : entry_id;
    camera    : camera_id;
  end;

  queued_word : record
    slot : slot_id;
    last : boolean;
  end;

  write_queue : record
    count : occupancy;
    word  : array [0 .. QUEUE_DEPTH - 1] of queued_word;
  end;

var
  -- slots and tiles
  slot          : array [slot_id] of window_slot;
  entry         : array [entry_id] of tile_entry;
  camera_record : array [camera_id] of lookahead_record;

  -- allocator
  requests      : array [0 .. REQUEST_DEPTH - 1] of request;
  request_count    : 0 .. REQUEST_DEPTH;
  queue_waiting    : boolean;
  credits          : credit_count;
  credit_available : boolean;
  free_slot        : tag_choice;
  any_free         : boolean;
  outstanding      : slot_count;
  outstanding_full : boolean;
  req_wire         : tag_choice;

  -- response writer
  queue         : array [bank_id] of write_queue;

  -- scheduler and gather
  run_valid     : boolean;
  run_entry     : entry_id;
  run_slot      : slot_id;
  reads_left    : read_count;
  gather_valid  : boolean;

  -- fabric
  fabric_queued : array [slot_id] of boolean;
  fabric_beats  : array [slot_id] of beat_count;
  credit_wire   : boolean;

  -- model only
  tiles_left    : 0 .. TILE_BUDGET;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

procedure clear_slot(s : slot_id);
begin
  slot[s].state := FREE;
  undefine slot[s].lookahead;
  undefine slot[s].discard;
  undefine slot[s].entry;
  undefine slot[s].beats;
  undefine slot[s].pending;
end;

procedure clear_entry(e : entry_id);
begin
  entry[e].valid := false;
  undefine entry[e].camera;
  undefine entry[e].pos;
  undefine entry[e].latest;
  undefine entry[e].slot;
end;

procedure clear_record(c : camera_id);
begin
  camera_record[c].valid := false;
  undefine camera_record[c].pos;
  undefine camera_record[c].slot;
  undefine camera_record[c].entry;
  undefine camera_record[c].discard;
end;

function queued_words(s : slot_id) : word_count;
var count : word_count;
begin
  count := 0;
  for b : bank_id do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue[b].count then
        if queue[b].word[i].slot = s then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function fabric_holds(s : slot_id) : boolean;
begin
  return fabric_queued[s] | fabric_beats[s] > 0 | req_wire = s;
end;

function fabric_count() : slot_count;
var count : slot_count;
begin
  count := 0;
  for s : slot_id do
    if fabric_queued[s] then
      count := count + 1;
    end;
  end;
  return count;
end;

function slot_ready(e : entry_id) : boolean;
begin
  return entry[e].valid
         & !isundefined(entry[e].slot)
         & slot[entry[e].slot].state = COMPLETE;
end;

function lowest_free_slot() : tag_choice;
begin
  for s : slot_id do
    if slot[s].state = FREE then
      return s;
    end;
  end;
  return SLOTS;
end;

function any_slot_free() : boolean;
begin
  return exists s : slot_id do slot[s].state = FREE end;
end;

function lowest_free_entry() : 0 .. ENTRIES;
begin
  for e : entry_id do
    if !entry[e].valid then
      return e;
    end;
  end;
  return ENTRIES;
end;

function requested_count() : slot_count;
var count : slot_count;
begin
  count := 0;
  for s : slot_id do
    if slot[s].state = REQUESTED then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure push_tile_request(e : entry_id);
begin
  assert request_count < REQUEST_DEPTH "request queue overflow";
  requests[request_count].lookahead := false;
  requests[request_count].entry := e;
  request_count := request_count + 1;
end;

procedure push_lookahead_request(c : camera_id);
begin
  assert request_count < REQUEST_DEPTH "request queue overflow";
  requests[request_count].lookahead := true;
  requests[request_count].camera := c;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i := 0 to REQUEST_DEPTH - 2 do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure pop_word(b : bank_id);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < queue[b].count then
      queue[b].word[i] := queue[b].word[i + 1];
    end;
  end;
  queue[b].count := queue[b].count - 1;
  undefine queue[b].word[queue[b].count];
end;

procedure push_word(b : bank_id; s : slot_id; last : boolean);
begin
  if queue[b].count = QUEUE_DEPTH then
    error "bank write queue overflow";
  end;
  queue[b].word[queue[b].count].slot := s;
  queue[b].word[queue[b].count].last := last & COMPLETE_AT_LAST_FLAG;
  queue[b].count := queue[b].count + 1;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset released"
begin
  for s : slot_id do
    clear_slot(s);
    fabric_queued[s] := false;
    fabric_beats[s] := 0;
  end;
  for e : entry_id do
    clear_entry(e);
  end;
  for c : camera_id do
    clear_record(c);
  end;
  for b : bank_id do
    queue[b].count := 0;
    undefine queue[b].word;
  end;
  undefine requests;
  request_count := 0;
  queue_waiting := false;
  credits := RD_CREDITS;
  credit_available := true;
  free_slot := 0;
  any_free := true;
  outstanding := 0;
  outstanding_full := false;
  req_wire := SLOTS;
  run_valid := false;
  undefine run_entry;
  undefine run_slot;
  reads_left := 0;
  gather_valid := false;
  credit_wire := false;
  tiles_left := TILE_BUDGET;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

procedure cycle(header_valid : boolean; header_cam : camera_id;
                header_pos : position; take : tag_choice; beat : tag_choice;
                pick : entry_id);
var
  stall        : boolean;
  credit_in    : boolean;
  read_now     : boolean;
  last_read    : boolean;
  start_entry  : 0 .. ENTRIES;
  new_entry    : 0 .. ENTRIES;
  grant        : boolean;
  grant_slot   : tag_choice;
  lowest       : tag_choice;
  second       : tag_choice;
  finished     : entry_id;
  word         : 0 .. WORDS;
  left_count   : slot_count;
  bank_wrote   : boolean;
  flag_written : array [slot_id] of boolean;
  words_out    : array [slot_id] of word_count;
begin

  -- decisions from registered state
  stall := false;
  for b : bank_id do
    if QUEUE_DEPTH - queue[b].count <= STALL_FREE then
      stall := true;
    end;
  end;

  read_now := gather_valid;
  last_read := gather_valid & reads_left = 1;

  start_entry := ENTRIES;
  if !run_valid | last_read then
    if slot_ready(pick) then
      start_entry := pick;
    else
      for e : entry_id do
        if start_entry = ENTRIES & slot_ready(e) then
          start_entry := e;
        end;
      end;
    end;
  end;

  new_entry := ENTRIES;
  if header_valid then
    new_entry := lowest_free_entry();
    if TILE_LIMIT then
      tiles_left := tiles_left - 1;
    end;
  end;

  grant_slot := free_slot;
  grant := queue_waiting & any_free & credit_available & !outstanding_full;
  if grant then
    assert grant_slot != SLOTS "grant without a picked slot";
    if slot[grant_slot].state != FREE then
      error "tag granted while not FREE";
    end;
  end;

  left_count := 0;

  -- credit pulse
  credit_in := credit_wire;
  if credit_in then
    if credits = RD_CREDITS then
      error "credit with the counter at RD_CREDITS";
    end;
  end;

  -- fabric takes a request, then accepts the one on the wire
  credit_wire := false;
  if take != SLOTS then
    assert fabric_beats[take] = 0 "two bursts for one tag";
    fabric_queued[take] := false;
    fabric_beats[take] := BEATS;
    credit_wire := true;
  end;

  if req_wire != SLOTS then
    if fabric_count() = RD_CREDITS then
      error "request with the fabric queue full";
    end;
    assert !fabric_queued[req_wire] "tag already queued at the fabric";
    fabric_queued[req_wire] := true;
  end;

  -- response beat
  word := WORDS;
  if beat != SLOTS then
    if slot[beat].state != REQUESTED then
      error "beat for a slot that is not REQUESTED";
    end;
    assert slot[beat].beats = fabric_beats[beat] "beat out of order";
    word := 2 * (BEATS - slot[beat].beats);
    fabric_beats[beat] := fabric_beats[beat] - 1;
    slot[beat].beats := slot[beat].beats - 1;
  end;

  -- settled look-ahead records
  for c : camera_id do
    if camera_record[c].valid & !isundefined(camera_record[c].slot) then
      if !isundefined(camera_record[c].entry) then
        slot[camera_record[c].slot].lookahead := false;
        slot[camera_record[c].slot].entry := camera_record[c].entry;
        entry[camera_record[c].entry].slot := camera_record[c].slot;
        clear_record(c);
      elsif camera_record[c].discard then
        if slot[camera_record[c].slot].state = COMPLETE then
          clear_slot(camera_record[c].slot);
        else
          slot[camera_record[c].slot].discard := true;
        end;
        clear_record(c);
      end;
    end;
  end;

  -- gather read
  if read_now then
    assert slot[run_slot].state = IN_USE "lane run on a slot not IN_USE";
    assert slot[run_slot].entry = run_entry "lane run on another tile's slot";
    assert slot[run_slot].beats = 0 & slot[run_slot].pending = 0
      "lane run on a window not fully written";
    reads_left := reads_left - 1;
  end;

  -- run end, then look-ahead for the camera's next tile
  if last_read then
    finished := run_entry;
    clear_slot(run_slot);
    run_valid := false;
    undefine run_slot;
    undefine run_entry;
    if entry[finished].latest
       & (new_entry = ENTRIES | header_cam != entry[finished].camera)
       & !camera_record[entry[finished].camera].valid then
      camera_record[entry[finished].camera].valid := true;
      camera_record[entry[finished].camera].pos :=
        (entry[finished].pos + 1) % POSITIONS;
      camera_record[entry[finished].camera].discard := false;
      push_lookahead_request(entry[finished].camera);
    end;
    clear_entry(finished);
  end;

  -- run start
  if start_entry != ENTRIES then
    run_valid := true;
    run_entry := start_entry;
    run_slot := entry[start_entry].slot;
    reads_left := RUN_READS;
    slot[run_slot].state := IN_USE;
  end;

  -- bank writes on port 0, then the beat's two words
  for s : slot_id do
    flag_written[s] := false;
    words_out[s] := 0;
  end;
  bank_wrote := false;
  if !read_now then
    for b : bank_id do
      if queue[b].count > 0 then
        words_out[queue[b].word[0].slot] :=
          words_out[queue[b].word[0].slot] + 1;
        if queue[b].word[0].last then
          flag_written[queue[b].word[0].slot] := true;
        end;
        pop_word(b);
        bank_wrote := true;
      end;
    end;
  end;
  for s : slot_id do
    if words_out[s] > 0 & slot[s].state != FREE then
      slot[s].pending := slot[s].pending - words_out[s];
    end;
  end;

  if word != WORDS then
    push_word(word % BANKS, beat, false);
    push_word((word + 1) % BANKS, beat, word + 2 = WORDS);
    slot[beat].pending := slot[beat].pending + 2;
  end;

  -- slots leaving REQUESTED
  for s : slot_id do
    if slot[s].state = REQUESTED then
      if slot[s].beats = 0
         & (COMPLETE_AT_LAST_BEAT
            | (COMPLETE_AT_LAST_FLAG & flag_written[s])
            | (DISCARD_FREE_AT_LAST_BEAT & slot[s].discard)
            | slot[s].pending = 0) then
        left_count := left_count + 1;
        if slot[s].discard then
          clear_slot(s);
        else
          slot[s].state := COMPLETE;
        end;
      end;
    end;
  end;

  -- header capture
  if new_entry != ENTRIES then
    for e : entry_id do
      if entry[e].valid & entry[e].camera = header_cam then
        entry[e].latest := false;
      end;
    end;
    entry[new_entry].valid := true;
    entry[new_entry].camera := header_cam;
    entry[new_entry].pos := header_pos;
    entry[new_entry].latest := true;
    if camera_record[header_cam].valid
       & isundefined(camera_record[header_cam].entry)
       & !camera_record[header_cam].discard then
      if camera_record[header_cam].pos = header_pos then
        camera_record[header_cam].entry := new_entry;
      else
        camera_record[header_cam].discard := true;
        push_tile_request(new_entry);
      end;
    else
      push_tile_request(new_entry);
    end;
  end;

  -- lowest and second free slot of the next cycle, without the grant
  lowest := SLOTS;
  second := SLOTS;
  for s : slot_id do
    if slot[s].state = FREE then
      if lowest = SLOTS then
        lowest := s;
      elsif second = SLOTS then
        second := s;
      end;
    end;
  end;

  -- allocator grant
  req_wire := SLOTS;
  if grant then
    assert queued_words(grant_slot) = 0 & !fabric_holds(grant_slot)
      "slot reused while its words are queued or its beats can arrive";
    slot[grant_slot].state := REQUESTED;
    slot[grant_slot].discard := false;
    slot[grant_slot].beats := BEATS;
    slot[grant_slot].pending := 0;
    if requests[0].lookahead then
      slot[grant_slot].lookahead := true;
      camera_record[requests[0].camera].slot := grant_slot;
    else
      slot[grant_slot].lookahead := false;
      slot[grant_slot].entry := requests[0].entry;
      entry[requests[0].entry].slot := grant_slot;
    end;
    pop_request();
    req_wire := grant_slot;
  end;

  -- registered pick
  if grant & grant_slot = lowest & !PICK_WITHOUT_GRANT then
    free_slot := second;
  else
    free_slot := lowest;
  end;
  any_free := free_slot != SLOTS;

  -- counters and their flags
  queue_waiting := request_count > 0;

  if credit_in & !grant then
    credits := credits + 1;
  elsif grant & !credit_in then
    credits := credits - 1;
  end;
  credit_available := credits > 0;

  if LATE_COUNT_FLAG then
    outstanding_full := outstanding >= OUTSTANDING_LIMIT;
  end;
  outstanding := outstanding - left_count;
  if grant then
    outstanding := outstanding + 1;
  end;
  if !LATE_COUNT_FLAG then
    outstanding_full := outstanding >= OUTSTANDING_LIMIT;
  end;

  -- gather address for the next cycle
  gather_valid := run_valid & reads_left > 0 & !stall;
end;

-- take: the fabric takes that tag out of its queue. beat: the fabric sends a
-- beat of that tag. pick: the scheduler's choice when two entries are ready.

function choices_valid(take : tag_choice; beat : tag_choice; pick : entry_id)
  : boolean;
begin
  return (take = SLOTS | fabric_queued[take])
         & (beat = SLOTS | fabric_beats[beat] > 0)
         & (pick = 0 | slot_ready(pick));
end;

ruleset take : tag_choice; beat : tag_choice; pick : entry_id do
  rule "cycle"
    choices_valid(take, beat, pick)
  ==>
  var no_camera : camera_id;
  begin
    cycle(false, no_camera, 0, take, beat, pick);
  end;

  ruleset camera : camera_id; pos : position do
    rule "cycle with a header"
      choices_valid(take, beat, pick) & (!TILE_LIMIT | tiles_left > 0)
    ==>
    begin
      cycle(true, camera, pos, take, beat, pick);
    end;
  endruleset;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "free slot has no words queued and no beats to come"
  forall s : slot_id do
    slot[s].state != FREE | (queued_words(s) = 0 & !fabric_holds(s))
  end;

invariant "complete slot has every word written"
  forall s : slot_id do
    (slot[s].state != COMPLETE & slot[s].state != IN_USE)
    | (slot[s].beats = 0 & slot[s].pending = 0 & queued_words(s) = 0)
  end;

invariant "pending count matches the queues"
  forall s : slot_id do
    slot[s].state = FREE | slot[s].pending = queued_words(s)
  end;

invariant "outstanding count is the number of REQUESTED slots"
  outstanding = requested_count();

invariant "outstanding within the limit"
  requested_count() <= OUTSTANDING_LIMIT;

invariant "registered pick is the lowest free slot"
  !CHECK_REGISTERS | free_slot = lowest_free_slot();

invariant "any_free is set while a slot is FREE"
  !CHECK_REGISTERS | any_free = any_slot_free();

invariant "queue, credit and outstanding flags match their counts"
  !CHECK_REGISTERS
  | (queue_waiting = (request_count > 0)
     & credit_available = (credits > 0)
     & outstanding_full = (outstanding >= OUTSTANDING_LIMIT));

invariant "every busy slot has one owner"
  forall s : slot_id do
    slot[s].state = FREE
    | slot[s].discard
    | (exists e : entry_id do
         entry[e].valid & !isundefined(entry[e].slot) & entry[e].slot = s
       end)
    | (exists c : camera_id do
         camera_record[c].valid & !isundefined(camera_record[c].slot)
         & camera_record[c].slot = s
       end)
  end;

invariant "an entry holds at most its own slot"
  forall e : entry_id do
    !entry[e].valid | isundefined(entry[e].slot)
    | (slot[entry[e].slot].state != FREE
       & !slot[entry[e].slot].lookahead
       & slot[entry[e].slot].entry = e)
  end;

liveness "every request completes and every tile is run"
  !TILE_LIMIT
  | request_count = 0
  & !run_valid
  & (forall s : slot_id do
       slot[s].state = FREE | (slot[s].state = COMPLETE & slot[s].lookahead)
     end)
  & (forall e : entry_id do !entry[e].valid end);

cover "queue full while port 0 writes"
  !gather_valid & (exists b : bank_id do queue[b].count = QUEUE_DEPTH end);

cover "lanes stalled in a run"
  run_valid & reads_left > 0 & !gather_valid;

cover "every slot requested or the outstanding limit reached"
  outstanding = SLOTS | outstanding = OUTSTANDING_LIMIT;

cover "discarded slot waiting for its words"
  exists s : slot_id do
    slot[s].state = REQUESTED & slot[s].discard & slot[s].beats = 0
  end;

cover "look-ahead adopted before its grant"
  exists c : camera_id do
    camera_record[c].valid & isundefined(camera_record[c].slot)
    & !isundefined(camera_record[c].entry)
  end;
