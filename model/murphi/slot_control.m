-- Slot control pipeline, one rule firing per core cycle

const
  SLOT_CYCLES: 63;
  TAGS: 4;
  REMOVALS: 2;
  HOLD_BUFFERS: 2;
  WRITE_DELAY: 2;

  -- cycles counted from t = 0 of the event. A mask time is the first cycle
  -- in which the store's flag holds the mask, two cycles after the engine
  -- sends it, and the store builds the reduction context from its flags in
  -- CONTEXT_T.
  LATCH_T: 61;
  RESULT_FIRST_T: 14;
  MASK_EARLY_T: 37;
  MASK_LATE_T: 85;
  CONTEXT_T: 86;
  RED_T: 88;
  COND_T: 92;

  -- design rules, changed only by the directed counterexample runs
  LATCH_AT_PREFETCH: true;
  RED_OWN_TAG: true;
  RED_OWN_BANK: true;
  DRAIN_BEFORE_SWAP: false;
  ACK_AFTER_APPLY: true;

  -- swap completion as in the RTL: SWAP_HOLD slot starts after the swap takes
  -- effect, and once a record of the new bank has been seen leaving
  SWAP_HOLD: 3;
  NEW_BANK_RECORD: true;

  -- The core compares the bank synchronized one stage behind the sent toggle,
  -- so at each toggle it sees the bank of the record before.
  SENT_BANK_LAG: true;

  -- a run that must fail on liveness clears this, as rumur checks liveness only when every cover is hit
  CHECK_COVERS: true;

type
  cycle_t: 0..SLOT_CYCLES-1;
  tag_t: 0..TAGS-1;
  age_t: 0..2;
  bank_t: 0..1;
  removal_t: 0..REMOVALS-1;
  buffer_t: 0..HOLD_BUFFERS-1;
  delay_t: 0..WRITE_DELAY;
  flight_t: 0..3;
  hold_t: 0..SWAP_HOLD;
  starts_t: 0..3;

  -- legal menus, by what their removals do: none, removal 0 in pass 0,
  -- or removal 0 in pass 4 with removal 1 in pass 0; every removal is applied by the consumer
  menu_t: enum { NO_REMOVAL, EARLY, LATE_AND_EARLY };

  host_t: enum { HOST_IDLE, HOST_SWAP, HOST_WRITE_0, HOST_WRITE_1 };

  buffer_record_t: record
    busy: boolean;
    owner: tag_t;
  end;

var
  t: cycle_t;
  current: tag_t;
  sent_t: 120..132;

  -- menu banks
  menu: array [bank_t] of menu_t;
  active: bank_t;
  swap_pending: boolean;
  swap_armed: boolean;
  swap_wait: hold_t;
  new_bank_sent: boolean;
  sent_bank: bank_t;

  -- not in the RTL: records in flight per bank, and slot starts since the swap took effect
  in_flight: array [bank_t] of flight_t;
  swap_starts: starts_t;
  bank: array [tag_t] of bank_t;
  prefetch_bank: bank_t;

  -- mask scoreboard and held results
  mask_valid: array [tag_t] of array [removal_t] of boolean;
  held: array [buffer_t] of buffer_record_t;

  -- host write on its way to a bank
  write_busy: boolean;
  write_bank: bank_t;
  write_left: delay_t;
  acked: boolean;

function tag_of(age: age_t): tag_t;
begin
  return (current + TAGS - age) % TAGS;
end;

function writable(b: bank_t): boolean;
begin
  return b != active & !swap_pending;
end;

function uses_removal(m: menu_t; r: removal_t): boolean;
begin
  return m = LATE_AND_EARLY | (m = EARLY & r = 0);
end;

function mask_time(m: menu_t; r: removal_t): 0..127;
begin
  if m = LATE_AND_EARLY & r = 0 then
    return MASK_LATE_T;
  end;
  return MASK_EARLY_T;
end;

function bank_in_use(b: bank_t): boolean;
begin
  if in_flight[b] > 0 then
    return true;
  end;
  if isundefined(prefetch_bank) then
    return false;
  end;
  return prefetch_bank = b;
end;

-- work due for the event of one age at its cycle time
procedure event_step(age: age_t; time: 0..255; var sent: boolean; var sent_of: bank_t);
var
  g: tag_t;
  m: menu_t;
  red_tag: tag_t;
  red_menu: menu_t;
  b: buffer_t;
begin
  g := tag_of(age);
  if isundefined(bank[g]) then return; end;
  m := menu[bank[g]];

  -- held results
  b := g % HOLD_BUFFERS;
  if time = RESULT_FIRST_T then
    if held[b].busy then
      error "held results overwritten before their reduction";
    end;
    held[b].busy := true;
    held[b].owner := g;
  end;

  -- mask write-back
  for r: removal_t do
    if uses_removal(m, r) & time = mask_time(m, r) then
      if mask_valid[g][r] then
        error "mask flag set twice for one event";
      end;
      mask_valid[g][r] := true;
    end;
  end;

  -- reduction context, from the flags as they stand in this cycle
  if time = CONTEXT_T then
    red_tag := (RED_OWN_TAG ? g : current);
    red_menu := (RED_OWN_BANK ? m : menu[active]);
    for r: removal_t do
      if uses_removal(red_menu, r) & !mask_valid[red_tag][r] then
        error "mask not ready at the reduction";
      end;
    end;
  end;

  -- reduction
  if time = RED_T then
    if !held[b].busy | held[b].owner != g then
      error "held results of another event at the reduction";
    end;
  end;

  if time = COND_T then
    held[b].busy := false;
    undefine held[b].owner;
  end;

  -- record has left the output and the core has seen it
  if time = sent_t then
    in_flight[bank[g]] := in_flight[bank[g]] - 1;
    sent := true;
    sent_of := bank[g];
    undefine bank[g];
  end;
end;

ruleset host: host_t; delay: delay_t; written: menu_t do
  rule "cycle"
    (host = HOST_IDLE | !write_busy | !ACK_AFTER_APPLY & acked) &
    (delay = 0 | host = HOST_WRITE_0 | host = HOST_WRITE_1) &
    (written = NO_REMOVAL | write_busy & write_left = 0)
  ==>
  var
    next: tag_t;
    sent: boolean;
    sent_of: bank_t;
    seen: bank_t;
    was_pending: boolean;
    complete: boolean;
  begin
    -- events in flight, newest first
    sent := false;
    for age: age_t do
      event_step(age, t + SLOT_CYCLES * age, sent, sent_of);
    end;

    -- The swap registers below all take this cycle's values, as the RTL's
    -- always_ff block does, so a request in the completion cycle is dropped.
    was_pending := swap_pending;
    complete := swap_pending & !swap_armed & swap_wait = 0 & new_bank_sent;

    -- record seen leaving, with the bank that the core compares
    if sent then
      seen := (SENT_BANK_LAG ? sent_bank : sent_of);
      if swap_pending & !swap_armed & (!NEW_BANK_RECORD | seen = active) then
        new_bank_sent := true;
      end;
      sent_bank := sent_of;
    end;

    -- store slot start, which is where the sequencer first reads the next
    -- event's program
    if t = (LATCH_AT_PREFETCH ? LATCH_T : SLOT_CYCLES - 1) then
      if swap_armed & (!DRAIN_BEFORE_SWAP | in_flight[active] = 0) then
        active := 1 - active;
        swap_armed := false;
        swap_wait := SWAP_HOLD;
        swap_starts := 0;
      elsif swap_pending & !swap_armed & !complete then
        if swap_wait != 0 then
          swap_wait := swap_wait - 1;
        end;
        if swap_starts = 3 then
          error "swap not complete four slots after it took effect";
        end;
        swap_starts := swap_starts + 1;
      end;
    end;
    if t = LATCH_T then
      prefetch_bank := active;
    end;

    -- swap complete
    if complete then
      swap_pending := false;
      undefine swap_wait;
      undefine new_bank_sent;
      undefine swap_starts;
    end;

    -- slot start at the engines
    if t = SLOT_CYCLES - 1 then
      next := (current + 1) % TAGS;
      if !isundefined(bank[next]) then
        error "event tag reused while its event is in flight";
      end;
      if prefetch_bank != active then
        error "event started with the program of another bank";
      end;
      bank[next] := active;
      in_flight[active] := in_flight[active] + 1;
      for r: removal_t do mask_valid[next][r] := false; end;
      current := next;
      t := 0;
      undefine prefetch_bank;
    else
      t := t + 1;
    end;

    -- host write lands in its bank
    if write_busy then
      if write_left = 0 then
        if bank_in_use(write_bank) then
          error "host write reached a bank in use";
        end;
        menu[write_bank] := written;
        write_busy := false;
        undefine write_bank;
        undefine write_left;
        acked := false;
      else
        write_left := write_left - 1;
      end;
    end;

    -- next host request on the register bus
    switch host
    case HOST_SWAP:
      if !was_pending then
        swap_pending := true;
        swap_armed := true;
        new_bank_sent := false;
      end;
    case HOST_WRITE_0, HOST_WRITE_1:
      if writable(host = HOST_WRITE_0 ? 0 : 1) & !write_busy then
        write_busy := true;
        write_bank := (host = HOST_WRITE_0 ? 0 : 1);
        write_left := delay;
        acked := !ACK_AFTER_APPLY;
      end;
    end;
  end;
endruleset;

-- the record's last bit leaves OUT_OFFSET + 16 machine periods (127.75 cycles) after the slot
-- marker and the core sees it through a synchronizer; we try before, at and after t = 0 of the
-- event two slots later
ruleset sent: 0..2 do
  startstate
  begin
    t := 0;
    current := 0;
    sent_t := 120 + 6 * sent;
    menu[0] := NO_REMOVAL;
    menu[1] := NO_REMOVAL;
    active := 0;
    swap_pending := false;
    swap_armed := false;
    undefine swap_wait;
    undefine new_bank_sent;
    sent_bank := 0;
    undefine swap_starts;
    undefine bank;
    bank[0] := 0;
    in_flight[0] := 1;
    in_flight[1] := 0;
    undefine prefetch_bank;
    for g: tag_t do
      for r: removal_t do mask_valid[g][r] := false; end;
    end;
    for b: buffer_t do
      held[b].busy := false;
      undefine held[b].owner;
    end;
    write_busy := false;
    undefine write_bank;
    undefine write_left;
    acked := false;
  end;
endruleset;

invariant "old bank not writable while it has events in flight"
  forall b: bank_t do writable(b) -> in_flight[b] = 0 end;

cover "swap takes effect with old records in flight"
  !CHECK_COVERS | swap_pending & !swap_armed & in_flight[1 - active] = 2;

cover "write lands in the bank of the next event"
  !CHECK_COVERS | write_busy & write_left = 0 & !swap_pending;

cover "reduction across a swap with late masks"
  !CHECK_COVERS | t = RED_T - SLOT_CYCLES & swap_pending & !swap_armed & !isundefined(bank[tag_of(1)]) &
  bank[tag_of(1)] != active & menu[bank[tag_of(1)]] = LATE_AND_EARLY;

cover "new bank record seen before the hold runs out"
  !CHECK_COVERS | swap_pending & !swap_armed & !isundefined(new_bank_sent) & new_bank_sent & swap_wait != 0;

cover "hold runs out before a new bank record is seen"
  !CHECK_COVERS | swap_pending & !swap_armed & swap_wait = 0 & !new_bank_sent;

liveness "swap completes" !swap_pending;
