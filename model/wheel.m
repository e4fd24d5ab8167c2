const
  SLOTS : 5;
  WAYS : 2;
  OUTPUTS : 3;
  HORIZON : SLOTS - 3;
  TRIM_MAX : 0;
  WAIT_MIN : -(TRIM_MAX + 1);
  WAIT_MAX : HORIZON + 2;

type
  Slot : 0 .. SLOTS - 1;
  Way : 0 .. WAYS - 1;
  Output : scalarset(OUTPUTS);
  RawWait : WAIT_MIN - 1 .. WAIT_MAX + 1;
  Wait : WAIT_MIN .. WAIT_MAX;
  TrimmedWait : WAIT_MIN .. WAIT_MAX + TRIM_MAX;
  Trim : 0 .. TRIM_MAX;
  StoredWait : 0 .. HORIZON;
  Due : 0 .. HORIZON + 4;
  Cause : enum { placed, slot_full, late, early, route_error, invalid_entry };

  -- a placed flit is named by the slot read at its place edge
  Tag : Slot;

  Stage : record
    valid : boolean;
    wait : TrimmedWait;
    trim : Trim;
    output : Output;
    route_ok : boolean;
    entry_valid : boolean;
    expected_cause : Cause;
    expected_due : Due;
    expected_wait : StoredWait;
  end;

  WriteStage : record
    valid : boolean;
    slot : Slot;
    way : Way;
    tag : Tag;
    wait : StoredWait;
  end;

  Cell : record
    tag : Tag;
    wait : StoredWait;
  end;

  Expected : record
    live : boolean;
    output : Output;
    due : Due;
    wait : StoredWait;
    slot : Slot;
    way : Way;
  end;

var
  read_slot : Slot;
  schedule_stage : Stage;
  trim_stage : Stage;
  write_stage : WriteStage;
  occupied : array [Slot] of array [Way] of boolean;
  destination : array [Slot] of array [Way] of Output;
  cell : array [Slot] of array [Way] of Cell;
  expected : array [Tag] of Expected;

function Saturate(raw : RawWait) : Wait;
begin
  if raw < WAIT_MIN then
    return WAIT_MIN;
  elsif raw > WAIT_MAX then
    return WAIT_MAX;
  else
    return raw;
  end;
end;

-- reference slot check over the flits placed for the same departure cycle
function Fits(output : Output; due : Due) : boolean;
var
  n : 0 .. SLOTS;
begin
  n := 0;
  for t : Tag do
    if expected[t].live then
      if expected[t].due = due then
        if expected[t].output = output then
          return false;
        end;
        n := n + 1;
      end;
    end;
  end;
  return n < WAYS;
end;

procedure Clock();
var
  cause : Cause;
  target : Slot;
  way : Way;
  found : boolean;
  conflict : boolean;
  next_write : WriteStage;
begin
  -- reference time
  for t : Tag do
    if expected[t].live then
      expected[t].due := expected[t].due - 1;
    end;
  end;

  -- place decision from the occupancy before this edge
  undefine next_write;
  next_write.valid := false;
  if trim_stage.valid then
    alias f : trim_stage do
      if !f.entry_valid then
        cause := invalid_entry;
      elsif !f.route_ok then
        cause := route_error;
      elsif f.wait < 0 then
        cause := late;
      elsif f.wait > HORIZON then
        cause := early;
      else
        target := (read_slot + 2 + f.wait) % SLOTS;
        found := false;
        conflict := false;
        for w : Way do
          if occupied[target][w] then
            if destination[target][w] = f.output then
              conflict := true;
            end;
          elsif !found then
            found := true;
            way := w;
          end;
        end;
        if found & !conflict then
          cause := placed;
        else
          cause := slot_full;
        end;
      end;

      if cause = placed then
        assert f.expected_cause = placed "flit placed that must be dropped";
        assert f.expected_due - 1 = 2 + f.wait "flit placed for the wrong departure cycle";
        assert Fits(f.output, f.expected_due - 1) "flit placed into a full slot";
        next_write.valid := true;
        next_write.slot := target;
        next_write.way := way;
        next_write.tag := read_slot;
        next_write.wait := f.wait;
      elsif cause = slot_full then
        assert f.expected_cause = placed "slot-full count for a flit with another drop cause";
        assert !Fits(f.output, f.expected_due - 1) "slot-full drop of a flit that fits";
      else
        assert f.expected_cause = cause "drop counted under the wrong cause";
      end;
    end;
  end;

  -- read of both ways, old data on a same-edge write
  for w : Way do
    if occupied[read_slot][w] then
      alias c : cell[read_slot][w] do
        assert !isundefined(c.tag) "occupied way read before its write";
        alias e : expected[c.tag] do
          assert e.live "flit leaves that was never placed";
          assert e.slot = read_slot & e.way = w "flit leaves from a way it does not own";
          assert e.due = 0 "flit leaves at the wrong cycle";
          assert e.output = destination[read_slot][w] "flit leaves for the wrong output";
          assert e.wait = c.wait "flit leaves with the wrong stored wait";
          undefine e;
          e.live := false;
        end;
      end;
      occupied[read_slot][w] := false;
      undefine destination[read_slot][w];
      undefine cell[read_slot][w];
    end;
  end;

  for t : Tag do
    if expected[t].live then
      assert expected[t].due != 0 "placed flit missed its departure cycle";
    end;
  end;

  -- write port
  if write_stage.valid then
    alias c : cell[write_stage.slot][write_stage.way] do
      assert isundefined(c.tag) "write over a flit that has not left";
      c.tag := write_stage.tag;
      c.wait := write_stage.wait;
    end;
  end;
  write_stage := next_write;

  -- occupancy set after the clear, so the set wins on one slot
  if next_write.valid then
    occupied[next_write.slot][next_write.way] := true;
    destination[next_write.slot][next_write.way] := trim_stage.output;
    alias e : expected[next_write.tag] do
      assert !e.live "flit name still in use";
      e.live := true;
      e.output := trim_stage.output;
      e.due := trim_stage.expected_due - 1;
      e.wait := trim_stage.expected_wait;
      e.slot := next_write.slot;
      e.way := next_write.way;
    end;
  end;

  -- trim stage
  if schedule_stage.valid then
    trim_stage := schedule_stage;
    if !isundefined(schedule_stage.wait) then
      trim_stage.wait := schedule_stage.wait + schedule_stage.trim;
    end;
    undefine trim_stage.trim;
    if !isundefined(trim_stage.expected_due) then
      trim_stage.expected_due := trim_stage.expected_due - 1;
    end;
  else
    undefine trim_stage;
    trim_stage.valid := false;
  end;

  undefine schedule_stage;
  schedule_stage.valid := false;
  read_slot := (read_slot + 1) % SLOTS;
end;

procedure Arrive(entry_valid : boolean; route_ok : boolean);
begin
  Clock();
  schedule_stage.valid := true;
  schedule_stage.entry_valid := entry_valid;
  schedule_stage.route_ok := route_ok;
  if !entry_valid then
    schedule_stage.expected_cause := invalid_entry;
  elsif !route_ok then
    schedule_stage.expected_cause := route_error;
  end;
end;

-- reference outcome from the unsaturated wait
procedure Time(raw : RawWait; trim : Trim);
var
  true_wait : -64 .. 64;
begin
  schedule_stage.wait := Saturate(raw);
  schedule_stage.trim := trim;
  true_wait := raw + trim;
  if true_wait < 0 then
    schedule_stage.expected_cause := late;
  elsif true_wait > HORIZON then
    schedule_stage.expected_cause := early;
  else
    schedule_stage.expected_cause := placed;
    schedule_stage.expected_due := 4 + true_wait;
    schedule_stage.expected_wait := true_wait;
  end;
end;

startstate
begin
  read_slot := 0;
  undefine schedule_stage;
  schedule_stage.valid := false;
  undefine trim_stage;
  trim_stage.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  for s : Slot do
    for w : Way do
      occupied[s][w] := false;
      undefine destination[s][w];
      undefine cell[s][w];
    end;
  end;
  for t : Tag do
    undefine expected[t];
    expected[t].live := false;
  end;
end;

rule "idle"
  true
==>
begin
  Clock();
end;

rule "invalid entry"
  true
==>
begin
  Arrive(false, false);
end;

rule "route error"
  true
==>
begin
  Arrive(true, false);
end;

ruleset raw : RawWait; trim : Trim do
  rule "late or early"
    raw + trim < 0 | raw + trim > HORIZON
  ==>
  begin
    Arrive(true, true);
    Time(raw, trim);
  end;
end;

ruleset raw : RawWait; trim : Trim; output : Output do
  rule "arrive"
    raw + trim >= 0 & raw + trim <= HORIZON
  ==>
  begin
    Arrive(true, true);
    Time(raw, trim);
    schedule_stage.output := output;
  end;
end;

-- ownership and data of every slot and way, in one pass over the reference
function Owned() : boolean;
var
  owners : array [Slot] of array [Way] of 0 .. SLOTS;
begin
  for s : Slot do
    for w : Way do
      owners[s][w] := 0;
    end;
  end;

  for t : Tag do
    if expected[t].live then
      alias s : expected[t].slot; w : expected[t].way do
        if !occupied[s][w] | destination[s][w] != expected[t].output then
          return false;
        end;
        if isundefined(cell[s][w].tag) then
          if !(write_stage.valid & write_stage.tag = t & write_stage.slot = s & write_stage.way = w) then
            return false;
          end;
        elsif cell[s][w].tag != t then
          return false;
        end;
        owners[s][w] := owners[s][w] + 1;
      end;
    end;
  end;

  for s : Slot do
    for w : Way do
      if occupied[s][w] & owners[s][w] != 1 then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "every occupied way holds exactly its own flit"
  Owned();

invariant "ways of a slot hold different outputs"
  forall s : Slot do
    forall w : Way do
      forall v : Way do
        (w < v & occupied[s][w] & occupied[s][v])
          -> destination[s][w] != destination[s][v]
      end
    end
  end;
