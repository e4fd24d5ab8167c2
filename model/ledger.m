const
  STREAMS : 2;
  SLACK_MAX : 3;
  COUNT_MAX : 3;
  ADDEND_MAX : 1;
  FORWARD_UPDATE : 1;
  FORWARD_WRITTEN : 1;
  FORWARD_READ_EDGE : 1;

type
  Stream : scalarset(STREAMS);
  Slack : 0 .. SLACK_MAX;
  Count : 0 .. COUNT_MAX;
  Addend : 0 .. ADDEND_MAX;
  Operation : enum { eject, register_read, register_clear, register_write };

  Entry : record
    slack : Slack;
    count : Count;
  end;

  -- data holds the read port output, captured at the read edge
  Request : record
    valid : boolean;
    operation : Operation;
    stream : Stream;
    addend : Addend;
    value : Entry;
    data : Entry;
  end;

  Result : record
    valid : boolean;
    write : boolean;
    stream : Stream;
    entry : Entry;
  end;

var
  memory : array [Stream] of Entry;
  pending : Request;
  busy : boolean;
  request_stage : Request;
  read_stage : Request;
  data_stage : Request;
  update_stage : Result;
  written : Result;
  written_at_read : Result;
  reference : array [Stream] of Entry;
  expected_read : Entry;

function Add(entry : Entry; addend : Addend) : Entry;
var
  next : Entry;
begin
  if entry.slack + addend > SLACK_MAX then
    next.slack := SLACK_MAX;
  else
    next.slack := entry.slack + addend;
  end;
  if entry.count = COUNT_MAX then
    next.count := COUNT_MAX;
  else
    next.count := entry.count + 1;
  end;
  return next;
end;

function Zero() : Entry;
var
  zero : Entry;
begin
  zero.slack := 0;
  zero.count := 0;
  return zero;
end;

function Matches(r : Result; stream : Stream) : boolean;
begin
  return r.valid & r.write & r.stream = stream;
end;

procedure Idle(var r : Result);
begin
  undefine r;
  r.valid := false;
end;

-- reference applies each operation whole, in the order it enters the pipeline
procedure Apply(q : Request);
begin
  switch q.operation
    case eject:
      reference[q.stream] := Add(reference[q.stream], q.addend);
    case register_read:
      expected_read := reference[q.stream];
    case register_clear:
      reference[q.stream] := Zero();
    case register_write:
      reference[q.stream] := q.value;
  end;
end;

procedure Clock(arrival : Request);
var
  source : Entry;
  next_update : Result;
  next_request : Request;
begin
  -- update stage, youngest writer of the same stream first
  Idle(next_update);
  if data_stage.valid then
    alias d : data_stage do
      if FORWARD_UPDATE = 1 & Matches(update_stage, d.stream) then
        source := update_stage.entry;
      elsif FORWARD_WRITTEN = 1 & Matches(written, d.stream) then
        source := written.entry;
      elsif FORWARD_READ_EDGE = 1 & Matches(written_at_read, d.stream) then
        source := written_at_read.entry;
      else
        source := d.data;
      end;

      next_update.valid := true;
      next_update.stream := d.stream;
      switch d.operation
        case eject:
          next_update.write := true;
          next_update.entry := Add(source, d.addend);
        case register_read:
          next_update.write := false;
          next_update.entry := source;
          assert source = expected_read "register read returns the wrong entry";
        case register_clear:
          next_update.write := true;
          next_update.entry := Zero();
        case register_write:
          next_update.write := true;
          next_update.entry := d.value;
      end;

      if d.operation != eject then
        assert busy "register result without a busy operation";
        busy := false;
        undefine expected_read;
      end;
    end;
  end;

  -- read port sees the memory before this edge's write
  if read_stage.valid then
    data_stage := read_stage;
  else
    undefine data_stage;
    data_stage.valid := false;
  end;
  if request_stage.valid then
    read_stage := request_stage;
    if request_stage.operation = eject | request_stage.operation = register_read then
      read_stage.data := memory[request_stage.stream];
    end;
  else
    undefine read_stage;
    read_stage.valid := false;
  end;

  -- write port
  written_at_read := written;
  if update_stage.valid & update_stage.write then
    memory[update_stage.stream] := update_stage.entry;
    written := update_stage;
  else
    Idle(written);
  end;
  update_stage := next_update;

  -- request, an eject first
  next_request := arrival;
  if !arrival.valid & pending.valid then
    next_request := pending;
    undefine pending;
    pending.valid := false;
  end;
  request_stage := next_request;
  if next_request.valid then
    Apply(next_request);
  end;
end;

function Writes(r : Request; stream : Stream) : boolean;
begin
  return r.valid & r.operation != register_read & r.stream = stream;
end;

-- read data that a forwarded result will replace, and history that no
-- operation in flight can still take, are dropped
procedure Forget();
begin
  if data_stage.valid then
    if (FORWARD_UPDATE = 1 & Matches(update_stage, data_stage.stream))
       | (FORWARD_WRITTEN = 1 & Matches(written, data_stage.stream))
       | (FORWARD_READ_EDGE = 1 & Matches(written_at_read, data_stage.stream)) then
      undefine data_stage.data;
    end;
  end;
  if read_stage.valid then
    if (FORWARD_UPDATE = 1 & Writes(data_stage, read_stage.stream))
       | (FORWARD_WRITTEN = 1 & Matches(update_stage, read_stage.stream))
       | (FORWARD_READ_EDGE = 1 & Matches(written, read_stage.stream)) then
      undefine read_stage.data;
    end;
  end;

  if written_at_read.valid then
    if !(data_stage.valid & data_stage.stream = written_at_read.stream) then
      Idle(written_at_read);
    end;
  end;
  if written.valid then
    if !(data_stage.valid & data_stage.stream = written.stream)
       & !(read_stage.valid & read_stage.stream = written.stream) then
      Idle(written);
    end;
  end;
end;

procedure Issue(operation : Operation; stream : Stream; value : Entry);
begin
  assert !pending.valid "register operation issued over a pending one";
  busy := true;
  pending.valid := true;
  pending.operation := operation;
  pending.stream := stream;
  pending.value := value;
end;

startstate
begin
  for s : Stream do
    memory[s] := Zero();
    reference[s] := Zero();
  end;
  undefine pending;
  pending.valid := false;
  busy := false;
  undefine request_stage;
  request_stage.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine data_stage;
  data_stage.valid := false;
  Idle(update_stage);
  Idle(written);
  Idle(written_at_read);
  undefine expected_read;
end;

rule "idle"
  true
==>
var
  none : Request;
begin
  undefine none;
  none.valid := false;
  Clock(none);
  Forget();
end;

ruleset s : Stream; addend : Addend do
  rule "eject"
    true
  ==>
  var
    request : Request;
  begin
    undefine request;
    request.valid := true;
    request.operation := eject;
    request.stream := s;
    request.addend := addend;
    Clock(request);
    Forget();
  end;
end;

-- a register operation is taken between edges and waits in pending
ruleset s : Stream; operation : Operation do
  rule "register read or clear"
    !busy & (operation = register_read | operation = register_clear)
  ==>
  var
    none : Entry;
  begin
    undefine none;
    Issue(operation, s, none);
  end;
end;

-- written values: all ones, and one that an eject can still raise
ruleset s : Stream; full : boolean do
  rule "register write"
    !busy
  ==>
  var
    value : Entry;
  begin
    if full then
      value.slack := SLACK_MAX;
      value.count := COUNT_MAX;
    else
      value.slack := SLACK_MAX - 1;
      value.count := 1;
    end;
    Issue(register_write, s, value);
  end;
end;

invariant "memory matches the reference when the pipeline is empty"
  (!request_stage.valid & !read_stage.valid & !data_stage.valid & !update_stage.valid)
    -> forall s : Stream do
         memory[s] = reference[s]
       end;

invariant "at most one register operation in flight"
  busy
    = (pending.valid
       | (request_stage.valid & request_stage.operation != eject)
       | (read_stage.valid & read_stage.operation != eject)
       | (data_stage.valid & data_stage.operation != eject));

liveness "register operation completes"
  !busy;
