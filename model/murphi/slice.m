const
  SKID: 3;         -- behind the partition's R register
  SLICE_SKID: 3;   -- behind the slice's main register
  SETTLE: 5;       -- cycles without a stall at the die pins

var
  -- PARTITION R OUTPUT
  take: boolean;                          -- a beat in the take register
  stage: boolean;                         -- a beat in the R stage
  skid: 0..SKID;                          -- skid entries in use
  slice_ready: boolean;                   -- noc_r_ready, registered
  out_valid: boolean;                     -- R register, taken by the slice

  -- TOP'S R SLICE
  main_valid: boolean;
  slice_skid: 0..SLICE_SKID;
  ready_q: boolean;                       -- drives noc_r_ready
  ready_last: boolean;                    -- ready_q of the cycle before

  -- CHECKER
  calm: 0..SETTLE;                        -- cycles since the die pins last held a beat

-- PICK ROOM

-- The same rule as in the tag pipeline: a picked beat leaves the R stage two
-- cycles later, into a skid entry if slice_ready is low by then.
function out_space(): boolean;
var count: 0..SKID + 1;
begin
  count := skid;
  if stage then
    count := count + 1;
  end;
  if take then
    return count <= 1;
  end;
  return count <= 2;
end;

-- RESET

startstate "reset"
begin
  take := false;
  stage := false;
  skid := 0;
  slice_ready := false;
  out_valid := false;
  main_valid := false;
  slice_skid := 0;
  ready_q := false;
  ready_last := false;
  calm := 0;
end;

-- ONE CLOCK CYCLE

-- Any pick that the room allows, whatever the tag pipeline would offer, and
-- any ready at the die pins.
ruleset pick: boolean; pin_ready: boolean do

  rule "cycle"
    (pick -> out_space()) &
    (!main_valid -> pin_ready)
  ==>
  var arriving: boolean;
  var from_skid: boolean;
  var skid_push: boolean;
  var main_free: boolean;
  var slice_from_skid: boolean;
  var slice_push: boolean;
  var booked: 0..SLICE_SKID + 3;
  begin
    if main_valid & !pin_ready then
      calm := 0;
    elsif calm < SETTLE then
      calm := calm + 1;
    end;

    -- R stage to the R register or a skid entry
    arriving := out_valid;
    from_skid := slice_ready & skid > 0;
    out_valid := slice_ready & (skid > 0 | stage);
    skid_push := stage & !(slice_ready & skid = 0);
    if skid_push & !from_skid then
      if skid = SKID then
        error "R skid overflow";
      end;
      skid := skid + 1;
    elsif from_skid & !skid_push then
      skid := skid - 1;
    end;
    slice_ready := ready_q;
    stage := take;
    take := pick;

    -- Top's R slice. Ready allows a beat two cycles later, so it is raised only
    -- while the beats held and the last two readies leave room for one more.
    main_free := !main_valid | pin_ready;
    slice_from_skid := main_free & slice_skid > 0;
    slice_push := arriving & !(main_free & slice_skid = 0);
    main_valid := !main_free | slice_skid > 0 | arriving;
    if slice_push & !slice_from_skid then
      if slice_skid = SLICE_SKID then
        error "R slice overflow";
      end;
      slice_skid := slice_skid + 1;
    elsif slice_from_skid & !slice_push then
      slice_skid := slice_skid - 1;
    end;
    booked := slice_skid;
    if main_valid then
      booked := booked + 1;
    end;
    if ready_q then
      booked := booked + 1;
    end;
    if ready_last then
      booked := booked + 1;
    end;
    ready_last := ready_q;
    ready_q := booked <= 3;
  end;

end;

-- CHECKS

-- Once the die pins have taken every beat for SETTLE cycles, both skids are
-- empty and ready is high, so a beat goes from the R stage through the R
-- register into the main register in two cycles and a beat can be picked in
-- every cycle.
invariant "the R path runs free after a calm spell"
  calm = SETTLE -> skid = 0 & slice_skid = 0 & ready_q & slice_ready;

liveness "the R path empties"
  !take & !stage & skid = 0 & !out_valid & !main_valid & slice_skid = 0;

cover "R skid entries full"
  skid = SKID;

cover "R slice full"
  main_valid & slice_skid = SLICE_SKID;

cover "a beat at the die pins in every cycle of a calm spell"
  calm = SETTLE & main_valid & out_valid & stage & take;
