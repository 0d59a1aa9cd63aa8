-- ---------------------------------------------------------------------------
-- context_loop.m : ROHC context loop and scoreboard, cycle by cycle
-- ---------------------------------------------------------------------------

-- VARIANT selects one deliberate fault (0 is the design as specified):
--   1  read not held by a matching scoreboard entry
--   2  scoreboard entry released once its fields are in, before its write
--   3  served configuration write does not mark the entry
--   4  marked entry may still be encoded as a compressed packet
--   5  static-word write served in the read cycle, losing the read
--   6  IR write-back sets valid(f) over a write served in the same cycle
--   7  firmware write to a dynamic word reaches the SRAM
--   8  valid(f) sampled at the entry edge, one edge before the read
--   9  profile bit stored one cycle before the clear of valid(f)
-- PROFILE_WRITES or STRIDE_WRITES set to 0 leaves that kind of write out, to
-- keep a run within its time limit.
const
  FLOWS:          2;
  SLOTS:          2;
  VARIANT:        0;
  PROFILE_WRITES: 1;
  STRIDE_WRITES:  1;

type
  flow_t:    scalarset(FLOWS);
  slot_t:    0 .. SLOTS - 1;
  count_t:   0 .. SLOTS;
  beat_t:    enum { BEAT0, BEAT1, BEAT2, BEAT9 };
  step_t:    enum { REQUESTED, READ, CAPTURED };
  word_t:    enum { EVEN, ODD, GARBAGE };
  request_t: enum { NONE, STATIC_WRITE, PROFILE_WRITE, STRIDE_WRITE, DYNAMIC_WRITE };

  -- A packet is numbered by the parity of its distance back from the newest
  -- packet of its flow, and a dynamic word by the number of the packet that
  -- wrote it, so every offer toggles them. GARBAGE is a word that the compressor
  -- never wrote (power-up contents, a firmware write, or a read that met a
  -- write on the other port in the same cycle).
  -- Configuration seen by a packet or by the decompressor is kept as "same
  -- as the current version", and every served write toggles it, which
  -- compares versions modulo 2.
  entry_t: record
    flow:     flow_t;
    odd:      boolean;
    step:     step_t;
    word:     word_t;
    valid:    boolean;
    fields:   boolean;
    marked:   boolean;
    stride:   boolean;
    static:   boolean;
    profile:  boolean;
    must_ir:  boolean;
  end;

var
  -- ingress and parser
  front_busy: boolean;
  front_beat: beat_t;
  front_flow: flow_t;

  -- scoreboard, oldest first
  entries: array [slot_t] of entry_t;
  count:   count_t;

  -- context store
  valid:   array [flow_t] of boolean;
  dynamic: array [flow_t] of word_t;

  -- APB write waiting in the core domain
  request:      request_t;
  request_flow: flow_t;

  -- profile write whose clear is still to come (variant 9 only)
  late_clear: boolean;
  late_flow:  flow_t;

  -- checker: packet numbering and decompressor view
  out_odd:       array [flow_t] of boolean;
  must_ir:       array [flow_t] of boolean;
  known_static:  array [flow_t] of boolean;
  known_profile: array [flow_t] of boolean;
  known_stride:  array [flow_t] of boolean;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function word_of(odd: boolean): word_t;
begin
  if odd then
    return ODD;
  else
    return EVEN;
  end;
end;

function toggled(word: word_t): word_t;
begin
  switch word
  case EVEN:
    return ODD;
  case ODD:
    return EVEN;
  else
    return GARBAGE;
  end;
end;

-- a read request of flow f meets an entry still in flight
function scoreboard_hit(f: flow_t): boolean;
begin
  if VARIANT = 1 then
    return false;
  end;
  for i: slot_t do
    if i < count then
      if entries[i].flow = f & !(VARIANT = 2 & entries[i].fields) then
        return true;
      end;
    end;
  end;
  return false;
end;

function invalidates(f: flow_t): boolean;
begin
  return request = STRIDE_WRITE
       | ((request = STATIC_WRITE | request = PROFILE_WRITE) & request_flow = f);
end;

procedure drop_head();
begin
  for i: slot_t do
    if i + 1 < count then
      entries[i] := entries[i + 1];
    end;
  end;
  undefine entries[count - 1];
  count := count - 1;
end;

procedure clear_front();
begin
  front_busy := false;
  undefine front_beat;
  undefine front_flow;
end;

-- ---------------------------------------------------------------------------
-- One core_clk cycle
-- ---------------------------------------------------------------------------

procedure cycle(take: boolean; advance: boolean);
var
  encoding:   boolean;
  head:       entry_t;
  ir:         boolean;
  requesting: boolean;
  holding:    boolean;
  reading:    boolean;
  newest:     slot_t;
  serving:    boolean;
  written:    array [flow_t] of boolean;
  hit:        array [flow_t] of boolean;
  entry:      entry_t;
begin
  -- encode and write-back of the oldest entry
  encoding := false;
  if advance & count > 0 then
    encoding := entries[0].fields;
  end;

  -- read request with beat 1
  requesting := false;
  holding := false;
  if take & front_busy then
    if front_beat = BEAT1 then
      if scoreboard_hit(front_flow) then
        cover "read held by an entry of its flow" true;
        holding := true;
      elsif count = SLOTS & !encoding then
        holding := true;
      else
        requesting := true;
      end;
    end;
  end;

  -- SRAM read of the entry taken at the edge before
  reading := false;
  if count > 0 then
    newest := count - 1;
    reading := entries[newest].step = REQUESTED;
  end;

  -- firmware write; the single static port is busy with the read
  serving := request != NONE
           & (request != STATIC_WRITE | !reading | VARIANT = 5);
  for g: flow_t do
    written[g] := serving & invalidates(g);
    hit[g] := (written[g] & !(VARIANT = 9 & request = PROFILE_WRITE))
            | (late_clear & late_flow = g);
  end;

  if serving then
    for i: slot_t do
      if i < count then
        if hit[entries[i].flow] then
          switch entries[i].step
          case REQUESTED:
            cover "write served at the read edge" true;
          case READ:
            cover "write served while the read is in the SRAM" true;
          else
            if !entries[i].fields then
              cover "write served while the fields come in" true;
            elsif !(encoding & i = 0) then
              cover "write served while the encode is held" true;
            else
              cover "write served in the encode cycle" true;
            end;
          end;
        end;
      end;
    end;
    if front_busy then
      if hit[front_flow] then
        if requesting then
          cover "write served at the entry edge" true;
        elsif front_beat = BEAT0 | front_beat = BEAT1 then
          cover "write served before the read request" true;
        end;
      end;
    end;
  end;

  -- sample at the read edge, before any update of this cycle
  if reading then
    alias reader: entries[newest] do
      if encoding & entries[0].flow = reader.flow then
        reader.word := GARBAGE;
      else
        reader.word := dynamic[reader.flow];
      end;
      if VARIANT != 8 then
        reader.valid := valid[reader.flow];
      end;
      -- A lost read returns words that the decompressor does not hold.
      if serving & request = STATIC_WRITE then
        reader.static := !known_static[reader.flow];
      else
        reader.static := true;
      end;
      reader.profile := true;
      reader.must_ir := must_ir[reader.flow];
      must_ir[reader.flow] := false;
      reader.step := READ;
    end;
  end;

  -- entry taken at the request edge, unmarked
  if requesting then
    undefine entry;
    entry.flow := front_flow;
    entry.odd := false;
    entry.step := REQUESTED;
    entry.fields := false;
    entry.marked := false;
    entry.stride := false;
    if VARIANT = 8 then
      entry.valid := valid[front_flow];
    end;
  end;

  -- encode, checked against the decompressor view
  if encoding then
    head := entries[0];
    ir := !head.valid | (head.stride & VARIANT != 4);
    assert "order: packets of a flow leave in arrival order"
      head.odd = out_odd[head.flow];
    assert "firmware rule: first packet read after a context write is an IR"
      head.must_ir -> ir;
    if ir then
      known_static[head.flow] := head.static;
      known_profile[head.flow] := head.profile;
      known_stride[head.flow] := true;
      -- a run without stride writes counts this cover as hit
      if head.stride | STRIDE_WRITES = 0 then
        cover "stride-marked entry sent as IR" true;
      end;
    else
      cover "compressed packet checked" true;
      assert "data: context written back by the previous packet of the flow"
        head.word = word_of(!head.odd);
      assert "data: static words as the decompressor knows them"
        head.static = known_static[head.flow];
      assert "data: profile as the decompressor knows it"
        head.profile = known_profile[head.flow];
      if head.marked then
        cover "marked entry compressed with its old words" true;
      end;
      assert "data: TS stride as the decompressor knows it"
        known_stride[head.flow];
    end;
    out_odd[head.flow] := !head.odd;

    -- port B write; a write served in this cycle still clears valid below
    dynamic[head.flow] := word_of(head.odd);
    if ir & !head.marked then
      valid[head.flow] := true;
    end;
    drop_head();
  end;

  -- APB write
  if serving then
    switch request
    case STATIC_WRITE:
      known_static[request_flow] := !known_static[request_flow];
      for i: slot_t do
        if i < count then
          if entries[i].flow = request_flow then
            entries[i].static := !entries[i].static;
          end;
        end;
      end;
    case PROFILE_WRITE:
      known_profile[request_flow] := !known_profile[request_flow];
      for i: slot_t do
        if i < count then
          if entries[i].flow = request_flow then
            entries[i].profile := !entries[i].profile;
          end;
        end;
      end;
    case STRIDE_WRITE:
      for g: flow_t do
        known_stride[g] := !known_stride[g];
      end;
    case DYNAMIC_WRITE:
      if VARIANT = 7 then
        dynamic[request_flow] := GARBAGE;
      end;
    end;
  end;
  -- The checker asks for an IR from the served write on, even where a
  -- variant delays the clear.
  for g: flow_t do
    if written[g] then
      must_ir[g] := true;
    end;
    if hit[g] then
      valid[g] := false;
      if encoding then
        if head.flow = g & ir & !head.marked then
          cover "write served with the IR write-back" true;
          if VARIANT = 6 then
            valid[g] := true;
          end;
        end;
      end;
      for i: slot_t do
        if i < count then
          if entries[i].flow = g & VARIANT != 3 then
            entries[i].marked := true;
            if serving & request = STRIDE_WRITE then
              entries[i].stride := true;
            end;
          end;
        end;
      end;
    end;
  end;
  if VARIANT = 9 then
    if serving & request = PROFILE_WRITE then
      late_clear := true;
      late_flow := request_flow;
    else
      late_clear := false;
      undefine late_flow;
    end;
  end;
  if serving then
    request := NONE;
    undefine request_flow;
  end;

  -- SRAM output captured one edge after the read edge
  for i: slot_t do
    if i < count then
      if entries[i].step = READ & !(reading & i = count - 1) then
        entries[i].step := CAPTURED;
      end;
    end;
  end;
  if requesting then
    entries[count] := entry;
    count := count + 1;
  end;

  -- parser beat
  if take & front_busy & !holding then
    switch front_beat
    case BEAT0:
      front_beat := BEAT1;
    case BEAT1:
      front_beat := BEAT2;
    case BEAT2:
      front_beat := BEAT9;
    case BEAT9:
      assert "beat 9 belongs to the newest entry"
        count > 0 & entries[count - 1].flow = front_flow
        & !entries[count - 1].odd;
      entries[count - 1].fields := true;
      clear_front();
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Start, environment and clock
-- ---------------------------------------------------------------------------

startstate "core reset released"
begin
  clear_front();
  undefine entries;
  count := 0;
  request := NONE;
  undefine request_flow;
  late_clear := false;
  undefine late_flow;
  for f: flow_t do
    valid[f] := false;
    dynamic[f] := GARBAGE;
    out_odd[f] := true;
    must_ir[f] := false;
    known_static[f] := true;
    known_profile[f] := true;
    known_stride[f] := true;
  end;
end;

ruleset f: flow_t do
  rule "shaper offers a packet"
    !front_busy
  ==>
  begin
    front_busy := true;
    front_beat := BEAT0;
    front_flow := f;
    out_odd[f] := !out_odd[f];
    dynamic[f] := toggled(dynamic[f]);
    for i: slot_t do
      if i < count then
        if entries[i].flow = f then
          entries[i].odd := !entries[i].odd;
          entries[i].word := toggled(entries[i].word);
        end;
      end;
    end;
  end;
end;

ruleset f: flow_t; kind: request_t do
  rule "firmware writes"
    request = NONE & kind != NONE
    & (kind != PROFILE_WRITE | PROFILE_WRITES = 1)
    & (kind != STRIDE_WRITE | STRIDE_WRITES = 1)
  ==>
  begin
    request := kind;
    if kind != STRIDE_WRITE then
      request_flow := f;
    end;
  end;
end;

rule "core reset"
  front_busy | count > 0 | exists f: flow_t do valid[f] end
==>
begin
  clear_front();
  undefine entries;
  count := 0;
  request := NONE;
  undefine request_flow;
  late_clear := false;
  undefine late_flow;
  for f: flow_t do
    valid[f] := false;
    out_odd[f] := true;
  end;
end;

ruleset take: boolean; advance: boolean do
  rule "core_clk"
  begin
    cycle(take, advance);
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "ownership: a valid context holds a word that the compressor wrote"
  forall f: flow_t do valid[f] -> dynamic[f] != GARBAGE end;

invariant "capture: the context word is captured before the fields are in"
  forall i: slot_t do i < count -> (entries[i].fields -> entries[i].step = CAPTURED) end;

cover "scoreboard full"
  count = SLOTS;

liveness "pipeline drains"
  !front_busy & count = 0 & request = NONE;
