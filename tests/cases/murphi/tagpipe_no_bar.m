-- deliberate test bug: the R stage is not barred from the bank of the oldest held write when the holding buffer is full
-- expect: write-holding buffer overflow
const
  TAGS: 4;
  TENANTS: 2;
  BANKS: 4;
  HOLD: 2;         -- write-holding buffer entries

type
  tag_t: 0..TAGS-1;
  tenant_t: 0..TENANTS-1;
  beat_t: 0..1;
  bank_t: 0..BANKS-1;
  hold_t: 0..HOLD-1;
  age_t: 0..TAGS-1;          -- position of a read among its tenant's reads
  size_t: 1..2;              -- beats of a read

  -- What the remote die returns, kept only for checking
  data_t: record
    tenant: tenant_t;
    age: age_t;
    beat: beat_t;
    last: boolean;
  end;

  context_t: record
    tenant: tenant_t;
    id: age_t;
  end;

  rx_t: record
    valid: boolean;
    tag: tag_t;
    beat: beat_t;
    data: data_t;
  end;

  slot_t: record
    valid: boolean;
    data: data_t;
  end;

  held_t: record
    tag: tag_t;
    beat: beat_t;
    data: data_t;
  end;

  rstage_t: record
    valid: boolean;
    tag: tag_t;
    last: boolean;
    tenant: tenant_t;        -- from the tag context
    id: age_t;               -- from the tag context
    data: data_t;
  end;

var
  -- TAGS
  free_tags: array [tag_t] of tag_t;      -- FIFO, oldest first
  free_count: 0..TAGS;
  busy: array [tag_t] of boolean;
  context: array [tag_t] of context_t;    -- tag-context regfile

  -- ORDER LISTS
  listed: array [tenant_t] of boolean;
  head: array [tenant_t] of tag_t;
  tail: array [tenant_t] of tag_t;
  head_beat: array [tenant_t] of beat_t;
  next_tag: array [tag_t] of tag_t;
  long_read: array [tag_t] of boolean;    -- size bit in flops beside the links

  -- RETURN BUFFER
  one_bank: boolean;                      -- stress start state
  rx: rx_t;
  stored: array [tag_t] of array [beat_t] of slot_t;
  hold: array [hold_t] of held_t;
  hold_count: 0..HOLD;
  rstage: rstage_t;
  ready: array [tenant_t] of boolean;     -- ready_beat() kept as state for a cheap guard

  -- REMOTE DIE AND CHECKER
  requested: array [tag_t] of array [beat_t] of boolean;
  reads: array [tenant_t] of 0..TAGS;     -- issued and not yet delivered
  next_beat: array [tenant_t] of beat_t;

-- BUFFER MAPPING

-- Storage is indexed by tag and beat, and the map only decides which beats
-- share a port. With four tags the entry {tag[6:2], beat} is just the beat.
function bank_of(tag: tag_t; beat: beat_t): bank_t;
begin
  if one_bank then
    return 0;
  end;
  return ((tag / 2 + beat) % 2) * 2 + tag % 2;
end;

function held_at(tag: tag_t; beat: beat_t): 0..HOLD;
begin
  for i: hold_t do
    if i < hold_count then
      if hold[i].tag = tag & hold[i].beat = beat then
        return i;
      end;
    end;
  end;
  return HOLD;
end;

function in_rx(tag: tag_t; beat: beat_t): boolean;
begin
  return rx.valid & rx.tag = tag & rx.beat = beat;
end;

-- R STAGE CANDIDATES

-- The next beat of a tenant can enter R from RX (bypass), from the holding
-- buffer or from its bank. A full holding buffer bars R from the bank of its
-- oldest entry, so that entry retires in this cycle.
function ready_beat(t: tenant_t): boolean;
var tag: tag_t;
var beat: beat_t;
begin
  if !listed[t] then
    return false;
  end;
  tag := head[t];
  beat := head_beat[t];
  if in_rx(tag, beat) | held_at(tag, beat) < HOLD then
    return true;
  end;
  if !stored[tag][beat].valid then
    return false;
  end;
  return true;
end;

procedure update_ready();
begin
  for t: tenant_t do
    ready[t] := ready_beat(t);
  end;
end;

function pick_allowed(pick: 0..TENANTS; stall: boolean): boolean;
begin
  if (rstage.valid & stall) | !(exists t: tenant_t do ready[t] end) then
    return pick = TENANTS;
  end;
  return pick < TENANTS & ready[pick];
end;

-- CHECKER

procedure deliver(var completed: boolean);
var t: tenant_t;
begin
  t := rstage.tenant;
  assert rstage.data.tenant = t "beat delivered with another tenant's ID";
  assert rstage.id = rstage.data.age "beat delivered with another read's ID";
  assert rstage.data.age = 0 "reads of a tenant delivered out of order";
  assert rstage.data.beat = next_beat[t] "beats of a read delivered out of order";
  assert rstage.last = rstage.data.last "tag released on the wrong beat";
  if rstage.data.last then
    next_beat[t] := 0;
  else
    next_beat[t] := 1;
  end;
  completed := rstage.data.last;
end;

procedure age_one(var age: age_t);
begin
  if age = 0 then
    error "beat or ID of a completed read still in the pipeline";
  end;
  age := age - 1;
end;

-- Ages count from the oldest read of a tenant, so they are renumbered when
-- that read completes. This keeps the state space free of wrapping counters.
procedure renumber(t: tenant_t);
begin
  reads[t] := reads[t] - 1;
  for g: tag_t do
    if busy[g] then
      if context[g].tenant = t then
        age_one(context[g].id);
      end;
    end;
  end;
  if rx.valid then
    if rx.data.tenant = t then
      age_one(rx.data.age);
    end;
  end;
  for g: tag_t do
    for beat: beat_t do
      if stored[g][beat].valid then
        if stored[g][beat].data.tenant = t then
          age_one(stored[g][beat].data.age);
        end;
      end;
    end;
  end;
  for i: hold_t do
    if i < hold_count then
      if hold[i].data.tenant = t then
        age_one(hold[i].data.age);
      end;
    end;
  end;
  if rstage.valid then
    if rstage.data.tenant = t then
      age_one(rstage.data.age);
    end;
    if rstage.tenant = t then
      if rstage.id = 0 then
        error "beat carries the ID of a completed read";
      end;
      rstage.id := rstage.id - 1;
    end;
  end;
end;

-- QUEUE HELPERS

procedure remove_held(i: hold_t);
begin
  for j: hold_t do
    if j >= i & j + 1 < hold_count then
      hold[j] := hold[j + 1];
    end;
  end;
  hold_count := hold_count - 1;
  undefine hold[hold_count];
end;

procedure pop_free(var tag: tag_t);
begin
  tag := free_tags[0];
  for i: tag_t do
    if i + 1 < free_count then
      free_tags[i] := free_tags[i + 1];
    end;
  end;
  free_count := free_count - 1;
  undefine free_tags[free_count];
end;

procedure push_free(tag: tag_t);
begin
  for i: tag_t do
    if i < free_count then
      assert free_tags[i] != tag "tag freed twice";
    end;
  end;
  free_tags[free_count] := tag;
  free_count := free_count + 1;
end;

-- RESET

-- At four tags a bank holds two beats, and filling the holding buffer takes
-- four beats of one bank, so the real map never fills it. The stress start
-- state puts every beat in bank 0 and issues for tenant 0 only, so that the
-- buffer fills and the barring rule is exercised.
ruleset stress: boolean do
startstate "reset"
begin
  one_bank := stress;
  undefine free_tags;
  undefine context;
  undefine head;
  undefine tail;
  undefine next_tag;
  undefine long_read;
  undefine rx;
  undefine stored;
  undefine hold;
  undefine rstage;
  for g: tag_t do
    free_tags[g] := g;
    busy[g] := false;
    requested[g][0] := false;
    requested[g][1] := false;
  end;
  free_count := TAGS;
  for t: tenant_t do
    listed[t] := false;
    head_beat[t] := 0;
    reads[t] := 0;
    next_beat[t] := 0;
  end;
  rx.valid := false;
  for g: tag_t do
    for beat: beat_t do
      stored[g][beat].valid := false;
    end;
  end;
  hold_count := 0;
  rstage.valid := false;
  update_ready();
end;
end;

-- ONE CLOCK CYCLE

ruleset issue_tenant: 0..TENANTS; issue_beats: size_t;
        return_tag: 0..TAGS; return_beat: beat_t;
        stall: boolean; pick: 0..TENANTS do

  rule "cycle"
    (issue_tenant = TENANTS -> issue_beats = 1) &
    (issue_tenant < TENANTS -> free_count > 0) &
    (one_bank -> issue_tenant = 0 | issue_tenant = TENANTS) &
    (return_tag = TAGS -> return_beat = 0) &
    (return_tag < TAGS -> requested[return_tag][return_beat]) &
    (stall -> rstage.valid) &
    pick_allowed(pick, stall)
  ==>
  var released: boolean;
  var released_tag: tag_t;
  var completed: boolean;
  var completed_tenant: tenant_t;
  var tag: tag_t;
  var beat: beat_t;
  var slot: 0..HOLD;
  var read_bank: 0..BANKS;
  var write_bank: 0..BANKS;
  var bypass: boolean;
  var to_hold: boolean;
  var retired: array [bank_t] of boolean;
  var i: 0..HOLD;
  begin
    -- R stage to the R register
    released := false;
    completed := false;
    if rstage.valid & !stall then
      completed_tenant := rstage.data.tenant;
      deliver(completed);
      if rstage.last then
        released := true;
        released_tag := rstage.tag;
      end;
      rstage.valid := false;
      undefine rstage.tag;
      undefine rstage.last;
      undefine rstage.tenant;
      undefine rstage.id;
      undefine rstage.data;
    end;

    -- Next beat into R, with a context read for every beat
    read_bank := BANKS;
    bypass := false;
    if pick < TENANTS then
      tag := head[pick];
      beat := head_beat[pick];
      rstage.valid := true;
      rstage.tag := tag;
      rstage.last := beat = 1 | !long_read[tag];
      rstage.tenant := context[tag].tenant;
      rstage.id := context[tag].id;
      slot := held_at(tag, beat);
      if in_rx(tag, beat) then
        bypass := true;
        rstage.data := rx.data;
      elsif slot < HOLD then
        rstage.data := hold[slot].data;
        remove_held(slot);
      else
        read_bank := bank_of(tag, beat);
        assert stored[tag][beat].valid "read of an empty buffer slot";
        rstage.data := stored[tag][beat].data;
        stored[tag][beat].valid := false;
        undefine stored[tag][beat].data;
      end;

      -- order list
      if rstage.last then
        if head[pick] = tail[pick] then
          listed[pick] := false;
          undefine head[pick];
          undefine tail[pick];
        else
          head[pick] := next_tag[tag];
        end;
        undefine next_tag[tag];
        head_beat[pick] := 0;
      else
        head_beat[pick] := 1;
      end;
    end;

    -- RX beat to its bank or to the holding buffer
    write_bank := BANKS;
    to_hold := false;
    if rx.valid & !bypass then
      if bank_of(rx.tag, rx.beat) = read_bank then
        to_hold := true;
      else
        write_bank := bank_of(rx.tag, rx.beat);
        assert !stored[rx.tag][rx.beat].valid "stored beat overwritten";
        stored[rx.tag][rx.beat].valid := true;
        stored[rx.tag][rx.beat].data := rx.data;
      end;
    end;

    -- Held writes retire into idle banks, oldest first
    for b: bank_t do
      retired[b] := false;
    end;
    i := 0;
    while i < hold_count do
      tag := hold[i].tag;
      beat := hold[i].beat;
      if bank_of(tag, beat) != read_bank & bank_of(tag, beat) != write_bank &
         !retired[bank_of(tag, beat)] then
        retired[bank_of(tag, beat)] := true;
        assert !stored[tag][beat].valid "stored beat overwritten";
        stored[tag][beat].valid := true;
        stored[tag][beat].data := hold[i].data;
        remove_held(i);
      else
        i := i + 1;
      end;
    end;

    if to_hold then
      if hold_count = HOLD then
        error "write-holding buffer overflow";
      end;
      hold[hold_count].tag := rx.tag;
      hold[hold_count].beat := rx.beat;
      hold[hold_count].data := rx.data;
      hold_count := hold_count + 1;
    end;

    -- Scheduler issues a read
    if issue_tenant < TENANTS then
      pop_free(tag);
      busy[tag] := true;
      context[tag].tenant := issue_tenant;
      context[tag].id := reads[issue_tenant];
      long_read[tag] := issue_beats = 2;
      requested[tag][0] := true;
      requested[tag][1] := issue_beats = 2;
      if listed[issue_tenant] then
        next_tag[tail[issue_tenant]] := tag;
      else
        listed[issue_tenant] := true;
        head[issue_tenant] := tag;
      end;
      tail[issue_tenant] := tag;
      reads[issue_tenant] := reads[issue_tenant] + 1;
    end;

    -- Remote die returns a beat into RX
    if return_tag < TAGS then
      rx.valid := true;
      rx.tag := return_tag;
      rx.beat := return_beat;
      rx.data.tenant := context[return_tag].tenant;
      rx.data.age := context[return_tag].id;
      rx.data.beat := return_beat;
      rx.data.last := return_beat = 1 | !long_read[return_tag];
      requested[return_tag][return_beat] := false;
    else
      rx.valid := false;
      undefine rx.tag;
      undefine rx.beat;
      undefine rx.data;
    end;

    -- Tag released after its last beat left R
    if released then
      push_free(released_tag);
      busy[released_tag] := false;
      undefine context[released_tag];
      undefine long_read[released_tag];
    end;
    if completed then
      renumber(completed_tenant);
    end;

    update_ready();
  end;

end;

-- OWNERSHIP

function tags_owned_once(): boolean;
var count: array [tag_t] of 0..TAGS * 3;
var free: array [tag_t] of boolean;
var walk: tag_t;
var ended: boolean;
begin
  for g: tag_t do
    count[g] := 0;
    free[g] := false;
  end;
  for i: tag_t do
    if i < free_count then
      count[free_tags[i]] := count[free_tags[i]] + 1;
      free[free_tags[i]] := true;
    end;
  end;
  for t: tenant_t do
    if listed[t] then
      walk := head[t];
      ended := false;
      for step: tag_t do
        if !ended then
          count[walk] := count[walk] + 1;
          if walk = tail[t] then
            ended := true;
          else
            walk := next_tag[walk];
          end;
        end;
      end;
      if !ended then
        return false;
      end;
    end;
  end;
  if rstage.valid then
    if rstage.last then
      count[rstage.tag] := count[rstage.tag] + 1;
    end;
  end;
  for g: tag_t do
    if count[g] != 1 | busy[g] = free[g] then
      return false;
    end;
  end;
  return true;
end;

invariant "a tag is free, on one list or draining"
  tags_owned_once();

-- DATA

function beats_in_one_place(): boolean;
var count: array [tag_t] of array [beat_t] of 0..5;
begin
  for g: tag_t do
    for beat: beat_t do
      count[g][beat] := 0;
      if requested[g][beat] then
        count[g][beat] := count[g][beat] + 1;
      end;
      if stored[g][beat].valid then
        count[g][beat] := count[g][beat] + 1;
        if !busy[g] then
          return false;
        end;
      end;
    end;
  end;
  if rx.valid then
    count[rx.tag][rx.beat] := count[rx.tag][rx.beat] + 1;
  end;
  for i: hold_t do
    if i < hold_count then
      count[hold[i].tag][hold[i].beat] := count[hold[i].tag][hold[i].beat] + 1;
    end;
  end;
  if rstage.valid then
    count[rstage.tag][rstage.data.beat] := count[rstage.tag][rstage.data.beat] + 1;
  end;
  for g: tag_t do
    for beat: beat_t do
      if count[g][beat] > 1 then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "a beat is in one place at most, and only for a busy tag"
  beats_in_one_place();

-- PROGRESS

-- Issues, returns and retirements are bounded by the tags, so a read that can
-- never be delivered leads to a state that only stutters. The verifier's
-- deadlock check therefore stands for "every read is delivered". A liveness
-- property saying the same costs three times the run time.

cover "holding buffer full"
  hold_count = HOLD;

cover "beats of two reads interleave on R"
  rstage.valid & !rstage.last &
  (exists t: tenant_t do t != rstage.tenant & head_beat[t] = 1 end);
