-- Broker share protocol of one tenant over the brk_* links of two partitions.

const
  PARTS: 2;
  CAP_MIN: 4;      -- units of 64 B, the smallest chip-wide cap accepted
  CAP_MAX: 5;
  DEPTH: 2;        -- brk_* is registered on both sides of the boundary
  RESET_SHARE: 2;

type
  part_t: 0..PARTS-1;
  units_t: 0..CAP_MAX;
  total_t: 0..PARTS*CAP_MAX;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;

  grant_t: record
    share: units_t;
    seq: boolean;
  end;

  report_t: record
    fits: boolean;          -- outstanding <= applied share
    seq: boolean;
    hungry: boolean;
  end;

  grant_pipe_t: record
    count: count_t;
    message: array [slot_t] of grant_t;
  end;

  report_pipe_t: record
    count: count_t;
    message: array [slot_t] of report_t;
  end;

var
  -- PARTITIONS
  applied: array [part_t] of units_t;
  applied_seq: array [part_t] of boolean;
  outstanding: array [part_t] of units_t;
  queued: array [part_t] of boolean;

  -- BROKER
  cap_written: units_t;
  cap: units_t;                          -- cap in force
  granted: array [part_t] of units_t;
  grant_seq: array [part_t] of boolean;
  pending: array [part_t] of boolean;    -- last grant not yet echoed
  held: array [part_t] of units_t;       -- bound on max(share, outstanding)
  wants: array [part_t] of boolean;

  -- LINKS
  grants: array [part_t] of grant_pipe_t;
  reports: array [part_t] of report_pipe_t;

-- HELPERS

function other(p: part_t): part_t;
begin
  return PARTS - 1 - p;
end;

function max_units(a: units_t; b: units_t): units_t;
begin
  if a > b then
    return a;
  end;
  return b;
end;

function total_held(): total_t;
var sum: total_t;
begin
  sum := 0;
  for p: part_t do
    sum := sum + held[p];
  end;
  return sum;
end;

function total_granted(): total_t;
var sum: total_t;
begin
  sum := 0;
  for p: part_t do
    sum := sum + granted[p];
  end;
  return sum;
end;

function total_claimed(): total_t;
var sum: total_t;
begin
  sum := 0;
  for p: part_t do
    sum := sum + max_units(applied[p], outstanding[p]);
  end;
  return sum;
end;

function total_outstanding(): total_t;
var sum: total_t;
begin
  sum := 0;
  for p: part_t do
    sum := sum + outstanding[p];
  end;
  return sum;
end;

function hungry(p: part_t): boolean;
begin
  return queued[p] & outstanding[p] + 1 > applied[p];
end;

-- A lower cap comes into force only once the books show every partition
-- inside it, so the cap check never sees reads that were legal when issued.
procedure settle_cap();
begin
  if total_held() <= cap_written then
    cap := cap_written;
  end;
end;

procedure send_grant(p: part_t; share: units_t);
var slot: slot_t;
begin
  assert share >= 1 "grant below the minimum share";
  assert grants[p].count < DEPTH "grant link overflow";
  grant_seq[p] := !grant_seq[p];
  granted[p] := share;
  pending[p] := true;
  slot := grants[p].count;
  grants[p].message[slot].share := share;
  grants[p].message[slot].seq := grant_seq[p];
  grants[p].count := grants[p].count + 1;
end;

procedure pop_grant(p: part_t);
begin
  for slot: slot_t do
    if slot + 1 < grants[p].count then
      grants[p].message[slot] := grants[p].message[slot + 1];
    end;
  end;
  grants[p].count := grants[p].count - 1;
  undefine grants[p].message[grants[p].count];
end;

procedure pop_report(p: part_t);
begin
  for slot: slot_t do
    if slot + 1 < reports[p].count then
      reports[p].message[slot] := reports[p].message[slot + 1];
    end;
  end;
  reports[p].count := reports[p].count - 1;
  undefine reports[p].message[reports[p].count];
end;

-- RESET

startstate "reset"
begin
  cap_written := CAP_MIN;
  cap := CAP_MIN;
  for p: part_t do
    applied[p] := RESET_SHARE;
    applied_seq[p] := false;
    outstanding[p] := 0;
    queued[p] := false;
    granted[p] := RESET_SHARE;
    grant_seq[p] := false;
    pending[p] := false;
    held[p] := RESET_SHARE;
    wants[p] := false;
    grants[p].count := 0;
    undefine grants[p].message;
    reports[p].count := 0;
    undefine reports[p].message;
  end;
end;

-- PARTITION

ruleset p: part_t do

  rule "read queued"
    !queued[p]
  ==>
  begin
    queued[p] := true;
  end;

  rule "read issued"
    queued[p] & outstanding[p] + 1 <= applied[p]
  ==>
  begin
    outstanding[p] := outstanding[p] + 1;
    queued[p] := false;
  end;

  rule "read completed"
    outstanding[p] > 0
  ==>
  begin
    outstanding[p] := outstanding[p] - 1;
  end;

  rule "grant applied"
    grants[p].count > 0
  ==>
  var grant: grant_t;
  begin
    grant := grants[p].message[0];
    pop_grant(p);
    if grant.seq = applied_seq[p] then
      error "partition received a grant it has already applied";
    end;
    assert grant.share >= 1 "applied share below the minimum";
    applied[p] := grant.share;
    applied_seq[p] := grant.seq;
  end;

  rule "report sent"
    reports[p].count < DEPTH
  ==>
  var slot: slot_t;
  begin
    slot := reports[p].count;
    reports[p].message[slot].fits := outstanding[p] <= applied[p];
    reports[p].message[slot].seq := applied_seq[p];
    reports[p].message[slot].hungry := hungry(p);
    reports[p].count := reports[p].count + 1;
  end;

end;

-- BROKER

ruleset p: part_t do

  rule "report received"
    reports[p].count > 0
  ==>
  var report: report_t;
  begin
    report := reports[p].message[0];
    pop_report(p);
    if report.seq = grant_seq[p] then
      pending[p] := false;
      wants[p] := report.hungry;
      if report.fits then
        held[p] := granted[p];
        settle_cap();
      end;
    elsif !pending[p] then
      error "report echoes a grant that was never sent";
    end;
  end;

  -- A raise is reserved in the books before it is sent, and a hungry flag
  -- is used once, so one report never buys two raises.
  rule "share raised"
    !pending[p] & wants[p] & granted[p] < CAP_MAX &
    total_held() - held[p] + max_units(held[p], granted[p] + 1) <= cap_written
  ==>
  begin
    held[p] := max_units(held[p], granted[p] + 1);
    wants[p] := false;
    send_grant(p, granted[p] + 1);
  end;

  rule "share reclaimed"
    !pending[p] & !wants[p] & wants[other(p)] & granted[p] > 1 &
    total_held() + 1 > cap_written
  ==>
  begin
    send_grant(p, granted[p] - 1);
  end;

  -- The largest share is cut first (lower index on a tie), so a cap write
  -- never moves headroom from one partition to the other by itself.
  rule "share cut to cap"
    !pending[p] & granted[p] > 1 & total_granted() > cap_written &
    (forall q: part_t do granted[q] < granted[p] | (granted[q] = granted[p] & q >= p) end)
  ==>
  var excess: total_t;
  begin
    excess := total_granted() - cap_written;
    if granted[p] > excess + 1 then
      send_grant(p, granted[p] - excess);
    else
      send_grant(p, 1);
    end;
  end;

end;

-- CAP WRITES

ruleset value: CAP_MIN..CAP_MAX do
  rule "cap written"
    value != cap_written
  ==>
  begin
    cap_written := value;
    settle_cap();
  end;
end;

-- SAFETY

invariant "applied shares and outstanding reads fit the cap"
  total_claimed() <= cap;

invariant "outstanding reads fit the cap"
  total_outstanding() <= cap;

invariant "broker books cover every partition"
  forall p: part_t do
    held[p] >= applied[p] & held[p] >= outstanding[p] & held[p] >= granted[p]
  end;

invariant "books fit the cap in force"
  total_held() <= cap & cap >= cap_written;

invariant "every share is at least one unit"
  forall p: part_t do
    applied[p] >= 1 & granted[p] >= 1
  end;

-- PROGRESS

liveness "a lower cap comes into force"
  cap = cap_written;

-- The model is symmetric in the two partitions, so partition 0 stands for both.
liveness "a partition can take all spare headroom"
  cap = cap_written & applied[0] + 1 = cap;

liveness "a queued read issues"
  !queued[0];

cover "cap lowered under reads in flight"
  total_outstanding() > cap_written;

cover "share applied below outstanding reads"
  exists p: part_t do
    outstanding[p] > applied[p]
  end;

cover "grant crosses a stale report"
  exists p: part_t do
    pending[p] & reports[p].count > 0 & reports[p].message[0].seq != grant_seq[p]
  end;
