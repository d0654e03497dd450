Protocol models
===============

Three protocols carry a main job of their block, so we checked them in Murphi
before writing their RTL: the object store's slot protocol, the slot control
pipeline with its mask scoreboard and menu banks, and the host port's replay
rules. The models live in ``model/murphi/`` and are checked with rumur by
``make model``, which is not part of CI. The rules below come out of the
models and bind the RTL. Every counterexample that the models found is kept
as a directed test at the end of this page.

Each model has a few constants that select a design rule. The committed
value is the design. ``make model`` checks the design, and then runs every
counterexample again by flipping its constant, and fails unless the model
stops with the expected error. A run that does not finish within five
minutes, a missing ``rumur`` or ``cc``, or an unhit cover also fails.

Object store slots
------------------

The first model treats the store as a set of messages. Two link writers send
a header, the first objects, the last object (word 24) and the trailer into
the store. The slot control sends three steps per slot: ``t = 0`` of the
event (the slot starts being read), ``t = 25``, which is ``t = 88`` of the
previous event (reduction and release), and ``t = 60`` (end of the
broadcast). Two removal engines write their masks between ``t = 37`` and
``t = 85`` of their event, the window that the slot control model gives. A
link can be lost at any point and rejoins later. The store raises an error
for any message that its state does not expect.

A slot goes through four states.

============  =========================================  =====================
State         Enters at                                  Accepts
============  =========================================  =====================
filling       ``t = 0`` of the event before              headers, objects,
                                                         trailers
reading       ``t = 0`` of its event                     trailers, masks
holding       ``t = 60`` of its event                    trailers, masks
free          ``t = 88`` of its event (reduction)        nothing
============  =========================================  =====================

The model checks that no object is written to a slot that is not filling
(so never to the slot being read), that a mask is never written twice before
its reduction, that a link counts as good only with both object words and the
trailer of one packet, that slots follow the event order, and that the slot
control never stops. Covers make sure that good links, late links, trailers
after ``t = 0``, links lost mid-packet and packets dropped at ``t = 0`` all
occur.

Rules for the RTL
~~~~~~~~~~~~~~~~~

1. The store has four slots, one per event tag. Three is the least that
   works, because a header for event ``n + 2`` can arrive before the
   reduction of event ``n`` at its ``t = 88``, and with two slots it would
   land in the slot that still holds event ``n``'s verdicts and masks.
2. A slot is cleared (commit, late, trailer and mask-valid bits) when it
   becomes the filling slot at ``t = 0`` of the event before its own.
3. A writer chooses its slot when the header arrives, as the slot after the
   one being read, and keeps it for the whole packet including the trailer.
4. At ``t = 0`` a link whose last object is not written is late. Its writer
   drops every further word of that packet, trailer included, until the next
   header.
5. Trailers are accepted until the reduction. At the reduction, a writer
   still waiting for the trailer of that slot goes idle, so a later trailer
   is dropped, and the link is bad for the event because its trailer is
   missing.
6. A link reset clears the FIFO read side and the link's writer state in the
   same core cycle, and the link stays in reset until the core side has
   cleared. A link released earlier can have its next header cleared by the
   late core-side reset, after which its objects arrive outside a packet.

Size and results
~~~~~~~~~~~~~~~~

Two links, two removal indices and three slots, and the design's four slots
in a second run. Times are wall-clock on 15 threads.

=============  ============  ===============  ========  ======
Slots          States        Rules fired      Time      Result
=============  ============  ===============  ========  ======
3              5,099,220     19,304,877       30 s      pass
4              6,798,960     25,739,836       35 s      pass
=============  ============  ===============  ========  ======

The first version, with four slots, a two-entry FIFO, three packet numbers
and links free to start any number of packets per slot, passed 113 million
states in five minutes without finishing and was cut down to what is
described here.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Cycle timing. Only the order of the three slot control steps and of the
  link messages is kept.
* The FIFO as a queue. A word reaches the writer when it is sent, so the
  FIFO shows only in the reset, where the two sides clear at different
  times.
* Words 1 to 23, folded into one message, and the CRC and event-number
  checks, which only make a link bad at the reduction.
* A link starts at most one packet per slot, because the upstream sends one
  per event period. Packets are told apart by a 1-bit number.
* The masks' contents, their collections and the link good gating of
  collection B.

Slot control pipeline
---------------------

The second model steps the slot control one core cycle at a time over the
63-cycle slot, with the event tag counter (event number modulo 4), the mask
scoreboard (a valid flag per removal index and tag), the held results of the
consumers in buffers selected by the tag, the reduction at ``t = 88``, the
condition bits at ``t = 92``, the menu bank of each event, and the swap
handshake. Nothing stalls, because the schedule is fixed. The host issues,
at any cycle, a swap request or a write to either bank, and each write picks
one of three legal menus for the bank: no removal, removal 0 in pass 0, or
removal 0 in pass 4 and removal 1 in pass 0, each applied by the consumer.
These give masks in the store's flags at ``t = 37`` and ``t = 85``, the
earliest and the latest, two cycles after their engines send them. The
model checks the flags at ``t = 86``, where the store builds the reduction
context from them.

The record of an event leaves the output ``OUT_OFFSET + 16`` machine periods
(127.75 core cycles) after its slot marker, and the core sees its ``sent_tg``
a few cycles later. We do not fix the offset between the slot marker and
``t = 0`` here, so the model tries the core seeing the record at ``t = 120``,
126 and 132, before, at and after ``t = 0`` of the event two slots later.

The swap is modelled in the RTL's own form, register for register
(``object_store.sv``). A request arms the swap. At the next store slot start
(``t = 61`` of the running event, where the sequencer first reads the next
event's program) the active bank flips and a hold counter is loaded with 3.
The counter counts down at each later slot start. Meanwhile a flag is set
when the output reports a record of the new bank. The swap completes in the
cycle after both the counter is zero and the flag is set. Every register of
the swap takes the values of the same cycle, as in the RTL, so a request in
the cycle in which a swap completes is dropped. The model also keeps a
count of records in flight per bank, which the RTL does not have, to judge
the RTL's rule against.

Note that the core compares the bank of the third stage of its ``sent_bank``
synchronizer when the second and third stages of ``sent_tg`` differ. That
stage was sampled before the toggle arrived, so the bank compared is that of
the record before the one just reported. The model does the same, so the
flag is set by the second record of the new bank, not the first.

The model checks that a reduction finds the mask-valid flag of every removal
that its own event's menu applies, that held results are never overwritten
before their reduction, that a host write never lands in a bank that an
event in flight uses, that the old bank is not writable while it has records
in flight, that an event never starts with the program of the other bank,
that a swap completes before the fourth slot start after it took effect, and
that a swap always completes (a liveness property).

Rules for the RTL
~~~~~~~~~~~~~~~~~

1. The bank of an event is fixed in the cycle in which the sequencer first
   reads its program, two cycles before ``t = 0`` in the model. A swap
   request counts for the first event whose program read comes after it.
   Latching at ``t = 0`` itself gives an event whose pass 0 ops come from
   the old bank and everything else from the new one.
2. The reduction uses its own event's tag and bank, carried from the
   broadcast, never the tag or bank current at ``t = 88``. At that cycle the
   next event is already being broadcast, possibly with the new bank.
3. The mask-valid flags of a tag are cleared at ``t = 0`` of the event that
   takes the tag. A flag found set by a mask write sets ERRORS bit 2.
4. Held results are double-buffered by the low tag bit. The first results of
   event ``n + 1`` (``t = 14`` of that event) come at ``t = 77`` of event
   ``n``, before its condition bits are taken at ``t = 92``.
5. The swap is complete, and the old bank writable, three slot starts
   after it took effect and once a record of the new bank has been
   reported by ``sent_tg``. Either condition alone is enough while the
   latency is fixed, because the last old-bank record is seen 59 to 71
   cycles after the flip and records leave in order. Together they keep
   the bank closed if the output lags. Completing at the first record after
   the swap is wrong, because that record can belong to the event before
   the last one. A hold of one slot start with any record is also wrong,
   since the last old-bank record can still be in flight when that hold
   runs out. Waiting for the pipeline to drain before the swap deadlocks,
   because an event starts every slot.
6. ``bank_writable[b]`` is set only when ``b`` is not active and no swap is
   pending. A swap request while one is pending is ignored.
7. A menu write is acknowledged on the bus only after it has reached its
   memory, in every domain. With a posted write the host can request the
   swap while the write is still crossing, and the write lands in a bank
   that the next event already uses.
8. The store builds the reduction context from its flags at ``t = 86``, so
   the latest mask must be in the flags by then. With the latest mask first
   in the flags at ``t = 86`` the model still passes, and at ``t = 87`` it stops
   on a mask not ready at the reduction (``slot_control_mask_deadline``,
   ``slot_control_late_mask``).

Size and results
~~~~~~~~~~~~~~~~

Four tags, two removal indices, two hold buffers and host writes that take
0 to 2 cycles to land. This is the smallest size at which a swap request,
a host write, a slot start and a record report can meet in one cycle. Times
are wall-clock on two threads.

==========================  ========  ===========  ======  ======
Swap rule                   States    Rules fired  Time    Result
==========================  ========  ===========  ======  ======
RTL (hold 3, new-bank       112,614   631,815      7 s     pass
record, bank one late)
==========================  ========  ===========  ======  ======

The version before this one completed the swap when a per-bank count of
records in flight reached zero (518,910 states). The RTL never had that
count, so the rule checked was not the one built. The RTL's rule has fewer
states, because a swap stays pending longer and writes are refused
meanwhile.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Removals in passes 1 to 3, whose masks fall between the two placements
  checked.
* More than one consumer, and the masks' contents.
* The crossings of ``sent_tg`` and of the menu writes in detail. They are a
  fixed delay in the model.
* Resets. An output domain that is reset and drops a record would leave the
  swap pending, which the model does not cover.
* Records that are not fresh. The output reports only fresh records, and
  the model assumes that every event's record is fresh.

Host port replay rules
----------------------

The third model has a host that sends two requests, one writing a core
register and one writing a register in the machine domain, over a network
that loses, duplicates and reorders messages in both directions (two places
each way). The host resends its current request at any time. The board can
be reset once, and the machine clock can stop and return at any time.

A request carries the session number, a sequence number and the access. The
board answers with one of four replies.

=============  ======================================================
Reply          Sent when
=============  ======================================================
done           the access was carried out
timed out      the access reached a domain that did not answer
rejected       the sequence number is neither the last nor the last
               plus one
new session    the request carries another session. The reply holds
               the board's session, its last sequence number and the
               session that the request carried.
=============  ======================================================

The model checks that no request is carried out twice in a session, that
every request the host believes done was carried out in the board's current
session, that a request sent before a board reset is never carried out after
it, that an access answered as timed out is never carried out later, and
that the host can always finish.

Rules for the board and the host
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. One request is in flight. A request with the board's session and the last
   sequence number plus one is carried out and its reply stored. A repeat of
   the last number gets the stored reply, or nothing while its access is
   still open. Any other number gets a rejected reply. A request with
   another session gets a new-session reply and is not carried out.
2. A reset sets the last sequence number to 0 and takes a new session
   number. We take 16 bits from a free-running counter on the local
   oscillator when the reset ends. The model assumes that a new session
   differs from every session whose messages are still in the network.
3. The host adopts a new session only from a new-session reply to its own
   current request, that is with its current sequence number and its own
   session echoed. It then starts its configuration again from the board's
   last number plus one. A stale new-session reply from an earlier reset
   otherwise moves the host back to an old session, and a request already
   carried out in the new session is carried out again.
4. A clock domain is held in reset while its clock is missing, which clears
   its bus request synchronizer, and its reset is released only when the
   bus has no access open to it. The bus answers ``err`` when its timer runs
   out and drops the request.
5. The clock-loss detection time plus the slowest normal access must be
   shorter than the 64-cycle bus timer, so that the timer runs out only for
   a domain that is held in reset. An acknowledge already sent by the domain
   is in the bus's own synchronizer and is not cleared by the domain's
   reset.

Size and results
~~~~~~~~~~~~~~~~

============================  ==========  ===============  ========  ======
Configuration                 States      Rules fired      Time      Result
============================  ==========  ===============  ========  ======
1 reset, 2 places each way    61,353      744,658          1 s       pass
2 resets, 3 sessions          393,312     4,940,486        8 s       pass
1 reset, 3 places each way    2,972,632   53,377,797       117 s     pass
============================  ==========  ===============  ========  ======

The run with three places each way is not in ``make model``, because it
needs most of the five minutes on a loaded machine.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Sequence numbers do not wrap within the model.
* The bus timer is not counted. A timeout is allowed only while the bus has
  seen the domain stopped or in reset since the access began, which is what
  rule 5 guarantees.
* The host's own resend timer and the contents of the accesses.

Directed tests
--------------

Each test below is a counterexample found by a model. The model column names
the ``make model`` run that reproduces it. The testbench runs the same
stimulus against the RTL, except for short_hold and long_swap, whose
stimulus is not yet in the top-level testbench. Their runs check the RTL's
rule in the model only, and the swap case checks one swap under traffic.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Name and model run
     - Stimulus
     - Expected outcome
   * - early_header (``store_slots_two_slots``)
     - A link whose header for event ``n + 2`` arrives at ``t = 1`` of
       event ``n + 1``, before the reduction of event ``n``.
     - Event ``n`` keeps its link verdicts and masks. Event ``n + 2`` is
       stored in its own slot and is good.
   * - late_words (``store_slots_late_words``)
     - A link's last object arrives two cycles after ``t = 0``.
     - The link is late and bad for that event. The broadcast objects do
       not change after ``t = 0``. The next packet is good.
   * - early_rejoin (``store_slots_early_rejoin``)
     - A link loses its clock after word 12, and the clock returns at once.
     - The link rejoins only after the core-side reset. No word of the cut
       packet reaches a slot, and the next full packet is good.
   * - stale_commit (``store_slots_stale_commit``)
     - A link loses its clock after word 24, before the trailer, and
       rejoins.
     - The event is bad for that link, because its trailer is missing. The
       next header is accepted.
   * - trailer_after_release (``store_slots_open_after_release``)
     - A trailer reaches the store after the reduction of its event, forced
       in the store's unit test.
     - The trailer is dropped, no slot is written, and the link is bad for
       that event.
   * - swap_at_prefetch (``slot_control_late_latch``)
     - A swap request written in the cycle after the sequencer's first
       program read for the next event.
     - The swap takes effect one event later. Every record carries one
       bank, and its decisions match the model for that bank.
   * - reduction_tag (``slot_control_broadcast_tag``)
     - A menu with a removal in pass 0 that a cut unit applies, on
       back-to-back events.
     - Mask not ready is never set, and every record matches the model.
   * - reduction_bank (``slot_control_active_bank``)
     - Bank 0 has no removal, bank 1 has a removal in pass 0 that a cut
       unit applies. Swap under traffic.
     - The last bank-0 event is reduced with bank 0's words, the first
       bank-1 event with bank 1's. Mask not ready is never set.
   * - last_old_record (``slot_control_first_old_record``)
     - Swap, then write the old bank in every cycle until it is accepted.
     - Every write is refused with ``err`` until ``sent_tg`` has reported
       the record of the last old-bank event. No record differs from the
       model.
   * - short_hold (``slot_control_short_hold``)
     - Swap request in the slot before a slot start, with the output seeing
       records at ``t = 126``. Then write the old bank in every cycle until
       it is accepted.
     - Every write is refused until three slot starts after the flip and
       until the second new-bank record has been reported. STATUS shows the
       swap pending until then.
   * - long_swap (``slot_control_long_hold``)
     - Swap under traffic, STATUS polled in every cycle.
     - The swap is no longer pending before the fourth slot start after it
       took effect.
   * - swap_under_traffic (``slot_control_drain``)
     - Swap while events arrive in every slot.
     - The swap completes before the fourth slot start after it took
       effect.
   * - write_then_swap (``slot_control_posted_write``)
     - A write to the algorithm words of the inactive bank, then the swap
       request as the next bus request.
     - The write is in the bank before the first event that uses the bank,
       and that event's record matches the model.
   * - held_results (``slot_control_one_buffer``)
     - Back-to-back events whose cut units pass in pass 0.
     - Every record matches the model, so event ``n``'s held results
       survive event ``n + 1``'s pass 0.
   * - replay_after_lost_reply (``host_replay_any_new``)
     - Request 41 (a bank swap) whose reply is dropped and which the host
       resends, then request 42, then a delayed copy of request 41.
     - The copy gets a rejected reply, and the bank swaps once.
   * - old_request_after_reset (``host_replay_no_session``)
     - A request delayed in the network across a board reset.
     - A new-session reply. The request is not carried out.
   * - stale_new_session (``host_replay_any_session``)
     - Two board resets. A copy of the new-session reply from the first
       reset reaches the host after it has joined the second session.
     - The host ignores it, and each request is carried out once.
   * - stopped_domain (``host_replay_no_domain_reset``)
     - The machine clock stops, the host writes SLOT_PHASE, and the clock
       returns after the error reply.
     - An ``err`` reply within the bus timer, and SLOT_PHASE keeps its old
       value after the clock returns.
   * - clock_back_during_access (``host_replay_early_release``)
     - The machine clock stops during a SLOT_PHASE write and returns just
       before the bus timer runs out.
     - The machine domain stays in reset until the bus has answered
       ``err``. SLOT_PHASE keeps its old value.

Running the models
------------------

``make model`` from the top, or ``make model`` in ``model/murphi/``, runs
every check through ``model/murphi/run.sh``. Build products go to
``build/murphi/``, with one log per run. A run's log holds the
counterexample trace, one rule per step. A single check runs with, for
example, ``make -C model/murphi slot_control_drain``.
