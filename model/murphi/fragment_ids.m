-- ---------------------------------------------------------------------------
-- fragment_ids.m : GSE fragment IDs and data-field fill policy
-- ---------------------------------------------------------------------------

-- VARIANT selects one deliberate fault (0 is the design as specified):
--   1  pad when the next PDU can be neither placed nor split
--   2  next PDU goes ahead of its own flow's open rest
--   3  split without the fragment-buffer limit on the rest
--   4  ID freed when its rest is first resumed
--   5  only the oldest rest may fill the space, padding if it cannot
--   6  middle fragment takes every PDU byte of its rest
const
  FRAG_IDS: 2;
  FLOWS:    3;
  QUEUE:    2;
  REST_AGE: 4;
  VARIANT:  0;

  -- sizes in units that stand for bytes
  HEAD_WHOLE:  2;
  HEAD_START:  3;
  HEAD_MIDDLE: 1;
  CRC:         1;
  BUFFER:      9;
  PDU_MAX:     10;
  FIELD_SHORT: 5;
  FIELD_LONG:  8;

type
  id_t:     scalarset(FRAG_IDS);
  flow_t:   scalarset(FLOWS);
  length_t: 0 .. PDU_MAX;
  space_t:  0 .. FIELD_LONG;
  age_t:    0 .. REST_AGE;
  later_t:  0 .. QUEUE + FRAG_IDS;
  queue_t:  0 .. QUEUE - 1;
  rest_t:   0 .. FRAG_IDS - 1;
  action_t: enum { PAD, WHOLE, SPLIT, RESUME };

  -- "later" counts the PDUs of the same flow that arrived after this one
  pdu_t: record
    flow:   flow_t;
    length: length_t;
    later:  later_t;
  end;

  -- open rest in the packer: PDU bytes still to send (the CRC-32 follows)
  open_t: record
    id:    id_t;
    flow:  flow_t;
    left:  length_t;
    age:   age_t;
    later: later_t;
  end;

  -- reassembly state of one ID in the receiver
  receiver_t: record
    open:  boolean;
    flow:  flow_t;
    later: later_t;
    left:  0 .. PDU_MAX + CRC;
  end;

  choice_t: record
    action: action_t;
    index:  rest_t;
  end;

var
  -- encapsulator output, oldest first
  queue:  array [queue_t] of pdu_t;
  queued: 0 .. QUEUE;

  -- open rests, oldest split first
  rests: array [rest_t] of open_t;
  opened: 0 .. FRAG_IDS;
  busy:  array [id_t] of boolean;

  -- data field being filled
  field_open: boolean;
  space:      space_t;

  -- checker: GSE receiver and PDUs owed per flow
  receiver: array [id_t] of receiver_t;
  owed:     array [flow_t] of later_t;

-- ---------------------------------------------------------------------------
-- GSE packet sizes
-- ---------------------------------------------------------------------------

function can_whole(p: pdu_t; s: space_t): boolean;
begin
  return HEAD_WHOLE + p.length <= s;
end;

function free_id(): boolean;
begin
  return exists i: id_t do !busy[i] end;
end;

-- the start fragment takes the field to its end
function can_start(p: pdu_t; s: space_t): boolean;
begin
  return s > HEAD_START
       & s - HEAD_START < p.length
       & (VARIANT = 3 | p.length - (s - HEAD_START) + CRC <= BUFFER)
       & free_id();
end;

function can_end(r: open_t; s: space_t): boolean;
begin
  return HEAD_MIDDLE + r.left + CRC <= s;
end;

-- the end fragment keeps at least one PDU byte with the CRC-32
function can_middle(r: open_t; s: space_t): boolean;
begin
  return r.left >= 2 & s >= HEAD_MIDDLE + 1;
end;

function can_resume(r: open_t; s: space_t): boolean;
begin
  return can_end(r, s) | can_middle(r, s);
end;

function own_rest(f: flow_t): boolean;
begin
  return exists i: rest_t do i < opened & rests[i].flow = f end;
end;

-- padding is legal only when nothing that waits has a packet that fits
function pad_allowed(): boolean;
begin
  if space < HEAD_MIDDLE + 1 then
    return true;
  end;
  for i: rest_t do
    if i < opened then
      if can_resume(rests[i], space) then
        return false;
      end;
    end;
  end;
  if queued > 0 then
    if !own_rest(queue[0].flow) then
      if can_whole(queue[0], space) | can_start(queue[0], space) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- ---------------------------------------------------------------------------
-- Fill policy
-- ---------------------------------------------------------------------------

function choose(): choice_t;
var
  choice: choice_t;
  own:    boolean;
begin
  choice.action := PAD;
  undefine choice.index;
  if space < HEAD_MIDDLE + 1 then
    return choice;
  end;

  -- step 1: rests due by age, oldest first
  for i: rest_t do
    if i < opened then
      if rests[i].age = REST_AGE & can_resume(rests[i], space) then
        choice.action := RESUME;
        choice.index := i;
        return choice;
      end;
    end;
  end;

  -- step 2: next PDU, after its own flow's rest
  if queued > 0 then
    own := false;
    if VARIANT != 2 then
      for i: rest_t do
        if i < opened then
          if rests[i].flow = queue[0].flow then
            own := true;
            if can_resume(rests[i], space) then
              choice.action := RESUME;
              choice.index := i;
              return choice;
            end;
          end;
        end;
      end;
    end;
    if !own then
      if can_whole(queue[0], space) then
        choice.action := WHOLE;
        return choice;
      end;
      if can_start(queue[0], space) then
        choice.action := SPLIT;
        return choice;
      end;
      if VARIANT = 1 then
        return choice;
      end;
    end;
  end;

  -- steps 3 and 4: oldest rest that has a packet in the space left
  for i: rest_t do
    if i < opened then
      if can_resume(rests[i], space) then
        choice.action := RESUME;
        choice.index := i;
        return choice;
      elsif VARIANT = 5 then
        return choice;
      end;
    end;
  end;
  return choice;
end;

function splits(): boolean;
var
  choice: choice_t;
begin
  choice := choose();
  return choice.action = SPLIT;
end;

-- ---------------------------------------------------------------------------
-- GSE receiver
-- ---------------------------------------------------------------------------

procedure complete(f: flow_t; later: later_t);
begin
  assert "order: PDUs of a flow complete in arrival order" later + 1 = owed[f];
  owed[f] := owed[f] - 1;
end;

procedure receive_whole(p: pdu_t);
begin
  complete(p.flow, p.later);
end;

procedure receive_start(id: id_t; p: pdu_t; sent: length_t);
begin
  if receiver[id].open then
    error "start fragment on an ID that is still open";
  end;
  receiver[id].open := true;
  receiver[id].flow := p.flow;
  receiver[id].later := p.later;
  receiver[id].left := p.length - sent + CRC;
end;

procedure receive_middle(id: id_t; sent: length_t);
begin
  if !receiver[id].open then
    error "middle fragment on a closed ID";
  end;
  assert "middle fragment leaves the end fragment its data and CRC-32"
    sent + CRC < receiver[id].left;
  receiver[id].left := receiver[id].left - sent;
end;

procedure receive_end(id: id_t; sent: length_t);
begin
  if !receiver[id].open then
    error "end fragment on a closed ID";
  end;
  assert "end fragment completes the total length"
    sent + CRC = receiver[id].left;
  complete(receiver[id].flow, receiver[id].later);
  undefine receiver[id];
  receiver[id].open := false;
end;

-- ---------------------------------------------------------------------------
-- Packer
-- ---------------------------------------------------------------------------

procedure pop_queue();
begin
  for i: queue_t do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queued - 1];
  queued := queued - 1;
end;

procedure drop_rest(index: rest_t);
begin
  for i: rest_t do
    if i >= index & i + 1 < opened then
      rests[i] := rests[i + 1];
    end;
  end;
  undefine rests[opened - 1];
  opened := opened - 1;
end;

procedure close_field();
begin
  field_open := false;
  undefine space;
  for i: rest_t do
    if i < opened then
      if rests[i].age < REST_AGE then
        rests[i].age := rests[i].age + 1;
      end;
    end;
  end;
end;

procedure place(choice: choice_t; id: id_t);
var
  p:    pdu_t;
  r:    open_t;
  sent: length_t;
begin
  switch choice.action
  case PAD:
    assert "padding only when nothing waiting fits the space left" pad_allowed();
    if space >= HEAD_MIDDLE + 1 & (queued > 0 | opened > 0) then
      cover "padding with a PDU or rest that cannot fit" true;
    end;
    space := 0;

  case WHOLE:
    p := queue[0];
    receive_whole(p);
    space := space - HEAD_WHOLE - p.length;
    pop_queue();

  case SPLIT:
    p := queue[0];
    sent := space - HEAD_START;
    assert "buffer: a rest never exceeds its fragment buffer"
      p.length - sent + CRC <= BUFFER;
    if busy[id] then
      error "split on an ID that is still open";
    end;
    if opened = FRAG_IDS - 1 then
      cover "split takes the last free ID" true;
    end;
    receive_start(id, p, sent);
    busy[id] := true;
    rests[opened].id := id;
    rests[opened].flow := p.flow;
    rests[opened].left := p.length - sent;
    rests[opened].age := 0;
    rests[opened].later := p.later;
    opened := opened + 1;
    space := 0;
    pop_queue();

  case RESUME:
    r := rests[choice.index];
    if queued > 0 then
      if queue[0].flow = r.flow then
        cover "rest resumed ahead of a PDU of its flow" true;
      elsif r.age < REST_AGE & !own_rest(queue[0].flow) then
        cover "rest fills the space of a PDU that cannot go" true;
      end;
    end;
    if can_end(r, space) then
      receive_end(r.id, r.left);
      space := space - HEAD_MIDDLE - r.left - CRC;
      busy[r.id] := false;
      drop_rest(choice.index);
    else
      sent := space - HEAD_MIDDLE;
      if sent >= r.left & VARIANT != 6 then
        sent := r.left - 1;
      end;
      receive_middle(r.id, sent);
      space := space - HEAD_MIDDLE - sent;
      rests[choice.index].left := r.left - sent;
      if VARIANT = 4 then
        busy[r.id] := false;
      end;
    end;
  end;

  if space = 0 then
    close_field();
  end;
end;

-- ---------------------------------------------------------------------------
-- Start and events
-- ---------------------------------------------------------------------------

startstate "reset released"
begin
  undefine queue;
  queued := 0;
  undefine rests;
  opened := 0;
  field_open := false;
  undefine space;
  for i: id_t do
    busy[i] := false;
    undefine receiver[i];
    receiver[i].open := false;
  end;
  for f: flow_t do
    owed[f] := 0;
  end;
end;

ruleset f: flow_t; length: 1 .. PDU_MAX do
  rule "encapsulator hands over a PDU"
    queued < QUEUE
  ==>
  begin
    for i: queue_t do
      if i < queued then
        if queue[i].flow = f then
          queue[i].later := queue[i].later + 1;
        end;
      end;
    end;
    for i: rest_t do
      if i < opened then
        if rests[i].flow = f then
          rests[i].later := rests[i].later + 1;
        end;
      end;
    end;
    for i: id_t do
      if receiver[i].open then
        if receiver[i].flow = f then
          receiver[i].later := receiver[i].later + 1;
        end;
      end;
    end;
    owed[f] := owed[f] + 1;
    queue[queued].flow := f;
    queue[queued].length := length;
    queue[queued].later := 0;
    queued := queued + 1;
  end;
end;

ruleset long: boolean do
  rule "modulator requests a data field"
    !field_open
  ==>
  begin
    field_open := true;
    if long then
      space := FIELD_LONG;
    else
      space := FIELD_SHORT;
    end;
  end;
end;

ruleset id: id_t do
  rule "packer sends a GSE packet"
    field_open & (!splits() | !busy[id])
  ==>
  begin
    place(choose(), id);
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

cover "every fragment ID open"
  opened = FRAG_IDS;

liveness "every PDU delivered"
  queued = 0 & opened = 0 & !field_open;
