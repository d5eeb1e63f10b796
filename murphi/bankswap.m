-- ------------------------------------------------------------------
-- bankswap.m      Connection-memory bank swap, copy and clear
-- ------------------------------------------------------------------

-- One rule is one core clock cycle. Source index 0 stands for the
-- "send 0" index.

const
  SLOTS          : 3;
  SOURCES        : 2;
  SLOT_CYCLES    : 4;
  READ_CYCLE     : 0;
  COMMANDS       : 2;
  COPY_ON_SWAP   : true;
  CLEAR_ON_RESET : true;
  SWAP_ENDS      : true;

  FRAME_CYCLES   : SLOTS * SLOT_CYCLES;
  PACKET_GAP     : FRAME_CYCLES;
  CLEAR_WRITES   : 2 * SLOTS;
  KINDS          : 1 + SLOTS * SOURCES;
  RESET_EVENT    : 1;
  PACKET_EVENT   : 2;
  EVENTS         : PACKET_EVENT + KINDS + KINDS * KINDS;

type
  slot_t    : 0..SLOTS - 1;
  bank_t    : 0..1;
  index_t   : 0..SOURCES;
  cycle_t   : 0..FRAME_CYCLES - 1;
  gap_t     : 0..PACKET_GAP - 1;
  clear_t   : 0..CLEAR_WRITES;
  event_t   : 0..EVENTS - 1;
  kind_t    : 0..KINDS - 1;
  count_t   : 0..COMMANDS;
  swaps_t   : 0..2;
  map_t     : array [slot_t] of index_t;

  command_r : record
    swap  : boolean;
    slot  : slot_t;
    index : index_t;
  end;

  copy_r : record
    running : boolean;
    slot    : slot_t;
    loaded  : boolean;
    data    : index_t;
  end;

  reference_r : record
    active : map_t;
    shadow : map_t;
    next   : array [0..1] of map_t;
    swaps  : swaps_t;
    valid  : boolean;
  end;

var
  memory       : array [bank_t] of map_t;
  active       : bank_t;
  map_valid    : boolean;
  cycle        : cycle_t;
  commands     : array [0..COMMANDS - 1] of command_r;
  count        : count_t;
  swap_pending : boolean;
  copy         : copy_r;
  clear_next   : clear_t;
  gap          : gap_t;
  reference    : reference_r;

-- ------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------

-- The macro keeps its contents through a reset, so they are made
-- undefined: any use of a stale entry then stops the run.
procedure reset_core();
begin
  undefine memory;
  undefine commands;
  undefine copy;
  undefine reference;
  active := 0;
  map_valid := false;
  cycle := 0;
  count := 0;
  swap_pending := false;
  copy.running := false;
  if CLEAR_ON_RESET then
    clear_next := 0;
  else
    clear_next := CLEAR_WRITES;
  end;
  gap := 0;
  for s : slot_t do
    reference.active[s] := 0;
    reference.shadow[s] := 0;
  end;
  reference.valid := false;
  reference.swaps := 0;
end;

startstate "power-up"
begin
  reset_core();
end;

-- ------------------------------------------------------------------
-- Clock
-- ------------------------------------------------------------------

function busy() : boolean;
begin
  return clear_next < CLEAR_WRITES | copy.running | swap_pending;
end;

function packet_length(event : event_t) : count_t;
begin
  if event < PACKET_EVENT + KINDS then
    return 1;
  else
    return 2;
  end;
end;

-- Kind 0 is a SWAP, kind 1 + slot * SOURCES + index - 1 an ENTRY.
function packet_kind(event : event_t; k : count_t) : kind_t;
var
  code : 0..KINDS * KINDS;
begin
  if event < PACKET_EVENT + KINDS then
    return event - PACKET_EVENT;
  end;
  code := event - PACKET_EVENT - KINDS;
  if k = 0 then
    return code / KINDS;
  else
    return code % KINDS;
  end;
end;

-- A packet that the decoder refuses is never carried out, so it is
-- left out of the events.
function legal(event : event_t) : boolean;
begin
  return !SWAP_ENDS
       | packet_length(event) = 1
       | packet_kind(event, 0) != 0;
end;

procedure pop();
begin
  for k := 0 to COMMANDS - 2 do
    if k + 1 < count then
      commands[k] := commands[k + 1];
    end;
  end;
  count := count - 1;
  undefine commands[count];
end;

-- Event per cycle: 0 none, 1 reset, then packets of one command and
-- packets of two.
ruleset event : event_t do
rule "clock"
  event < PACKET_EVENT | gap = 0 & legal(event)
==>
var
  slot    : slot_t;
  seen    : index_t;
  wanted  : index_t;
  command : command_r;
  kind    : kind_t;
begin
  if event = RESET_EVENT then
    reset_core();
    return;
  end;

  -- single port: slot read or one free-cycle access
  if cycle % SLOT_CYCLES = READ_CYCLE then
    slot := cycle / SLOT_CYCLES;
    if map_valid then
      assert !isundefined(memory[active][slot])
        "slot read of an entry never written since reset";
      seen := memory[active][slot];
    else
      seen := 0;
    end;
    if reference.valid then
      wanted := reference.active[slot];
    else
      wanted := 0;
    end;
    assert seen = wanted "slot read differs from the committed map";

  elsif clear_next < CLEAR_WRITES then
    memory[clear_next / SLOTS][clear_next % SLOTS] := 0;
    clear_next := clear_next + 1;

  elsif copy.running then
    if !copy.loaded then
      copy.data := memory[active][copy.slot];
      copy.loaded := true;
    else
      memory[1 - active][copy.slot] := copy.data;
      undefine copy.data;
      copy.loaded := false;
      if copy.slot = SLOTS - 1 then
        undefine copy;
        copy.running := false;
        assert memory[1 - active] = memory[active]
          "shadow bank differs from the active bank after the copy";
      else
        copy.slot := copy.slot + 1;
      end;
    end;

  elsif count > 0 & !commands[0].swap & !swap_pending then
    memory[1 - active][commands[0].slot] := commands[0].index;
    pop();
  end;

  -- swap request
  if count > 0 & commands[0].swap & !busy() then
    swap_pending := true;
    pop();
  end;

  -- output frame timer
  if cycle = FRAME_CYCLES - 1 then
    cycle := 0;
    if swap_pending then
      assert reference.swaps > 0 "bank swap without a SWAP command";
      active := 1 - active;
      for s : slot_t do
        assert !isundefined(memory[active][s])
          "new active bank holds an entry never written since reset";
        assert memory[active][s] = reference.next[0][s]
          "new active bank differs from the configured map";
      end;
      map_valid := true;
      swap_pending := false;
      if COPY_ON_SWAP then
        copy.running := true;
        copy.slot := 0;
        copy.loaded := false;
      end;
      reference.active := reference.next[0];
      reference.next[0] := reference.next[1];
      undefine reference.next[1];
      reference.swaps := reference.swaps - 1;
      reference.valid := true;
    end;
  else
    cycle := cycle + 1;
  end;

  -- configuration packet from the decoder
  if event >= PACKET_EVENT then
    assert count = 0 "configuration packet arrived while the last one waits";
    gap := PACKET_GAP - 1;
    for k := 0 to COMMANDS - 1 do
      if k < packet_length(event) then
        kind := packet_kind(event, k);
        undefine command;
        command.swap := kind = 0;
        if kind = 0 then
          assert reference.swaps < 2 "third SWAP outstanding";
          reference.next[reference.swaps] := reference.shadow;
          reference.swaps := reference.swaps + 1;
        else
          command.slot := (kind - 1) / SOURCES;
          command.index := (kind - 1) % SOURCES + 1;
          reference.shadow[command.slot] := command.index;
        end;
        commands[count] := command;
        count := count + 1;
      end;
    end;
  elsif gap > 0 then
    gap := gap - 1;
  end;
end;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

liveness "every SWAP takes effect"
  reference.swaps = 0;
