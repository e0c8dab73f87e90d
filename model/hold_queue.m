-- Hold queue message protocol of one port, with its far end

const
  DEPTH: 3;
  SEQS: 8;
  DUPLICATE_WINDOW: 4;
  TAGS: 16;
  BUFFERS: 2;
  FORWARD_SLOTS: 3;
  BACK_SLOTS: 3;
  MAX_FAULTS: 3;
  CREDIT_MAX: 7;

  -- Each switch, flipped, brings back one counterexample of the README.
  ACKS_IN_RECOVER: true;
  REPLAY_TAKES_CREDITS: true;
  TIMEOUT_WITHOUT_ENTRIES: true;
  CREDIT_LOSS: true;
  CREDIT_DUPLICATION: false;

type
  seq_t: 0..SEQS-1;
  tag_t: 0..TAGS-1;
  count_t: 0..DEPTH;
  index_t: 0..DEPTH-1;
  credit_t: -DEPTH..CREDIT_MAX;
  link_t: enum { START, UP, RECOVER, RESYNC, REPLAY_WAIT };
  block_kind_t: enum { HEADER, RETRY, SYNC };
  ack_kind_t: enum { GOOD, BAD, CREDIT };

  staged_t: record
    valid: boolean;
    seq: seq_t;
    tag: tag_t;
  end;

  block_t: record
    kind: block_kind_t;
    seq: seq_t;
    tag: tag_t;
  end;

  ack_t: record
    kind: ack_kind_t;
    seq: seq_t;
  end;

var
  -- transmitter
  link: link_t;
  held: array[index_t] of tag_t;
  held_count: count_t;
  oldest: seq_t;
  next_tag: tag_t;
  slot: staged_t;
  framed: staged_t;
  retry_due: boolean;
  replay_running: boolean;
  replay_next: count_t;
  credits: credit_t;

  -- channels
  forward: array[0..FORWARD_SLOTS-1] of block_t;
  forward_count: 0..FORWARD_SLOTS;
  back: array[0..BACK_SLOTS-1] of ack_t;
  back_count: 0..BACK_SLOTS;
  faults: 0..MAX_FAULTS;

  -- far end
  far_synced: boolean;
  far_last: seq_t;
  far_tag: tag_t;
  far_discarding: boolean;
  far_ack_due: boolean;
  far_used: 0..BUFFERS;

-- Channels

procedure PushForward(kind: block_kind_t; seq: seq_t; tag: tag_t);
begin
  assert forward_count < FORWARD_SLOTS "forward channel overflow";
  forward[forward_count].kind := kind;
  if kind = HEADER then
    forward[forward_count].seq := seq;
    forward[forward_count].tag := tag;
  end;
  forward_count := forward_count + 1;
end;

procedure PushRetry();
begin
  assert forward_count < FORWARD_SLOTS "forward channel overflow";
  forward[forward_count].kind := RETRY;
  forward_count := forward_count + 1;
end;

procedure PushSync();
begin
  assert forward_count < FORWARD_SLOTS "forward channel overflow";
  forward[forward_count].kind := SYNC;
  forward_count := forward_count + 1;
end;

procedure RemoveForward(position: 0..FORWARD_SLOTS-1);
begin
  for i: 0..FORWARD_SLOTS-2 do
    if i >= position & i + 1 < forward_count then
      forward[i] := forward[i+1];
    end;
  end;
  forward_count := forward_count - 1;
  undefine forward[forward_count];
end;

procedure DuplicateForward(position: 0..FORWARD_SLOTS-1);
begin
  for i: 0..FORWARD_SLOTS-1 do
    if FORWARD_SLOTS - 1 - i > position & FORWARD_SLOTS - 1 - i <= forward_count then
      forward[FORWARD_SLOTS-1-i] := forward[FORWARD_SLOTS-2-i];
    end;
  end;
  forward_count := forward_count + 1;
end;

procedure PushBack(kind: ack_kind_t; seq: seq_t);
begin
  assert back_count < BACK_SLOTS "acknowledgement channel overflow";
  back[back_count].kind := kind;
  if kind = GOOD then
    back[back_count].seq := seq;
  end;
  back_count := back_count + 1;
end;

procedure PushBackNoSeq(kind: ack_kind_t);
begin
  assert back_count < BACK_SLOTS "acknowledgement channel overflow";
  back[back_count].kind := kind;
  back_count := back_count + 1;
end;

procedure RemoveBack(position: 0..BACK_SLOTS-1);
begin
  for i: 0..BACK_SLOTS-2 do
    if i >= position & i + 1 < back_count then
      back[i] := back[i+1];
    end;
  end;
  back_count := back_count - 1;
  undefine back[back_count];
end;

procedure DuplicateBack(position: 0..BACK_SLOTS-1);
begin
  for i: 0..BACK_SLOTS-1 do
    if BACK_SLOTS - 1 - i > position & BACK_SLOTS - 1 - i <= back_count then
      back[BACK_SLOTS-1-i] := back[BACK_SLOTS-2-i];
    end;
  end;
  back_count := back_count + 1;
end;

-- Transmitter procedures

procedure ClearStaging();
begin
  slot.valid := false;
  undefine slot.seq;
  undefine slot.tag;
  framed.valid := false;
  undefine framed.seq;
  undefine framed.tag;
end;

procedure EndReplayWhenSent();
begin
  if replay_running & replay_next >= held_count & !framed.valid then
    replay_running := false;
    undefine replay_next;
  end;
end;

-- Acknowledges the held entries up to and including seq.
procedure Acknowledge(seq: seq_t);
var
  freed: count_t;
begin
  freed := ((seq + SEQS - oldest) % SEQS) + 1;
  assert freed <= held_count "acknowledgement beyond the held window";
  for i: index_t do
    if i + freed < held_count then
      held[i] := held[i+freed];
    else
      undefine held[i];
    end;
  end;
  held_count := held_count - freed;
  oldest := (oldest + freed) % SEQS;
  if replay_running then
    if replay_next >= freed then
      replay_next := replay_next - freed;
    else
      replay_next := 0;
    end;
  end;
  EndReplayWhenSent();
end;

function InWindow(seq: seq_t): boolean;
begin
  return (seq + SEQS - oldest) % SEQS < held_count;
end;

function IsDuplicate(seq: seq_t): boolean;
var
  behind: 0..SEQS-1;
begin
  behind := (oldest + SEQS - seq) % SEQS;
  return behind >= 1 & behind <= DUPLICATE_WINDOW;
end;

procedure StartReplay();
begin
  ClearStaging();
  replay_running := false;
  undefine replay_next;
  retry_due := true;
end;

procedure EnterRecover();
begin
  ClearStaging();
  retry_due := false;
  replay_running := false;
  undefine replay_next;
  link := RECOVER;
end;

procedure AddCredit();
begin
  if credits < CREDIT_MAX then
    credits := credits + 1;
  end;
end;

-- Start state

startstate "link start"
  link := START;
  undefine held;
  held_count := 0;
  oldest := 0;
  next_tag := 0;
  slot.valid := false;
  undefine slot.seq;
  undefine slot.tag;
  framed.valid := false;
  undefine framed.seq;
  undefine framed.tag;
  retry_due := false;
  replay_running := false;
  undefine replay_next;
  credits := 0;
  undefine forward;
  forward_count := 0;
  undefine back;
  back_count := 0;
  faults := 0;
  far_synced := false;
  far_last := SEQS - 1;
  far_tag := 0;
  far_discarding := false;
  far_ack_due := false;
  far_used := 0;
end;

-- Transmitter

rule "allocate into the pending slot"
  link = UP & !retry_due & !replay_running & !slot.valid
  & held_count < DEPTH & credits > 0
==>
begin
  held[held_count] := next_tag;
  slot.valid := true;
  slot.seq := (oldest + held_count) % SEQS;
  slot.tag := next_tag;
  held_count := held_count + 1;
  next_tag := (next_tag + 1) % TAGS;
  credits := credits - 1;
end;

rule "frame the slot header"
  link = UP & slot.valid & !framed.valid
==>
begin
  framed := slot;
  slot.valid := false;
  undefine slot.seq;
  undefine slot.tag;
end;

rule "send RETRY"
  link = UP & retry_due & !framed.valid & forward_count < FORWARD_SLOTS
==>
begin
  PushRetry();
  retry_due := false;
  replay_running := true;
  replay_next := 0;
  EndReplayWhenSent();
end;

rule "frame a replayed header"
  link = UP & replay_running & !framed.valid & replay_next < held_count
==>
begin
  framed.valid := true;
  framed.seq := (oldest + replay_next) % SEQS;
  framed.tag := held[replay_next];
  replay_next := replay_next + 1;
end;

rule "send the framed header"
  link = UP & framed.valid & forward_count < FORWARD_SLOTS
==>
begin
  PushForward(HEADER, framed.seq, framed.tag);
  framed.valid := false;
  undefine framed.seq;
  undefine framed.tag;
  EndReplayWhenSent();
end;

rule "send SYNC"
  (link = START | link = RESYNC) & forward_count < FORWARD_SLOTS
==>
begin
  PushSync();
  credits := 0;
  if link = START then
    link := UP;
  else
    link := REPLAY_WAIT;
  end;
end;

-- The timer itself is not modelled: it may expire in any state where it runs.
rule "acknowledgement timeout"
  (link = UP & (held_count > 0 | (TIMEOUT_WITHOUT_ENTRIES & credits <= 0)))
  | (link = REPLAY_WAIT & (held_count > 0 | TIMEOUT_WITHOUT_ENTRIES))
==>
begin
  EnterRecover();
end;

rule "link_up falls"
  (link = UP | link = REPLAY_WAIT | link = RESYNC) & faults < MAX_FAULTS
==>
begin
  faults := faults + 1;
  EnterRecover();
end;

-- Retraining loses every block and acknowledgement in flight, and the far end
-- speaks again only after it has seen the SYNC.
rule "link retrained"
  link = RECOVER
==>
begin
  undefine forward;
  forward_count := 0;
  undefine back;
  back_count := 0;
  far_synced := false;
  far_ack_due := false;
  link := RESYNC;
end;

rule "acknowledgement or credit arrives"
  back_count > 0
==>
var
  kind: ack_kind_t;
  seq: seq_t;
  replayed: count_t;
begin
  kind := back[0].kind;
  if kind = GOOD then
    seq := back[0].seq;
  end;
  RemoveBack(0);

  switch link
  case UP:
    switch kind
    case GOOD:
      if InWindow(seq) then
        Acknowledge(seq);
      elsif IsDuplicate(seq) then
        -- ignored
      else
        error "good acknowledgement outside the window";
      end;
    case BAD:
      StartReplay();
    case CREDIT:
      AddCredit();
    end;

  case REPLAY_WAIT:
    switch kind
    case GOOD:
      if InWindow(seq) then
        Acknowledge(seq);
      elsif !IsDuplicate(seq) then
        error "good acknowledgement outside the window in REPLAY_WAIT";
      end;
      if held_count > 0 then
        retry_due := true;
      end;
      if REPLAY_TAKES_CREDITS then
        credits := credits - held_count;
      end;
      link := UP;
    case BAD:
      if held_count > 0 then
        retry_due := true;
      end;
      if REPLAY_TAKES_CREDITS then
        credits := credits - held_count;
      end;
      link := UP;
    case CREDIT:
      AddCredit();
    end;

  case RECOVER:
    if !ACKS_IN_RECOVER then
      error "acknowledgement or credit in RECOVER";
    end;
    if kind = GOOD then
      if InWindow(seq) then
        Acknowledge(seq);
      elsif !IsDuplicate(seq) then
        error "good acknowledgement outside the window in RECOVER";
      end;
    end;

  else
    error "acknowledgement or credit in an unexpected link state";
  end;
end;

-- Far end

ruleset corrupt: boolean do
rule "block arrives at the far end"
  forward_count > 0 & (!corrupt | (faults < MAX_FAULTS & forward[0].kind = HEADER))
  & (forward[0].kind != SYNC | back_count + 1 + BUFFERS - far_used <= BACK_SLOTS)
  & (forward[0].kind != HEADER | back_count < BACK_SLOTS)
==>
var
  block: block_t;
begin
  block := forward[0];
  RemoveForward(0);
  if corrupt then
    faults := faults + 1;
  end;

  switch block.kind
  case SYNC:
    -- A second SYNC on a trained link only resets the descrambler. Credits
    -- advertised twice would overrun the receive buffers.
    if !far_synced then
      far_synced := true;
      far_ack_due := false;
      PushBack(GOOD, far_last);
      for i: 1..BUFFERS do
        if i <= BUFFERS - far_used then
          PushBackNoSeq(CREDIT);
        end;
      end;
    end;

  case RETRY:
    assert far_synced "RETRY before SYNC";
    far_discarding := false;

  case HEADER:
    assert far_synced "header before SYNC";
    if far_discarding then
      -- waiting for RETRY
    elsif corrupt then
      PushBackNoSeq(BAD);
      far_discarding := true;
    else
      assert block.seq = block.tag % SEQS "header content does not match its sequence number";
      if block.seq = (far_last + 1) % SEQS then
        assert block.tag = far_tag "far end accepted a header out of order";
        assert far_used < BUFFERS "far end receive buffer overflow";
        far_last := block.seq;
        far_tag := (far_tag + 1) % TAGS;
        far_used := far_used + 1;
        far_ack_due := true;
      elsif (far_last + SEQS - block.seq) % SEQS < DUPLICATE_WINDOW then
        -- duplicate, discarded
      else
        -- a header was lost ahead of this one
        PushBackNoSeq(BAD);
        far_discarding := true;
      end;
    end;
  end;
end;
end;

rule "far end acknowledges"
  far_synced & far_ack_due & back_count < BACK_SLOTS
==>
begin
  PushBack(GOOD, far_last);
  far_ack_due := false;
end;

rule "far end frees a receive buffer"
  far_used > 0 & (!far_synced | back_count < BACK_SLOTS)
==>
begin
  far_used := far_used - 1;
  if far_synced then
    PushBackNoSeq(CREDIT);
  end;
end;

-- Faults

ruleset position: 0..FORWARD_SLOTS-1 do
rule "block lost"
  position < forward_count & faults < MAX_FAULTS
==>
begin
  faults := faults + 1;
  RemoveForward(position);
end;

rule "block duplicated"
  position < forward_count & forward_count < FORWARD_SLOTS & faults < MAX_FAULTS
==>
begin
  faults := faults + 1;
  DuplicateForward(position);
end;
end;

ruleset position: 0..BACK_SLOTS-1 do
rule "acknowledgement or credit lost"
  position < back_count & faults < MAX_FAULTS
  & (CREDIT_LOSS | back[position].kind != CREDIT)
==>
begin
  faults := faults + 1;
  RemoveBack(position);
end;

rule "acknowledgement or credit duplicated"
  position < back_count & back_count < BACK_SLOTS & faults < MAX_FAULTS
  & (CREDIT_DUPLICATION | back[position].kind != CREDIT)
==>
begin
  faults := faults + 1;
  DuplicateBack(position);
end;
end;

-- Properties

invariant "held entries carry consecutive tags"
  forall i: index_t do
    i < held_count -> held[i] = (next_tag + TAGS - held_count + i) % TAGS
  end;

invariant "far end is between the oldest held entry and the newest"
  (far_last + SEQS + 1 - oldest) % SEQS <= held_count;

invariant "an entry is freed only after the far end accepted it"
  (far_tag + TAGS + held_count - next_tag) % TAGS <= held_count;

invariant "staged headers are the newest held entries"
  (slot.valid -> (held_count > 0 & slot.tag = held[held_count-1]
                  & slot.seq = (oldest + held_count - 1) % SEQS))
  & (framed.valid & !replay_running -> framed.seq = framed.tag % SEQS);

invariant "no allocation while a replay is due or running"
  (retry_due | replay_running) -> !slot.valid;

liveness "the port drains and can allocate again"
  link = UP & held_count = 0 & credits > 0 & !retry_due & !replay_running;
