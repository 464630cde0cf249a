const
  TAGS: 4;
  TENANTS: 2;
  BANKS: 4;
  SKID: 3;         -- behind the R register

type
  tag_t: 0..TAGS-1;
  tenant_t: 0..TENANTS-1;
  beat_t: 0..1;
  bank_t: 0..BANKS-1;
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

  issue_t: record            -- qos_tx register, the cycle after a pick
    valid: boolean;
    tag: tag_t;
    tenant: tenant_t;
    two: boolean;
  end;

  beat_reg_t: record         -- RX register and holding buffer
    valid: boolean;
    tag: tag_t;
    beat: beat_t;
    data: data_t;
  end;

  slot_t: record             -- a bank entry whose beat R has not read yet
    valid: boolean;
    data: data_t;
  end;

  take_t: record
    valid: boolean;
    pass: boolean;           -- the RX beat of the pick cycle
    held: boolean;           -- late beat copied from the holding buffer at its pick
    tag: tag_t;
    beat: beat_t;
    last: boolean;
  end;

  stage_t: record
    valid: boolean;
    tag: tag_t;
    last: boolean;
    tenant: tenant_t;        -- from the tag context
    id: age_t;               -- from the tag context
    data: data_t;
  end;

  release_t: record
    valid: boolean;
    tag: tag_t;
  end;

  arrived_t: array [beat_t] of boolean;

  list_t: record
    head_valid: boolean;
    head: tag_t;
    head_two: boolean;
    head_arrived: arrived_t;
    second_valid: boolean;
    second: tag_t;
    second_two: boolean;
    second_arrived: arrived_t;
    third_valid: boolean;
    third: tag_t;
    tail: tag_t;
    taken: boolean;          -- head taken for the last time in the last cycle
  end;

var
  -- FREE MAP AND TAG CONTEXT
  free: array [tag_t] of boolean;
  offer_valid: boolean;
  offer: tag_t;
  issue: issue_t;
  context: array [tag_t] of context_t;
  two_of_tag: array [tag_t] of boolean;

  -- ORDER LISTS
  list: array [tenant_t] of list_t;
  link: array [tag_t] of tag_t;
  next_beat: array [tenant_t] of beat_t;  -- qos_rout

  -- RETURN BUFFER
  one_bank: boolean;                      -- stress start state
  rx: beat_reg_t;
  present: array [tag_t] of arrived_t;
  bank: array [tag_t] of array [beat_t] of slot_t;
  hold: beat_reg_t;

  -- R STAGE AND OUTPUT
  take: take_t;
  stage: stage_t;
  release: release_t;
  skid: 0..SKID;                          -- skid entries in use
  slice_ready: boolean;                   -- noc_r_ready, registered
  last_winner: tenant_t;
  late: boolean;                          -- the RX beat lost its pick to a probe
  late_tenant: tenant_t;
  copy: beat_reg_t;                       -- stage register loaded at a late pick

  -- REMOTE DIE AND CHECKER
  requested: array [tag_t] of arrived_t;
  reads: array [tenant_t] of 0..TAGS;     -- issued and not yet delivered
  expect_beat: array [tenant_t] of beat_t;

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

-- HEADS AS THE R STAGE SEES THEM

-- For one cycle after a head is taken for the last time, the second entry
-- stands in for it while the list moves.
function view_valid(t: tenant_t): boolean;
begin
  if list[t].taken then
    return list[t].second_valid;
  end;
  return list[t].head_valid;
end;

function view_tag(t: tenant_t): tag_t;
begin
  if list[t].taken then
    return list[t].second;
  end;
  return list[t].head;
end;

function view_two(t: tenant_t): boolean;
begin
  if list[t].taken then
    return list[t].second_two;
  end;
  return list[t].head_two;
end;

function view_arrived(t: tenant_t; beat: beat_t): boolean;
begin
  if list[t].taken then
    return list[t].second_arrived[beat];
  end;
  return list[t].head_arrived[beat];
end;

function arrives(tag: tag_t; beat: beat_t): boolean;
begin
  return rx.valid & rx.tag = tag & rx.beat = beat;
end;

-- PICK

-- A bank is barred when the holding buffer's entry belongs to it, or when the
-- RX beat goes to the bank that is being read now and will become the entry.
function barred(b: bank_t): boolean;
begin
  if hold.valid then
    if bank_of(hold.tag, hold.beat) = b then
      return true;
    end;
  end;
  if rx.valid & take.valid then
    if bank_of(rx.tag, rx.beat) = b & bank_of(take.tag, take.beat) = b then
      return true;
    end;
  end;
  return false;
end;

-- A picked beat leaves the R stage two cycles later, into a skid entry if
-- slice_ready is low by then.
function out_space(): boolean;
var count: 0..SKID + 1;
begin
  count := skid;
  if stage.valid then
    count := count + 1;
  end;
  if take.valid then
    return count <= 1;
  end;
  return count <= 2;
end;

-- The noc_r_ready of this cycle is used in the next one only when a beat is in
-- the R stage or a skid entry then. It is held high otherwise, so that states
-- differ in it only where it counts.
function ready_used(): boolean;
begin
  if take.valid | skid > 1 then
    return true;
  end;
  if skid = 1 then
    return stage.valid | !slice_ready;
  end;
  return stage.valid & !slice_ready;
end;

function from_bank(t: tenant_t): boolean;
var beat: beat_t;
begin
  if !view_valid(t) then
    return false;
  end;
  beat := next_beat[t];
  if !view_arrived(t, beat) then
    return false;
  end;
  return !barred(bank_of(view_tag(t), beat));
end;

function from_rx(t: tenant_t): boolean;
var beat: beat_t;
begin
  if !view_valid(t) then
    return false;
  end;
  beat := next_beat[t];
  return !view_arrived(t, beat) & arrives(view_tag(t), beat);
end;

-- Round robin: tenants after the last winner come first, the lowest number
-- first. Requests from the banks are ranked without the RX tag, and the RX
-- beat wins only when none of them ranks before it.
function rank(t: tenant_t): 0..TENANTS - 1;
begin
  return (t + TENANTS - last_winner - 1) % TENANTS;
end;

function pick_now(): 0..TENANTS;
var winner: 0..TENANTS;
begin
  winner := TENANTS;
  if !out_space() then
    return TENANTS;
  end;
  for t: tenant_t do
    if from_bank(t) then
      if winner = TENANTS then
        winner := t;
      elsif rank(t) < rank(winner) then
        winner := t;
      end;
    end;
  end;
  for t: tenant_t do
    if from_rx(t) then
      if winner = TENANTS then
        winner := t;
      elsif rank(t) < rank(winner) then
        winner := t;
      end;
    end;
  end;
  return winner;
end;

-- At most one 64-byte read is outstanding, to keep the run under five minutes.
function long_read_out(): boolean;
begin
  if issue.valid then
    if issue.two then
      return true;
    end;
  end;
  return exists g: tag_t do
    !isundefined(two_of_tag[g]) & two_of_tag[g]
  end;
end;

-- FREE MAP

function lowest_candidate(): 0..TAGS;
begin
  for g: tag_t do
    if free[g] & !(offer_valid & offer = g) & !(issue.valid & issue.tag = g) then
      return g;
    end;
  end;
  return TAGS;
end;

-- CHECKER

procedure deliver(var completed: boolean);
var t: tenant_t;
begin
  t := stage.tenant;
  assert stage.data.tenant = t "beat delivered with another tenant's ID";
  assert stage.id = stage.data.age "beat delivered with another read's ID";
  assert stage.data.age = 0 "reads of a tenant delivered out of order";
  assert stage.data.beat = expect_beat[t] "beats of a read delivered out of order";
  assert stage.last = stage.data.last "tag released on the wrong beat";
  if stage.data.last then
    expect_beat[t] := 0;
  else
    expect_beat[t] := 1;
  end;
  completed := stage.data.last;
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
    if !isundefined(context[g].tenant) then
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
      if bank[g][beat].valid then
        if bank[g][beat].data.tenant = t then
          age_one(bank[g][beat].data.age);
        end;
      end;
    end;
  end;
  if hold.valid then
    if hold.data.tenant = t then
      age_one(hold.data.age);
    end;
  end;
  if copy.valid then
    if copy.data.tenant = t then
      age_one(copy.data.age);
    end;
  end;
  if stage.valid then
    if stage.data.tenant = t then
      age_one(stage.data.age);
    end;
    if stage.tenant = t then
      if stage.id = 0 then
        error "beat carries the ID of a completed read";
      end;
      stage.id := stage.id - 1;
    end;
  end;
end;

procedure write_bank(tag: tag_t; beat: beat_t; data: data_t);
begin
  assert !bank[tag][beat].valid "stored beat overwritten";
  bank[tag][beat].valid := true;
  bank[tag][beat].data := data;
end;

procedure clear_list_fields(var entry: list_t);
begin
  if !entry.head_valid then
    undefine entry.head;
    undefine entry.head_two;
    undefine entry.head_arrived;
    undefine entry.tail;
  end;
  if !entry.second_valid then
    undefine entry.second;
    undefine entry.second_two;
    undefine entry.second_arrived;
  end;
  if !entry.third_valid then
    undefine entry.third;
  end;
end;

-- RESET

-- At four tags a bank holds two beats, so with the real map a write that
-- loses its bank to a read never meets a second read of that bank, and the
-- barring rule is never needed. The stress start state puts every beat in
-- bank 0 and issues for tenant 0 only. There every read meets every write,
-- and a read in the cycle after a conflict would meet the held write.
ruleset stress: boolean do
startstate "reset"
begin
  one_bank := stress;
  undefine offer;
  undefine issue;
  undefine context;
  undefine two_of_tag;
  undefine list;
  undefine link;
  undefine rx;
  undefine bank;
  undefine hold;
  undefine take;
  undefine late_tenant;
  undefine copy;
  undefine stage;
  undefine release;
  for g: tag_t do
    free[g] := true;
    for beat: beat_t do
      present[g][beat] := false;
      requested[g][beat] := false;
      bank[g][beat].valid := false;
    end;
  end;
  offer_valid := true;
  offer := 0;
  issue.valid := false;
  for t: tenant_t do
    list[t].head_valid := false;
    list[t].second_valid := false;
    list[t].third_valid := false;
    list[t].taken := false;
    next_beat[t] := 0;
    reads[t] := 0;
    expect_beat[t] := 0;
  end;
  rx.valid := false;
  hold.valid := false;
  take.valid := false;
  late := false;
  copy.valid := false;
  stage.valid := false;
  release.valid := false;
  skid := 0;
  slice_ready := false;
  last_winner := TENANTS - 1;
end;
end;

-- ONE CLOCK CYCLE

ruleset issue_tenant: 0..TENANTS; issue_beats: size_t;
        return_tag: 0..TAGS; return_beat: beat_t;
        ready: boolean; probe: boolean do

  rule "cycle"
    (!ready_used() -> ready) &
    (return_tag = TAGS -> return_beat = 0) &
    (issue_tenant = TENANTS -> issue_beats = 1) &
    (issue_tenant < TENANTS -> offer_valid) &
    (one_bank & issue_tenant < TENANTS -> issue_tenant = 0) &
    (return_tag < TAGS -> requested[return_tag][return_beat]) &
    (issue_beats = 2 -> !long_read_out()) &
    (probe -> exists t: tenant_t do from_rx(t) end)
  ==>
  var completed: boolean;
  var completed_tenant: tenant_t;
  var completed_tag: tag_t;
  var released: release_t;
  var picked: take_t;
  var advance: array [tenant_t] of boolean;
  var old: list_t;
  var entry: list_t;
  var appended: boolean;
  var head_kept: boolean;
  var second_kept: boolean;
  var third_kept: boolean;
  var more: boolean;
  var from_skid: boolean;
  var skid_push: boolean;
  var read_bank: 0..BANKS;
  var read_hold: boolean;
  var to_hold: boolean;
  var rx_bank: bank_t;
  var pick: 0..TENANTS;
  var lost: boolean;
  var lost_tenant: tenant_t;
  var copied: boolean;
  var candidate: 0..TAGS;
  var popped: tag_t;
  var tag: tag_t;
  begin
    released := release;
    completed := false;

    -- Pick into the take register
    for t: tenant_t do
      advance[t] := false;
    end;
    lost := false;
    copied := false;
    if late & out_space() then
      pick := late_tenant;
      assert view_valid(pick) & view_arrived(pick, next_beat[pick]) "late beat is no longer its tenant's next beat";
      copied := hold.valid;
      if copied then
        assert hold.tag = view_tag(pick) & hold.beat = next_beat[pick] "late beat is not the held one";
        copy := hold;
      end;
    elsif probe & out_space() then
      pick := TENANTS;
      for t: tenant_t do
        if from_rx(t) then
          lost := true;
          lost_tenant := t;
        end;
      end;
    else
      pick := pick_now();
    end;
    if pick < TENANTS then
      last_winner := pick;
      picked.valid := true;
      picked.pass := from_rx(pick);
      picked.held := copied;
      picked.tag := view_tag(pick);
      picked.beat := next_beat[pick];
      picked.last := picked.beat = 1 | !view_two(pick);
      if picked.last then
        advance[pick] := true;
        next_beat[pick] := 0;
      else
        next_beat[pick] := 1;
      end;
    else
      undefine picked;
      picked.valid := false;
    end;

    -- Order lists, from the flops of this cycle
    for t: tenant_t do
      old := list[t];
      entry := old;
      appended := issue.valid;
      if appended then
        appended := issue.tenant = t;
      end;

      more := false;
      if old.third_valid then
        more := old.third != old.tail;
      end;
      if old.taken then
        head_kept := old.second_valid;
        second_kept := old.third_valid;
        third_kept := more;
      else
        head_kept := old.head_valid;
        second_kept := old.second_valid;
        third_kept := old.third_valid;
      end;

      -- A tag appended behind a head is linked from the tail, even when that
      -- head is the one being taken.
      if appended & old.head_valid then
        link[old.tail] := issue.tag;
      end;

      if appended & !head_kept then
        entry.head := issue.tag;
        entry.head_two := issue.two;
        entry.head_arrived[0] := false;
        entry.head_arrived[1] := false;
      elsif old.taken then
        if old.second_valid then
          entry.head := old.second;
          entry.head_two := old.second_two;
          for beat: beat_t do
            entry.head_arrived[beat] := old.second_arrived[beat] | arrives(old.second, beat);
          end;
        end;
      elsif old.head_valid then
        for beat: beat_t do
          entry.head_arrived[beat] := old.head_arrived[beat] | arrives(old.head, beat);
        end;
      end;

      if appended & head_kept & !second_kept then
        entry.second := issue.tag;
        entry.second_two := issue.two;
        entry.second_arrived[0] := false;
        entry.second_arrived[1] := false;
      elsif old.taken then
        if old.third_valid then
          entry.second := old.third;
          entry.second_two := two_of_tag[old.third];
          for beat: beat_t do
            entry.second_arrived[beat] := present[old.third][beat] | arrives(old.third, beat);
          end;
        end;
      elsif old.second_valid then
        for beat: beat_t do
          entry.second_arrived[beat] := old.second_arrived[beat] | arrives(old.second, beat);
        end;
      end;

      if appended & head_kept & second_kept & !third_kept then
        entry.third := issue.tag;
      elsif old.taken & more then
        entry.third := link[old.third];
      end;

      if appended then
        entry.tail := issue.tag;
      end;
      entry.head_valid := head_kept | appended;
      entry.second_valid := second_kept | (appended & head_kept);
      entry.third_valid := third_kept | (appended & head_kept & second_kept);
      entry.taken := advance[t];
      clear_list_fields(entry);
      list[t] := entry;
    end;

    -- R stage to the R register or a skid entry. The R register loads only
    -- while slice_ready is high, and the slice takes every beat that it shows.
    if stage.valid then
      completed_tenant := stage.data.tenant;
      completed_tag := stage.tag;
      deliver(completed);
    end;
    from_skid := slice_ready & skid > 0;
    skid_push := stage.valid & !(slice_ready & skid = 0);
    if skid_push & !from_skid then
      if skid = SKID then
        error "R skid overflow";
      end;
      skid := skid + 1;
    elsif from_skid & !skid_push then
      skid := skid - 1;
    end;
    slice_ready := ready;

    -- Take register to the R stage: bank or holding-buffer read, context read.
    -- The last beat of a read has left the buffer here, so its tag is released.
    read_bank := BANKS;
    read_hold := false;
    release.valid := false;
    if take.valid then
      release.valid := take.last;
      release.tag := take.tag;
      stage.valid := true;
      stage.tag := take.tag;
      stage.last := take.last;
      stage.tenant := context[take.tag].tenant;
      stage.id := context[take.tag].id;
      if take.held then
        assert copy.tag = take.tag & copy.beat = take.beat "late beat is not the copied one";
        stage.data := copy.data;
        undefine copy;
        copy.valid := false;
      elsif take.pass & hold.valid then
        assert hold.tag = take.tag & hold.beat = take.beat "bypass beat is not the held one";
        read_hold := true;
        stage.data := hold.data;
      else
        read_bank := bank_of(take.tag, take.beat);
        assert bank[take.tag][take.beat].valid "read of a buffer entry that holds no beat";
        stage.data := bank[take.tag][take.beat].data;
        bank[take.tag][take.beat].valid := false;
        undefine bank[take.tag][take.beat].data;
      end;
    else
      undefine stage;
      stage.valid := false;
    end;
    if !release.valid then
      undefine release.tag;
    end;

    -- The held write retires into its bank. A held beat that R takes or copies in
    -- this cycle is written too, and never read from the bank.
    if hold.valid then
      if bank_of(hold.tag, hold.beat) = read_bank then
        error "write-holding buffer overflow";
      end;
      if read_hold | copied then
        assert !bank[hold.tag][hold.beat].valid "stored beat overwritten";
      else
        write_bank(hold.tag, hold.beat, hold.data);
      end;
    end;

    -- RX beat to its bank, or to the holding buffer when the bank is busy
    to_hold := false;
    if rx.valid then
      rx_bank := bank_of(rx.tag, rx.beat);
      to_hold := rx_bank = read_bank;
      if hold.valid then
        to_hold := to_hold | bank_of(hold.tag, hold.beat) = rx_bank;
      end;
      assert !present[rx.tag][rx.beat] "beat arrived twice";
      present[rx.tag][rx.beat] := true;
      if !to_hold then
        write_bank(rx.tag, rx.beat, rx.data);
      end;
    end;
    if to_hold then
      hold := rx;
    else
      undefine hold;
      hold.valid := false;
    end;

    take := picked;
    late := lost;
    if lost then
      late_tenant := lost_tenant;
    else
      undefine late_tenant;
    end;

    -- Issue of the last pick: context write and a request to the remote die
    if issue.valid then
      tag := issue.tag;
      context[tag].tenant := issue.tenant;
      context[tag].id := reads[issue.tenant];
      two_of_tag[tag] := issue.two;
      requested[tag][0] := true;
      requested[tag][1] := issue.two;
      reads[issue.tenant] := reads[issue.tenant] + 1;
    end;

    -- Free map and the registered offer
    if issue_tenant < TENANTS then
      popped := offer;
    end;
    if !offer_valid | issue_tenant < TENANTS then
      candidate := lowest_candidate();
      if candidate < TAGS then
        offer_valid := true;
        offer := candidate;
      elsif released.valid then
        offer_valid := true;
        offer := released.tag;
      else
        offer_valid := false;
        undefine offer;
      end;
    end;
    if issue.valid then
      free[issue.tag] := false;
    end;
    if issue_tenant < TENANTS then
      issue.valid := true;
      issue.tag := popped;
      issue.tenant := issue_tenant;
      issue.two := issue_beats = 2;
    else
      undefine issue;
      issue.valid := false;
    end;

    -- Release of a tag whose last beat was read from the buffer in the last cycle
    if released.valid then
      tag := released.tag;
      assert !free[tag] "tag freed twice";
      assert !bank[tag][0].valid & !bank[tag][1].valid "tag released with a beat still in the buffer";
      free[tag] := true;
      present[tag][0] := false;
      present[tag][1] := false;
      undefine two_of_tag[tag];
      undefine link[tag];
    end;

    -- Remote die returns a beat into RX
    if return_tag < TAGS then
      rx.valid := true;
      rx.tag := return_tag;
      rx.beat := return_beat;
      rx.data.tenant := context[return_tag].tenant;
      rx.data.age := context[return_tag].id;
      rx.data.beat := return_beat;
      rx.data.last := return_beat = 1 | !two_of_tag[return_tag];
      requested[return_tag][return_beat] := false;
    else
      undefine rx;
      rx.valid := false;
    end;

    if completed then
      undefine context[completed_tag];
      renumber(completed_tenant);
    end;

  end;

end;

-- OWNERSHIP

function tags_owned_once(): boolean;
var count: array [tag_t] of 0..TAGS * 4;
var walk: tag_t;
var ended: boolean;
begin
  for g: tag_t do
    count[g] := 0;
    if free[g] then
      count[g] := count[g] + 1;
    end;
  end;
  if issue.valid then
    if !free[issue.tag] then
      return false;
    end;
  end;
  for t: tenant_t do
    if list[t].taken & !list[t].head_valid then
      return false;
    end;
    if list[t].head_valid then
      if !list[t].taken then
        count[list[t].head] := count[list[t].head] + 1;
      end;
      if list[t].second_valid then
        count[list[t].second] := count[list[t].second] + 1;
      end;
      if list[t].third_valid then
        if !list[t].second_valid then
          return false;
        end;
        walk := list[t].third;
        count[walk] := count[walk] + 1;
        ended := walk = list[t].tail;
        for step: tag_t do
          if !ended then
            walk := link[walk];
            count[walk] := count[walk] + 1;
            ended := walk = list[t].tail;
          end;
        end;
        if !ended then
          return false;
        end;
      elsif list[t].second_valid then
        if list[t].tail != list[t].second then
          return false;
        end;
      elsif list[t].tail != list[t].head then
        return false;
      end;
    elsif list[t].second_valid | list[t].third_valid then
      return false;
    end;
  end;
  if take.valid then
    if take.last then
      count[take.tag] := count[take.tag] + 1;
    end;
  end;
  if release.valid then
    count[release.tag] := count[release.tag] + 1;
  end;
  for g: tag_t do
    if count[g] != 1 then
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
var idle: boolean;
begin
  for g: tag_t do
    idle := free[g];
    if issue.valid then
      idle := idle & issue.tag != g;
    end;
    if idle & !isundefined(context[g].tenant) then
      return false;
    end;
    for beat: beat_t do
      count[g][beat] := 0;
      if requested[g][beat] then
        if present[g][beat] | idle then
          return false;
        end;
        count[g][beat] := count[g][beat] + 1;
      end;
      if bank[g][beat].valid then
        if !present[g][beat] | idle then
          return false;
        end;
        count[g][beat] := count[g][beat] + 1;
      end;
      if present[g][beat] & idle then
        return false;
      end;
    end;
  end;
  if rx.valid then
    if present[rx.tag][rx.beat] then
      return false;
    end;
    count[rx.tag][rx.beat] := count[rx.tag][rx.beat] + 1;
  end;
  if hold.valid then
    if !present[hold.tag][hold.beat] then
      return false;
    end;
    count[hold.tag][hold.beat] := count[hold.tag][hold.beat] + 1;
  end;
  if copy.valid then
    if !present[copy.tag][copy.beat] then
      return false;
    end;
    count[copy.tag][copy.beat] := count[copy.tag][copy.beat] + 1;
  end;
  if stage.valid then
    count[stage.tag][stage.data.beat] := count[stage.tag][stage.data.beat] + 1;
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

-- The arrived flags of the list flops follow the present bits of the buffer.
function arrived_flags_match(): boolean;
begin
  for t: tenant_t do
    if list[t].head_valid & !list[t].taken then
      for beat: beat_t do
        if list[t].head_arrived[beat] != present[list[t].head][beat] then
          return false;
        end;
      end;
    end;
    if list[t].second_valid then
      for beat: beat_t do
        if list[t].second_arrived[beat] != present[list[t].second][beat] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "arrived flags of the order lists match the present bits"
  arrived_flags_match();

-- PROGRESS

-- Issues, returns and retirements are bounded by the tags, so a read that can
-- never be delivered leads to a state that only stutters. The verifier's
-- deadlock check therefore stands for "every read is delivered".

cover "bypass beat served from the holding buffer"
  take.valid & take.pass & hold.valid;

cover "late beat copied from the holding buffer"
  take.valid & take.held;

cover "late beat picked to be read from its bank"
  late & !hold.valid & out_space();

cover "R held back by a barred bank"
  exists t: tenant_t do
    view_valid(t) & view_arrived(t, next_beat[t]) & barred(bank_of(view_tag(t), next_beat[t]))
  end;

cover "R skid entries full"
  skid = SKID;

cover "order list of four reads"
  exists t: tenant_t do
    list[t].third_valid & list[t].third != list[t].tail
  end;

cover "beats of two reads interleave on R"
  stage.valid & !stage.last & take.valid & take.tag != stage.tag;

cover "tag released while no other tag is free"
  release.valid & forall g: tag_t do !free[g] end;
