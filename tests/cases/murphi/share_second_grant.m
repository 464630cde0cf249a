-- deliberate test bug: the broker sends a new grant before the last one is echoed
-- expect: invariant "bounds cover every partition" failed
const
  PARTS: 2;
  CAP_MIN: 4;      -- units of 64 B, the smallest cap[t] accepted
  CAP_MAX: 5;
  GRANT_DEPTH: 2;  -- brk_* is registered on both sides of the boundary
  REPORT_DEPTH: 1;
  STEP: 4;         -- largest raise, 256 B
  SLACK: 2;        -- reclaim needs this much share above the reported bytes

type
  part_t: 0..PARTS-1;
  units_t: 0..CAP_MAX;
  total_t: 0..PARTS*CAP_MAX;

  grant_t: record
    share: units_t;
    seq: boolean;
  end;

  report_t: record
    bytes: units_t;          -- outstanding
    seq: boolean;
    hungry: boolean;
  end;

  grant_pipe_t: record
    count: 0..GRANT_DEPTH;
    message: array [0..GRANT_DEPTH-1] of grant_t;
  end;

  -- Reports of one tenant are TENANTS cycles apart, so the two registers
  -- of the link never hold two of them.
  report_pipe_t: record
    count: 0..REPORT_DEPTH;
    message: array [0..REPORT_DEPTH-1] of report_t;
  end;

var
  -- PARTITIONS (qos_share and the scheduler)
  applied: array [part_t] of units_t;
  applied_seq: array [part_t] of boolean;
  outstanding: array [part_t] of units_t;

  -- BROKER (sq_broker)
  cap: units_t;
  rebalance: boolean;                    -- cap written, shares not yet settled
  granted: array [part_t] of units_t;
  bound: array [part_t] of units_t;      -- covers outstanding under every grant applied
  reported: array [part_t] of units_t;
  seq: array [part_t] of boolean;
  pending: array [part_t] of boolean;    -- last grant not yet echoed
  wants: array [part_t] of boolean;

  -- LINKS
  grants: array [part_t] of grant_pipe_t;
  reports: array [part_t] of report_pipe_t;

  -- CHECKER
  cap_limit: units_t;                    -- highest cap since the shares last settled

-- HELPERS

function max_units(a: units_t; b: units_t): units_t;
begin
  if a > b then
    return a;
  end;
  return b;
end;

function min_units(a: units_t; b: units_t): units_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function total_bound(): total_t;
var sum: total_t;
begin
  sum := 0;
  for p: part_t do
    sum := sum + bound[p];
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

procedure send_grant(p: part_t; share: units_t);
var slot: 0..GRANT_DEPTH-1;
begin
  assert share >= 1 "grant below 64 B";
  assert grants[p].count < GRANT_DEPTH "grant link overflow";
  seq[p] := !seq[p];
  granted[p] := share;
  pending[p] := true;
  wants[p] := false;
  slot := grants[p].count;
  grants[p].message[slot].share := share;
  grants[p].message[slot].seq := seq[p];
  grants[p].count := grants[p].count + 1;
end;

procedure pop_grant(p: part_t);
begin
  for slot: 0..GRANT_DEPTH-1 do
    if slot + 1 < grants[p].count then
      grants[p].message[slot] := grants[p].message[slot + 1];
    end;
  end;
  grants[p].count := grants[p].count - 1;
  undefine grants[p].message[grants[p].count];
end;

procedure pop_report(p: part_t);
begin
  for slot: 0..REPORT_DEPTH-1 do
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
  cap := CAP_MIN;
  rebalance := false;
  cap_limit := CAP_MIN;
  for p: part_t do
    applied[p] := CAP_MIN / PARTS;
    applied_seq[p] := false;
    outstanding[p] := 0;
    granted[p] := CAP_MIN / PARTS;
    bound[p] := CAP_MIN / PARTS;
    reported[p] := 0;
    seq[p] := false;
    pending[p] := false;
    wants[p] := false;
    grants[p].count := 0;
    undefine grants[p].message;
    reports[p].count := 0;
    undefine reports[p].message;
  end;
end;

-- PARTITION

ruleset p: part_t do

  rule "read issued"
    outstanding[p] + 1 <= applied[p]
  ==>
  begin
    outstanding[p] := outstanding[p] + 1;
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
    applied[p] := grant.share;
    applied_seq[p] := grant.seq;
  end;

  -- A report may say hungry only while the next read would not fit the share.
  ruleset hungry: boolean do
    rule "report sent"
      reports[p].count < REPORT_DEPTH &
      (hungry -> outstanding[p] + 1 > applied[p])
    ==>
    var slot: 0..REPORT_DEPTH-1;
    begin
      slot := reports[p].count;
      reports[p].message[slot].bytes := outstanding[p];
      reports[p].message[slot].seq := applied_seq[p];
      reports[p].message[slot].hungry := hungry;
      reports[p].count := reports[p].count + 1;
    end;
  end;

end;

-- BROKER

ruleset p: part_t do

  -- Only a report that echoes the last grant is used. Its bytes free the
  -- headroom above the new share once they fit under it.
  rule "report received"
    reports[p].count > 0
  ==>
  var report: report_t;
  begin
    report := reports[p].message[0];
    pop_report(p);
    if report.bytes > bound[p] then
      error "report shows more outstanding than the bound";
    end;
    if report.seq = seq[p] then
      pending[p] := false;
      wants[p] := report.hungry;
      reported[p] := report.bytes;
      if report.bytes <= granted[p] then
        bound[p] := granted[p];
      end;
    elsif !pending[p] then
      error "report echoes a grant that was never sent";
    end;
  end;

end;

-- One visit of the tenant. A partition with a grant in flight gets no other,
-- because the sequence bit is one bit wide. Each visit grows at most one share
-- and reclaims at most one, and either partition may come first.
ruleset first: part_t do
  rule "tenant visited"
    true
  ==>
  var free: total_t;
  var fits: boolean;
  var target: units_t;
  var tight: boolean;
  var settled: boolean;
  var grown: boolean;
  var reclaimed: boolean;
  var amount: units_t;
  var p: part_t;
  begin
    fits := total_bound() <= cap;
    free := 0;
    if fits then
      free := cap - total_bound();
    end;
    target := cap / PARTS;
    tight := forall q: part_t do bound[q] = granted[q] end;
    settled := rebalance & fits & tight &
               (forall q: part_t do granted[q] = target end);

    grown := false;
    reclaimed := false;
    for index: part_t do
      p := (first + index) % PARTS;
      if rebalance & !settled then
        -- cut every share above the target, then grow the others once drained
        if grants[p].count < GRANT_DEPTH & granted[p] > target then
          send_grant(p, target);
        elsif grants[p].count < GRANT_DEPTH & granted[p] < target & tight & free > 0 & !grown then
          amount := min_units(target - granted[p], free);
          bound[p] := bound[p] + amount;
          send_grant(p, granted[p] + amount);
          grown := true;
        end;
      elsif !rebalance then
        if grants[p].count < GRANT_DEPTH & wants[p] & free > 0 & !grown then
          amount := min_units(free, STEP);
          bound[p] := bound[p] + amount;
          send_grant(p, granted[p] + amount);
          grown := true;
        elsif grants[p].count < GRANT_DEPTH & !wants[p] & free = 0 & !reclaimed &
              (exists q: part_t do wants[q] end) &
              granted[p] >= reported[p] + SLACK then
          send_grant(p, reported[p] + 1);
          reclaimed := true;
        end;
      end;
    end;

    if settled then
      rebalance := false;
      cap_limit := cap;
    end;
  end;
end;

-- CAP WRITES

ruleset value: CAP_MIN..CAP_MAX do
  rule "cap written"
    true
  ==>
  begin
    cap := value;
    rebalance := true;
    cap_limit := max_units(cap_limit, value);
  end;
end;

-- SAFETY

invariant "bounds cover every partition"
  forall p: part_t do
    bound[p] >= applied[p] & bound[p] >= outstanding[p] & bound[p] >= granted[p]
  end;

invariant "bounds fit the cap once the shares have settled"
  !rebalance -> total_bound() <= cap;

invariant "bounds fit the highest cap since the shares settled"
  total_bound() <= cap_limit;

invariant "applied shares and outstanding reads fit the cap"
  total_claimed() <= cap_limit & (!rebalance -> total_claimed() <= cap);

invariant "every share is at least 64 B"
  forall p: part_t do
    applied[p] >= 1 & granted[p] >= 1
  end;

-- PROGRESS

liveness "a cap write settles"
  !rebalance;

ruleset p: part_t do
  liveness "a partition can take all spare share"
    !rebalance & applied[p] + 1 = cap;
end;

cover "cap lowered under reads in flight"
  total_outstanding() > cap;

cover "share applied below outstanding reads"
  exists p: part_t do
    outstanding[p] > applied[p]
  end;

cover "grant crosses a stale report"
  exists p: part_t do
    pending[p] & reports[p].count > 0 & reports[p].message[0].seq != seq[p]
  end;
