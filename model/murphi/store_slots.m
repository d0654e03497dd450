-- Object store slot protocol, as messages between the link writers, the slot control and the engines

const
  LINKS: 2;
  REMOVALS: 2;
  SLOTS: 3;
  PACKET_IDS: 2;

  -- design rules, cleared only by the directed counterexample runs
  DROP_LATE: true;
  RESET_HANDSHAKE: true;
  RESET_CLEARS_COMMIT: true;
  CLOSE_AT_REDUCTION: true;

type
  link_t: scalarset(LINKS);
  removal_t: 0..REMOVALS-1;
  slot_t: 0..SLOTS-1;
  packet_t: 0..PACKET_IDS-1;

  kind_t: enum { HDR, FIRST, LAST, TRAILER };

  -- link side; a word goes straight to the store writer, so the FIFO is only seen in the reset.
  -- A link starts at most one packet per slot, as the upstream sends one per event period.
  line_t: enum { BETWEEN, SENT_HDR, SENT_FIRST, SENT_LAST, LOST, CLEARED };

  sender_t: record
    line: line_t;
    packet: packet_t;
    clear_pending: boolean;
    started: boolean;
  end;

  -- core side commit state of one link
  writer_state_t: enum { W_IDLE, W_WANT_FIRST, W_WANT_LAST, W_WANT_TRAILER, W_DISCARD };

  writer_t: record
    state: writer_state_t;
    slot: slot_t;
  end;

  -- one link's share of a slot; packet is a ghost for the data check
  part_t: record
    have_first: boolean;
    have_last: boolean;
    late: boolean;
    trailer: boolean;
    packet: packet_t;
  end;

  slot_state_t: enum { FREE, FILLING, READING, HOLDING };

  slot_record_t: record
    state: slot_state_t;
    part: array [link_t] of part_t;
    mask_valid: array [removal_t] of boolean;
  end;

  -- slot control steps within one slot: t = 0, t = 25 (t = 88 of the previous event), t = 60
  phase_t: enum { AFTER_START, AFTER_REDUCE, AFTER_BROADCAST };

var
  phase: phase_t;
  current: slot_t;
  slot: array [slot_t] of slot_record_t;
  sender: array [link_t] of sender_t;
  writer: array [link_t] of writer_t;
  mask_due: array [removal_t] of boolean;
  mask_slot: slot_t;

-- a slot is named by its event count modulo SLOTS
function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % SLOTS;
end;

function previous_slot(s: slot_t): slot_t;
begin
  return (s + SLOTS - 1) % SLOTS;
end;

function healthy(l: link_t): boolean;
begin
  return sender[l].line != CLEARED;
end;

procedure clear_part(s: slot_t; l: link_t);
begin
  slot[s].part[l].have_first := false;
  slot[s].part[l].have_last := false;
  slot[s].part[l].late := false;
  slot[s].part[l].trailer := false;
  undefine slot[s].part[l].packet;
end;

procedure open_slot(s: slot_t);
begin
  if slot[s].state != FREE then
    error "slot reused before its reduction";
  end;
  slot[s].state := FILLING;
  for l: link_t do clear_part(s, l); end;
  for r: removal_t do slot[s].mask_valid[r] := false; end;
end;

procedure release_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].state := FREE;
end;

procedure idle_writer(l: link_t);
begin
  writer[l].state := W_IDLE;
  undefine writer[l].slot;
end;

-- objects and verdicts into the store
procedure write_word(l: link_t; kind: kind_t; packet: packet_t);
var s: slot_t;
begin
  s := writer[l].slot;
  if slot[s].state = READING then
    error "object written to the slot being read";
  end;
  if slot[s].state != FILLING then
    error "object written to a slot that is not filling";
  end;
  if slot[s].part[l].have_first | slot[s].part[l].have_last then
    if slot[s].part[l].packet != packet then
      error "objects of two packets in one slot";
    end;
  end;
  slot[s].part[l].packet := packet;
  if kind = FIRST then
    slot[s].part[l].have_first := true;
  else
    slot[s].part[l].have_last := true;
  end;
end;

procedure write_trailer(l: link_t; packet: packet_t);
var s: slot_t;
begin
  s := writer[l].slot;
  if slot[s].state = FREE then
    error "trailer written to a released slot";
  end;
  if slot[s].part[l].packet != packet then
    error "verdict of another packet";
  end;
  slot[s].part[l].trailer := true;
end;

-- the store writer handles one message from link l
procedure receive(l: link_t; kind: kind_t; packet: packet_t);
var s: slot_t;
begin
  switch writer[l].state
  case W_IDLE, W_DISCARD:
    if kind = HDR then
      s := next_slot(current);
      if slot[s].state != FILLING then
        error "header finds no filling slot";
      end;
      writer[l].state := W_WANT_FIRST;
      writer[l].slot := s;
    elsif kind = TRAILER then
      idle_writer(l);
    elsif writer[l].state = W_IDLE then
      error "object word outside a packet";
    end;
  case W_WANT_FIRST:
    if kind != FIRST then error "unexpected message after a header"; end;
    write_word(l, kind, packet);
    writer[l].state := W_WANT_LAST;
  case W_WANT_LAST:
    if kind != LAST then error "unexpected message inside a packet"; end;
    write_word(l, kind, packet);
    writer[l].state := W_WANT_TRAILER;
  case W_WANT_TRAILER:
    if kind != TRAILER then error "unexpected message before the trailer"; end;
    write_trailer(l, packet);
    idle_writer(l);
  end;
end;

-- link senders
ruleset l: link_t do

  rule "header" sender[l].line = BETWEEN & !sender[l].started ==>
  begin
    sender[l].started := true;
    sender[l].packet := (sender[l].packet + 1) % PACKET_IDS;
    sender[l].line := SENT_HDR;
    receive(l, HDR, sender[l].packet);
  end;

  rule "first objects" sender[l].line = SENT_HDR ==>
  begin
    sender[l].line := SENT_FIRST;
    receive(l, FIRST, sender[l].packet);
  end;

  rule "last object" sender[l].line = SENT_FIRST ==>
  begin
    sender[l].line := SENT_LAST;
    receive(l, LAST, sender[l].packet);
  end;

  rule "trailer" sender[l].line = SENT_LAST ==>
  begin
    sender[l].line := BETWEEN;
    receive(l, TRAILER, sender[l].packet);
  end;

  -- the link side stops at once, the core side clears later through its synchronizer
  rule "link lost" sender[l].line != LOST & sender[l].line != CLEARED ==>
  begin
    sender[l].line := LOST;
    sender[l].clear_pending := true;
  end;

  rule "core side reset" sender[l].clear_pending ==>
  begin
    if RESET_CLEARS_COMMIT then
      idle_writer(l);
    end;
    sender[l].clear_pending := false;
    if sender[l].line = LOST then
      sender[l].line := CLEARED;
    end;
  end;

  rule "link rejoins" sender[l].line = CLEARED | (!RESET_HANDSHAKE & sender[l].line = LOST) ==>
  begin
    sender[l].line := BETWEEN;
  end;

end;

-- removal masks reach the store's flags between t = 37 and t = 85 of their event
ruleset r: removal_t do
  rule "mask write" mask_due[r] ==>
  begin
    if slot[mask_slot].state != READING & slot[mask_slot].state != HOLDING then
      error "mask written to a slot that is not being processed";
    end;
    if slot[mask_slot].mask_valid[r] then
      error "mask overwritten before its reduction";
    end;
    slot[mask_slot].mask_valid[r] := true;
    mask_due[r] := false;
  end;
endruleset;

-- slot control
rule "slot start" phase = AFTER_BROADCAST ==>
begin
  current := next_slot(current);
  if slot[current].state != FILLING then
    error "slot read before it was filled";
  end;
  for l: link_t do
    sender[l].started := false;
    slot[current].part[l].late := !slot[current].part[l].have_last;
    if writer[l].state = W_WANT_FIRST | writer[l].state = W_WANT_LAST then
      if DROP_LATE & writer[l].slot = current then
        writer[l].state := W_DISCARD;
        undefine writer[l].slot;
      end;
    end;
  end;
  slot[current].state := READING;
  open_slot(next_slot(current));
  phase := AFTER_START;
end;

rule "reduction" phase = AFTER_START & forall r: removal_t do !mask_due[r] end ==>
var s: slot_t;
begin
  s := previous_slot(current);
  if slot[s].state != HOLDING then
    error "reduction finds the wrong slot";
  end;

  -- link verdicts
  for l: link_t do
    if !slot[s].part[l].late & slot[s].part[l].trailer & healthy(l) then
      assert slot[s].part[l].have_first & slot[s].part[l].have_last "good link with missing objects";
    end;
  end;

  -- removal masks
  for r: removal_t do
    assert slot[s].mask_valid[r] "reduction without its mask";
  end;

  -- a trailer that has not arrived by now is dropped
  for l: link_t do
    if writer[l].state != W_IDLE & writer[l].state != W_DISCARD then
      if writer[l].slot = s & CLOSE_AT_REDUCTION then
        if writer[l].state != W_WANT_TRAILER then
          error "writer still filling a slot at its reduction";
        end;
        idle_writer(l);
      end;
    end;
  end;
  release_slot(s);

  mask_slot := current;
  for r: removal_t do mask_due[r] := true; end;
  phase := AFTER_REDUCE;
end;

rule "broadcast end" phase = AFTER_REDUCE ==>
begin
  slot[current].state := HOLDING;
  phase := AFTER_BROADCAST;
end;

startstate
begin
  for s: slot_t do release_slot(s); end;
  current := 0;
  open_slot(0);
  for l: link_t do slot[0].part[l].late := true; end;
  slot[0].state := READING;
  open_slot(1);
  phase := AFTER_REDUCE;
  mask_slot := 0;
  for r: removal_t do mask_due[r] := true; end;

  for l: link_t do
    sender[l].line := BETWEEN;
    sender[l].packet := 0;
    sender[l].clear_pending := false;
    sender[l].started := false;
    idle_writer(l);
  end;
end;

-- slot order
invariant "slot states follow the event order"
  forall s: slot_t do
    (slot[s].state = FILLING -> s = next_slot(current)) &
    (slot[s].state = READING -> s = current & phase != AFTER_BROADCAST) &
    (slot[s].state = HOLDING -> s = current | s = previous_slot(current))
  end;

invariant "no writer holds a free slot"
  forall l: link_t do
    (writer[l].state = W_WANT_FIRST | writer[l].state = W_WANT_LAST | writer[l].state = W_WANT_TRAILER)
      -> slot[writer[l].slot].state != FREE
  end;

-- the checks are not vacuous
cover "good link at reduction"
  phase = AFTER_START &
  exists l: link_t do
    slot[previous_slot(current)].part[l].trailer & !slot[previous_slot(current)].part[l].late & healthy(l)
  end;

cover "late link at reduction"
  phase = AFTER_START &
  exists l: link_t do slot[previous_slot(current)].part[l].late end;

cover "trailer arrives after t = 0"
  exists l: link_t do writer[l].state = W_WANT_TRAILER & slot[writer[l].slot].state = HOLDING end;

cover "link lost mid-packet"
  exists l: link_t do sender[l].line = LOST & writer[l].state = W_WANT_LAST end;

cover "packet dropped at t = 0"
  exists l: link_t do writer[l].state = W_DISCARD & sender[l].line = SENT_LAST end;

liveness "slots keep turning" phase = AFTER_START;
