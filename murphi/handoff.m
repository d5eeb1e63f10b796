-- ------------------------------------------------------------------
-- handoff.m      Frame hand-off from lane writers to the output frame
-- ------------------------------------------------------------------

-- One rule is one step of the output frame timer, a third of a word
-- time. The write path, one arbiter round and one idle bit of wander
-- each take whole steps at this scale, which overstates all three.

const
  LANES          : 2;
  WORDS          : 4;
  WORD_STEPS     : 3;
  HEADER_STEPS   : 2;
  IDLE_STEPS     : 2;
  WANDER         : 1;
  MARGIN         : 6;
  FIFO_DEPTH     : 4;
  HOLDING        : false;
  GATE_EARLY     : false;
  SEQUENCES      : 4;

  DATA_STEPS     : HEADER_STEPS + WORDS * WORD_STEPS;
  FRAME_STEPS    : DATA_STEPS + IDLE_STEPS;
  FIRST_READ     : HEADER_STEPS;
  LAST_READ      : DATA_STEPS - 1;

type
  lane_t      : 0..LANES - 1;
  word_t      : 0..WORDS - 1;
  seq_t       : 0..SEQUENCES - 1;
  bank_t      : 0..1;
  out_step_t  : 0..FRAME_STEPS - 1;
  lane_step_t : 0..FRAME_STEPS;
  drift_t     : -WANDER..WANDER;
  count_t     : 0..FIFO_DEPTH;
  starts_t    : 0..2;
  state_t     : enum { SEARCHING, FILLING, WAITING, RUNNING };
  offset_t    : -2 * FRAME_STEPS..2 * FRAME_STEPS;
  choice_t    : 0..3;

  entry_t : record
    word : word_t;
    seq  : seq_t;
  end;

  lane_r : record
    state     : state_t;
    step      : lane_step_t;
    drift     : drift_t;
    seq       : seq_t;
    fifo      : array [0..FIFO_DEPTH - 1] of entry_t;
    count     : count_t;
    hold      : entry_t;
    hold_full : boolean;
    starts    : starts_t;
    shown     : seq_t;
    read_bank : bank_t;
  end;

  write_r : record
    valid : boolean;
    lane  : lane_t;
    entry : entry_t;
  end;

var
  lanes    : array [lane_t] of lane_r;
  store    : array [lane_t] of array [bank_t] of array [word_t] of seq_t;
  write    : write_r;
  priority : lane_t;
  out_step : out_step_t;

-- ------------------------------------------------------------------
-- Lane timing
-- ------------------------------------------------------------------

function idle_done(l : lane_t) : offset_t;
begin
  return lanes[l].step - DATA_STEPS + 1;
end;

function may_end(l : lane_t) : boolean;
var
  shift : offset_t;
begin
  shift := lanes[l].drift + idle_done(l) - IDLE_STEPS;
  return idle_done(l) >= IDLE_STEPS - 1
       & idle_done(l) <= IDLE_STEPS + 1
       & shift >= -WANDER
       & shift <= WANDER;
end;

function must_end(l : lane_t) : boolean;
begin
  return idle_done(l) = IDLE_STEPS + 1
       | lanes[l].drift + idle_done(l) + 1 - IDLE_STEPS > WANDER;
end;

function word_done(l : lane_t) : boolean;
var
  offset : offset_t;
begin
  offset := lanes[l].step - HEADER_STEPS + 1;
  return lanes[l].step >= HEADER_STEPS
       & lanes[l].step < DATA_STEPS
       & offset % WORD_STEPS = 0;
end;

function word_index(l : lane_t) : word_t;
begin
  return (lanes[l].step - HEADER_STEPS + 1) / WORD_STEPS - 1;
end;

-- Per lane: 0 goes on, 1 ends the frame, 2 and 3 end it and lock with
-- the next frame numbered 0 or 1.
function choice(code : 0..15; l : lane_t) : choice_t;
begin
  if l = 0 then
    return code % 4;
  else
    return code / 4;
  end;
end;

-- ------------------------------------------------------------------
-- Write gate and FIFO
-- ------------------------------------------------------------------

function reading(l : lane_t; b : bank_t) : boolean;
begin
  return lanes[l].state = RUNNING
       & lanes[l].read_bank = b
       & out_step <= LAST_READ;
end;

-- With GATE_EARLY the gate also applies before the lane's first output
-- frame, while its read-bank bit still holds the reset value.
function gated(l : lane_t) : boolean;
begin
  return (GATE_EARLY | lanes[l].state = RUNNING)
       & lanes[l].read_bank = lanes[l].fifo[0].seq % 2
       & out_step <= LAST_READ;
end;

procedure pop(l : lane_t);
begin
  for k := 0 to FIFO_DEPTH - 2 do
    if k + 1 < lanes[l].count then
      lanes[l].fifo[k] := lanes[l].fifo[k + 1];
    end;
  end;
  lanes[l].count := lanes[l].count - 1;
  undefine lanes[l].fifo[lanes[l].count];
end;

procedure push(l : lane_t; e : entry_t);
begin
  lanes[l].fifo[lanes[l].count] := e;
  lanes[l].count := lanes[l].count + 1;
end;

-- ------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------

ruleset phase0 : out_step_t; phase1 : out_step_t;
        drift0 : drift_t; drift1 : drift_t do
startstate "reset"
begin
  undefine lanes;
  undefine store;
  undefine write;
  for l : lane_t do
    lanes[l].state := SEARCHING;
    lanes[l].count := 0;
    lanes[l].hold_full := false;
    lanes[l].read_bank := 0;
  end;
  lanes[0].step := phase0;
  lanes[1].step := phase1;
  lanes[0].drift := drift0;
  lanes[1].drift := drift1;
  write.valid := false;
  priority := 0;
  out_step := 0;
end;
end;

-- ------------------------------------------------------------------
-- Clock
-- ------------------------------------------------------------------

-- A read changes no state, so every lane and word that the reader may
-- pick in a slot is checked in the same step.
ruleset code : 0..15 do
rule "clock"
  forall l : lane_t do
    (choice(code, l) != 0 -> may_end(l))
    & (choice(code, l) = 0 -> !must_end(l))
    & (choice(code, l) >= 2 -> lanes[l].state = SEARCHING)
  end
==>
var
  target    : bank_t;
  e         : entry_t;
  candidate : lane_t;
begin

  -- frame store write
  if write.valid then
    target := write.entry.seq % 2;
    assert !reading(write.lane, target)
      "write into a bank that the output frame still reads";
    store[write.lane][target][write.entry.word] := write.entry.seq;
  end;

  -- slot reads
  if out_step >= FIRST_READ & out_step <= LAST_READ then
    for l : lane_t do
      if lanes[l].state = RUNNING then
        target := lanes[l].read_bank;
        for w : word_t do
          assert !isundefined(store[l][target][w])
            "slot read of a word never written";
          assert store[l][target][w] = lanes[l].shown
            "slot read of a word from another frame";
        end;
      end;
    end;
  end;

  -- write arbiter
  undefine write;
  write.valid := false;
  for k := 0 to LANES - 1 do
    candidate := (priority + k) % LANES;
    if !write.valid & lanes[candidate].count > 0 & !gated(candidate) then
      write.valid := true;
      write.lane := candidate;
      write.entry := lanes[candidate].fifo[0];
      pop(candidate);
      priority := (candidate + 1) % LANES;
    end;
  end;

  for l : lane_t do

    -- holding register drains first
    if lanes[l].hold_full & lanes[l].count < FIFO_DEPTH then
      push(l, lanes[l].hold);
      lanes[l].hold_full := false;
      undefine lanes[l].hold;
    end;

    -- deserializer
    if lanes[l].state != SEARCHING & word_done(l) then
      e.word := word_index(l);
      e.seq := lanes[l].seq;
      if lanes[l].count < FIFO_DEPTH & !lanes[l].hold_full then
        push(l, e);
      else
        assert HOLDING & !lanes[l].hold_full "lane buffer overflow, word lost";
        lanes[l].hold := e;
        lanes[l].hold_full := true;
      end;

      -- hand-off decision at the first frame's last word
      if lanes[l].state = FILLING & e.word = WORDS - 1 then
        lanes[l].state := WAITING;
        lanes[l].shown := e.seq;
        if FRAME_STEPS - out_step >= MARGIN then
          lanes[l].starts := 1;
        else
          lanes[l].starts := 2;
        end;
      end;
    end;
  end;

  -- output frame timer
  if out_step = FRAME_STEPS - 1 then
    out_step := 0;
    for l : lane_t do
      if lanes[l].state = RUNNING then
        lanes[l].read_bank := 1 - lanes[l].read_bank;
        lanes[l].shown := (lanes[l].shown + 1) % SEQUENCES;
      elsif lanes[l].state = WAITING then
        lanes[l].starts := lanes[l].starts - 1;
        if lanes[l].starts = 0 then
          lanes[l].state := RUNNING;
          lanes[l].read_bank := lanes[l].shown % 2;
          undefine lanes[l].starts;
        end;
      end;
    end;
  else
    out_step := out_step + 1;
  end;

  -- lane frame counters
  for l : lane_t do
    if choice(code, l) != 0 then
      lanes[l].drift := lanes[l].drift + idle_done(l) - IDLE_STEPS;
      lanes[l].step := 0;
      if choice(code, l) >= 2 then
        lanes[l].state := FILLING;
        lanes[l].seq := choice(code, l) - 2;
      elsif lanes[l].state != SEARCHING then
        lanes[l].seq := (lanes[l].seq + 1) % SEQUENCES;
      end;
    else
      lanes[l].step := lanes[l].step + 1;
    end;
  end;
end;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

invariant "idle FIFO entries undefined"
  forall l : lane_t do
    forall k : 0..FIFO_DEPTH - 1 do
      k >= lanes[l].count -> isundefined(lanes[l].fifo[k].seq)
    end
  end;
