-- Endpoint-state read-modify-write pipeline, one rule per core clock edge

const
  ENDPOINTS: 2;
  PACKETS: 4;
  BURST: 2;
  DEADLINES: 4;
  INTERVAL: 1;

  -- Bypass sources into stage 2
  BYPASS_STAGE3: true;
  BYPASS_PENDING: true;

type
  endpoint_t: 0..ENDPOINTS-1;
  slot_t: enum { READ_SLOT, WRITE_SLOT };
  operation_t: enum { ENQUEUE, AHB_WRITE, AHB_READ };

  -- progress word: packet count; schedule word: packets in the current
  -- interval and next deadline
  word_t: record
    packets: 0..PACKETS-1;
    in_interval: 0..BURST-1;
    deadline: 0..DEADLINES-1;
  end;

  -- expected holds the golden result at acceptance: the word for AHB_READ,
  -- the returned deadline for ENQUEUE
  request_t: record
    valid: boolean;
    operation: operation_t;
    endpoint: endpoint_t;
    data: word_t;
    expected: word_t;
  end;

  write_t: record
    valid: boolean;
    endpoint: endpoint_t;
    data: word_t;
  end;

var
  slot: slot_t;
  stage1: request_t;
  stage2: request_t;
  stage3: write_t;
  pending: write_t;
  read_data: word_t;
  ram: array[endpoint_t] of word_t;
  golden: array[endpoint_t] of word_t;

function Enqueue(word: word_t): word_t;
var
  next: word_t;
begin
  next.packets := (word.packets + 1) % PACKETS;
  if word.in_interval + 1 = BURST then
    next.in_interval := 0;
    next.deadline := (word.deadline + INTERVAL) % DEADLINES;
  else
    next.in_interval := word.in_interval + 1;
    next.deadline := word.deadline;
  end;
  return next;
end;

procedure ClearRequest(var request: request_t);
begin
  request.valid := false;
  undefine request.operation;
  undefine request.endpoint;
  undefine request.data;
  undefine request.expected;
end;

procedure ClearWrite(var write: write_t);
begin
  write.valid := false;
  undefine write.endpoint;
  undefine write.data;
end;

startstate "reset"
  slot := READ_SLOT;
  ClearRequest(stage1);
  ClearRequest(stage2);
  ClearWrite(stage3);
  ClearWrite(pending);
  undefine read_data;
  for e: endpoint_t do
    ram[e].packets := 0;
    ram[e].in_interval := 0;
    ram[e].deadline := 0;
  end;
  golden := ram;
end;

-- One rising edge of core_clk. The operation offered at this edge enters
-- stage 1 and is applied to the golden model at once. Operations are taken
-- only at the edge that starts a read slot, one every second cycle.
-- offer: 0 nothing, 1 enqueue, 2 AHB write, 3 AHB read
ruleset offer: 0..3; endpoint: endpoint_t; packets: 0..PACKETS-1; deadline: 0..DEADLINES-1 do
rule "clock edge"
  (offer = 0 -> endpoint = 0)
  & (offer != 2 -> (packets = 0 & deadline = 0))
  & (offer = 0 | slot = WRITE_SLOT)
==>
var
  base: word_t;
  result: word_t;
  next_stage3: write_t;
  next_pending: write_t;
  next_read_data: word_t;
begin
  -- SRAM port: one access in this cycle
  undefine next_read_data;
  if slot = READ_SLOT then
    if stage1.valid then
      next_read_data := ram[stage1.endpoint];
    end;
  else
    assert !stage1.valid "stage 1 outside a read slot";
    if pending.valid then
      ram[pending.endpoint] := pending.data;
    elsif stage3.valid then
      ram[stage3.endpoint] := stage3.data;
    end;
  end;

  -- stage 3 to the pending write
  next_pending := pending;
  if slot = WRITE_SLOT & pending.valid then
    ClearWrite(next_pending);
  end;
  if stage3.valid & !(slot = WRITE_SLOT & !pending.valid) then
    assert !next_pending.valid "stage 3 needs a stall: pending write still occupied";
    next_pending := stage3;
  end;

  -- stage 2: bypass and compute
  ClearWrite(next_stage3);
  if stage2.valid then
    if BYPASS_STAGE3 & stage3.valid & stage3.endpoint = stage2.endpoint then
      base := stage3.data;
    elsif BYPASS_PENDING & pending.valid & pending.endpoint = stage2.endpoint then
      base := pending.data;
    else
      base := read_data;
    end;

    switch stage2.operation
    case ENQUEUE:
      assert base.deadline = stage2.expected.deadline "enqueue returned a wrong deadline";
      result := Enqueue(base);
      next_stage3.valid := true;
      next_stage3.endpoint := stage2.endpoint;
      next_stage3.data := result;
    case AHB_WRITE:
      next_stage3.valid := true;
      next_stage3.endpoint := stage2.endpoint;
      next_stage3.data := stage2.data;
    case AHB_READ:
      assert base = stage2.expected "AHB read returned a stale value";
    end;
  end;

  -- advance
  stage3 := next_stage3;
  pending := next_pending;
  read_data := next_read_data;
  stage2 := stage1;
  ClearRequest(stage1);

  if offer != 0 then
    stage1.valid := true;
    stage1.endpoint := endpoint;
    switch offer
    case 1:
      stage1.operation := ENQUEUE;
      stage1.expected := golden[endpoint];
      golden[endpoint] := Enqueue(golden[endpoint]);
    case 2:
      stage1.operation := AHB_WRITE;
      stage1.data.packets := packets;
      stage1.data.in_interval := 0;
      stage1.data.deadline := deadline;
      golden[endpoint] := stage1.data;
    case 3:
      stage1.operation := AHB_READ;
      stage1.expected := golden[endpoint];
    end;
  end;

  if slot = READ_SLOT then
    slot := WRITE_SLOT;
  else
    slot := READ_SLOT;
  end;
end;
end;


-- Properties

function Same(a: word_t; b: word_t): boolean;
begin
  return a.packets = b.packets & a.in_interval = b.in_interval & a.deadline = b.deadline;
end;

-- Stage 3 is newer than the pending write, which is newer than the SRAM.
function NewestIsGolden(e: endpoint_t): boolean;
begin
  if stage3.valid & stage3.endpoint = e then
    return Same(stage3.data, golden[e]);
  elsif pending.valid & pending.endpoint = e then
    return Same(pending.data, golden[e]);
  else
    return Same(ram[e], golden[e]);
  end;
end;

function Updating(request: request_t; e: endpoint_t): boolean;
begin
  return request.valid & request.endpoint = e & request.operation != AHB_READ;
end;

invariant "newest value equals the golden model"
  forall e: endpoint_t do
    (!Updating(stage1, e) & !Updating(stage2, e)) -> NewestIsGolden(e)
  end;
