Event slot schedule
===================

The core runs at 70 MHz, 7/4 of the machine clock, so one event period of 36
machine periods is exactly 63 core cycles, a *slot*. The slot counter is
started by the slot marker from the machine domain and then runs freely
modulo 63.

Cycles are counted per event. Cycle ``t = 0`` is the core cycle in which
object 0 of pass 0 leaves the object store's output register. The event's
own slot covers ``t`` = 0 to 62 and the next slot ``t`` = 63 to 125, so
every event's work spills into the next slot while the next event runs.

==========  ===============================================================
``t``       Event
==========  ===============================================================
0-59        broadcast, five passes of 12 cycles, pass ``p`` object ``j`` at
            ``t = 12p + j``, all eight collections side by side
up to 49    masks of removals in ops 0 and 1 in the store's flags
54          link verdicts taken and kept for the event
58          clean context built from the store's flags
60-62       turnaround, objects 0 to 2 broadcast again as pass 5, not
            active, for the cut array's odd slots
60          clean context issued to the cut array, which forms its
            conditions within 23 cycles
83          conditions of the cut array registered, held until the next
            event's
up to 83    every pair engine completes its pass matrices, held until the
            reduction reads them
up to 85    every removal mask in the store's flags
86          reduction context built from the store's flags
88          reduction context issued to the engines (``red_start``)
92          condition bits of every unit registered
93          condition vector registered and written to the output buffer
==========  ===============================================================

Broadcast
---------

The store broadcasts all eight collections of the current event, one object
of each per cycle, in every pass. Each word carries the object in the common
format with its raw valid bit, and the broadcast carries the pass number,
the object index, the menu bank of the event and a 2-bit event tag (the
event number modulo 4). Units act on these tags, not on absolute cycle
numbers, so the broadcast may be registered any number of times on its way.
The cut array is the exception. It times its condition update from the
clean context with no cycle to spare (see Event processing, Single-object
cuts), so a register added on its broadcast needs one on its clean context
too. The engines' removal masks also follow their broadcast, and op 4's mask
reaches the store one cycle before its deadline (Masks and the hold rule).
One more cycle on the engines' path, a register stage on their broadcast or
in the engine ahead of the mask, is still in time, but two such cycles in
any mix make op 4's mask miss the reduction context.
Reads are never arbitrated.

In the turnaround the store reads objects 0 to 2 of the event once more and
sends them with pass 5 and ``active`` low. The units of the cut array's odd
slots finish their set 4 window on them (Event processing, Single-object
cuts), and every
other unit ignores a broadcast that is not active.

Pair engines
~~~~~~~~~~~~

An engine latches the A and B objects of op ``p`` during pass ``p`` and
evaluates the 144 pairs as soon as the last object is latched, streaming
one B object a cycle across its 12 lanes. Latch and compute registers are
double-buffered, so op ``p`` computes while op ``p + 1`` latches. Op 4 is
latched at ``t`` = 48 to 59 and computes while the next event's op 0
latches. Its twelve columns enter the lanes from ``t = 62`` and leave stage 9
by ``t = 82``, so the pass matrix of op 4 is complete at ``t = 83``.

Masks and the hold rule
~~~~~~~~~~~~~~~~~~~~~~~

Masks are applied when results are reduced, never when objects are latched.
Every consumer of a cleaned view holds its raw result until its context
arrives. The cut array is reduced from the clean context at ``t = 60``, after
its last pass, and the engines from the reduction context at ``t = 88``, after
the last op of the event is complete.

A removal op sends its mask (``mask_wr``) with its last column, at
``t = 12p + 35`` for op ``p``. The store registers each engine's mask write
at its own edge, because the engines are placed across the die from it, and
a cycle later sets the mask and the mask-valid flag of the removal index and
event. Each context is built from the flags alone two cycles before it is
issued, at ``t = 58`` and ``t = 86``, and registered on the way. A mask
therefore counts for the clean context when it leaves its engine by
``t = 56``, and for the reduction context when it leaves by ``t = 84``.

==  ===============  ==============  =====================  =====================
Op  Leaves engine    In the flags    Clean context          Reduction context
==  ===============  ==============  =====================  =====================
0   35               37              in, 21 cycles spare    in, 49 cycles spare
1   47               49              in, 9 cycles spare     in, 37 cycles spare
2   59               61              missed                 in, 25 cycles spare
3   71               73              missed                 in, 13 cycles spare
4   83               85              missed                 in, 1 cycle spare
==  ===============  ==============  =====================  =====================

For example, op 4's mask leaves engine 0 at ``t = 83``, is in the store's
input register at ``t = 84`` and in the flags at ``t = 85``, and the
reduction context built at ``t = 86`` holds it. The compiler places removals
in ops 0 and 1, so both contexts find every mask. At ``red_start`` the slot
control hands every unit the effective masks (mask AND link good of
collection B), their collections and their valid flags. The record's
mask-not-ready bit follows the rule of the store page (Reduction). A menu
that the compiler accepts never sets it, and the testbench treats it as a
failure.

A removal placed in ops 2 to 4 by a hand-written image misses the clean
context: the cut array then applies no mask for it and the record's
mask-not-ready bit is set. The engines still apply it at ``t = 88``. The
early context costs no latency, because the last op sets the reduction point
in any case, and it lets the cut array combine its legs serially, one object
a cycle.

Links and the store
-------------------

Each link writer puts the packet into the slot after the one being read.
At ``t = 0`` a link is *late* for the event if its last object (word 24) has
not been written, and its collections count as empty. Its good flag,
evaluated at ``red_start``, is the AND of not late, CRC good, event number
equal to the expected one, and link healthy (clock present, aligned).

The expected event number is acquired from the first slot in which any link
delivers a packet with a good CRC, from the lowest-numbered such link. It
then increments by one per slot. EC0 clears the acquisition, as does a run
of unmatched slots (store page, Expected event number). The acquired bit of
the record tells whether the event number is valid.

Each receiver records, for every event, the machine period (0 to 35 in the
machine frame) in which the last trailer bit was at its pins, and the host
reads it as the link's arrival time ``a``. The slot phase register ``P`` (a
machine period, 0 to 35) sets the machine period at which the slot marker is
sent to the core.

Fixed latency
-------------

The latency ``L`` is counted in whole machine periods, from the period in
which the event's last trailer bit is at the input pins to the period in
which the last record bit is at the output pins. The output frame runs on a
grid locked to the machine frame counter and starts a fixed number of
periods after the slot marker, so ``L`` depends only on ``P - a``, never on
the event or the menu.

Commissioning rule
~~~~~~~~~~~~~~~~~~

Each link reports its arrival ``a`` (ARRIVAL, the machine period of the last
trailer bit at its pins). The slot phase is set to three periods after the
latest arrival of the four links, ``P = (max a + 3) mod 36``, taking the
maximum on the 36-period circle. That maximum is defined when the four
arrivals lie within 17 periods of each other, less than half the event
period, and every good packet then counts, each link at its own arrival
(see the object store's link commit for the window that a slot reads).

Count
~~~~~

Periods are counted from the start of period ``a``, and the trailer ends at
the latest at the end of it, ``a + 1``.

==============================================================  ===========
Step                                                            Periods
==============================================================  ===========
word 24 in the store, from the trailer's end (91 ns through
the receiver, 14 ns into the commit flag)                       up to 4.2
machine marker toggle at the end of period ``P = a + 3``         4
core slot start: first core edge after the toggle (3.6 to
14.3 ns by alignment) and two synchronizer cycles               4.3 to 4.7
output marker: ``out_frame`` rises at the end of period
``P + 57``, the frame start                                     61
last record bit at the pins, 52 output cycles after that        78.33
==============================================================  ===========

The last record bit is therefore in period ``a + 78``, so ``L = 78`` for
every event, every menu and every alignment of the core clock. The store
checks word 24 at the slot start, so the first row must end before the third;
in the worst case (trailer at the very end of period ``a``, earliest core
alignment) the margin is 2 ns, and the word is first read 11 cycles later
still. The event result's toggle reaches the output domain 10.7 ns before
the edge that samples it in the latest core alignment, before the route and
the clock skew (clocks page, Event result to the output). The testbench
measures ``L`` on every event of every case, across an arrival-phase sweep
and all four core alignments, and finds 78 throughout.

Register stages outside the event path add no latency. This holds for the
stages of the register bus, the per-unit copies of the core reset and the
bank flags, the host engine's reset register, the link's retrain register
and the store's input register of the engines' mask writes, which op 4's
mask passes with a cycle to spare before the reduction context is built.
None of them moves a cycle of the table above, so ``L`` stays 78.

Field upgrade
~~~~~~~~~~~~~

The field upgrade adds transverse-mass and charge-correlation cuts and
raises the menu to 280 algorithms at the same ``L``. Both cuts are already
built into the lanes and only need menus that use them. The charge rule is
part of the pair qualifier at lane stage 1, and a transverse-mass op (mode
3) goes through the same table, multiplier and compare stages as an
invariant-mass op (Event processing, Lane pipeline). An op takes the same
cycles in every mode, so op 4's pass matrix is complete at ``t = 83`` and
its mask in the store's flags at ``t = 85`` as above, and the reduction
stays at ``t = 88``. The algorithm unit evaluates all 288 slots in every
output frame, so 280 algorithms move no cycle either, and ``L`` stays 78.
