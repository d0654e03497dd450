Reset plan
==========

Every clock domain has its own reset, so one domain can be reset while the
others keep running. ``gt_clocks`` makes five of them with ``sync_reset``,
which asserts at once and releases on the third edge of the domain's own
clock. Its flops start set, so every domain is in reset from configuration
until the PLLs behind it lock. The link resets are made inside ``link_rx``
from the core domain, because a link whose clock has stopped cannot release
anything by itself.

==============  ===========  =================================  ==================
Domain          Clock        Asserted while                     Released
==============  ===========  =================================  ==================
machine         40 MHz       core PLL unlocked                  3rd machine edge
core            70 MHz       core PLL unlocked                  3rd core edge
output frame    120 MHz      core PLL or output PLL unlocked    3rd frame edge
serializer      240 MHz      core PLL or output PLL unlocked    not used
Ethernet        125 MHz      Ethernet PLL unlocked              3rd Ethernet edge
link n          120 MHz      core reset, or link clock missing  2nd link edge
==============  ===========  =================================  ==================

``gt_clocks`` also takes a ``reset_request`` bit per domain (machine, core,
output frame, serializer, Ethernet) so that a testbench can reset one domain
alone. The top level ties it to zero. A lost timing-system clock unlocks the
core PLL, so in the field the machine, core and output domains go down
together and only the Ethernet domain stays up.

Link resets
-----------

The core side of each receiver watches a 3-bit heartbeat counter of the link
clock. After 8 core cycles (114 ns) without an edge of its top bit the clock
counts as missing, and the link reset request is raised. It is also raised
for the whole core reset. The request clears the core side of the receiver
at once (FIFO read side, packet state, ``obj``, ``evt``, ``healthy``) and
the link side asynchronously. The clock counts as present again after 32
heartbeat edges in a row (1.07 us). The request then drops, and the link
side leaves reset on the second edge of its own clock. Because the request
comes from the core, both FIFO pointers and the store's writer state for the
link are cleared together, and no stale word can reach the store.

Clears and keeps
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Clears
     - Keeps
   * - machine
     - command decoder, bunch-crossing, frame and orbit counters, BC0 seen,
       dead time, BAD_COMMANDS, SLOT_PHASE (to 0), the output phase, the
       output marker levels, pending START and section end, the arrival
       stamps, the far side of its register bridge
     - the slot-marker and EC0 toggles and the trailer toggle
       synchronizers, which have no reset
   * - core
     - register decoder, slot counter (stopped), read slot, menu bank (bank
       0 active, no swap), link writers and commit state, mask flags,
       acquisition, LATE, MISMATCH, ERRORS, SLOTS, MARKER_ERRORS, engine
       and cut pipelines, the event result, the core sides of the bridges,
       the link heartbeats, and every link (see above), including
       CRC_ERRORS and STATUS bit 2
     - every menu memory (op descriptors, threshold sets, combiner words),
       the table of removals each bank enables, ``result_tg``, the link
       DELAYF settings, bit phases and trained flag
   * - output frame
     - frame cycle and grid, the captured result, frame and record
       counters, the counter-bank sections (every counter reads 0 until a
       section completes), pre-counter state, the output line and CRC,
       ``sent_tg``, the far side of its register bridge
     - algorithm words, counter block contents (hidden until written
       again), prescale accumulators until the first frame, which clears
       them
   * - serializer
     - nothing, because ``out_serial_rst`` is not connected
     - the 2:1 stage and the ``ODDRX1F`` registers run on
   * - Ethernet
     - protocol engine, session and stored reply (host page), board control
       registers FLASH_ADDRESS and the refusal code, the management master
       (a running frame is cut), and drives ``eth_rst_n`` low until 10 ms
       after the reset ends
     - the flash master with a running command, the page buffer, a pending
       reconfiguration request, the watchdog count and the confirmation. An
       image that resets its own Ethernet domain for ever must still fall
       back, so none of these has a reset.
   * - link n
     - alignment state (aligned drops), deframer, FIFO write side, link
       side of the register handshake, and with them the core side as
       described above
     - DELAYF settings, bit phases, trained flag, heartbeat, trailer
       toggle, CRC_ERRORS, STATUS bit 2, ARRIVAL

After a link reset the receiver checks its kept settings on the next idle
and is aligned again without a sweep when they pass, which is what lets a
link rejoin within 16 events (link page). The trailer toggle has no reset,
so a link reset never makes a false arrival stamp.

How each domain restarts
------------------------

**Core.** The slot counter restarts on the next slot marker from the machine
domain, so the slot grid does not move. The store takes an edge of the
slot-marker, EC0 or record-sent toggle only once its synchronizer chain
holds the input, so a toggle that stands at 1 when the reset ends makes no
false marker. ``result_tg`` has no reset, so the output domain sees no new
result. The links leave reset about 1.1 us after the core reset ends and
are healthy again within about 2.1 us (link page). The core comes back with
bank 0 active. The menu memories still hold their words, and the table of
enabled removals is kept with the op descriptors that it mirrors, so a swap
brings bank 1 back as it was and a missing mask is flagged as mask not
ready as before the reset.

Each unit of the core (the store, each pair engine, the cut array and their
register stages) takes the core reset through its own register beside it,
so the units leave reset together, one core cycle after ``core_rst``. The
register decoder, the bridges and the core sides of the links take
``core_rst`` itself. An access in the first cycle after the reset reaches a
core unit two cycles later, when the unit has left reset.

**Ethernet.** The host engine takes ``eth_rst`` through its own register
and leaves reset one cycle after the receiver and the transmitter. A frame
needs far more than one cycle to arrive, so none is missed.

**Machine.** The slot-marker and EC0 toggles keep their values through the
reset. If a reset cleared a toggle that stood at 1, the core would see a
marker that was never sent, start a slot off the grid and send the record
of an older event a second time (seen in the testbench as a duplicate with
``L = 204``). The frame counter starts at 0 when the reset ends and runs
freely until the next BC0 reloads it. Until then the slot and output
markers come at the wrong machine periods, for up to one orbit (99 event
frames, 89 us). SLOT_PHASE is 0 until the host writes it again. Records
leave with another latency until both are restored.

**Output frame.** The grid restarts on the first rising edge of the output
marker after the reset ends. A marker that is already high when the reset
ends is not taken. The first frame clears the prescale accumulators. A
result that the core wrote before the reset ended is not sent, because the
result toggle is taken as seen at the reset.

**Link.** As above. A packet cut by the reset never sends a trailer, so the
link is bad for that event and good again from the first complete packet
with the expected event number.

Ports and registers during a reset
----------------------------------

No port accepts a transfer while the logic behind it is in reset.

=====================  =======================================================
Port or register       While the logic behind it is in reset
=====================  =======================================================
``linkN_data``         sampled by the IDDRX2F, discarded
``ttc_cmd``            sampled, the decoder stays idle, commands are lost
``out_data``           held at 1 during an output frame reset, because the
                       2:1 stage then sends only the upper half of the idle
                       byte
``out_clk``            keeps running while the output PLL runs
``eth_rst_n``          low
``eth_mdc``            low, ``eth_mdio`` released
flash, ``reconfig_n``  driven by the flash master, which runs on
other Ethernet         idle levels of the transmitter
register bus           see the access table on the interface page
=====================  =======================================================

Accesses in the first cycles after a reset ends are answered. A machine or
output register answers ``err`` until its bridge has seen the release, two
core cycles later. Link-domain registers answer ``err`` until the release
of the link side has come back to the core.

Tests
-----

The top-level ``resets`` case (verification page) runs seven times. Each
run forces the synchronizer chain of one domain, or the reset request of
one link, for four machine periods inside the packet of event 60, presents a
register read before the first core edge after the reset ends, restores
bank 1 and SLOT_PHASE, and sends the vector set again from a clean start.

=============  =====================  =====================================
Run            Probe address          What it checks
=============  =====================  =====================================
machine        0x100 SLOT_PHASE       answer, ``L`` back 20 events after
                                      the reset, set sent again matches
core           0x000 ID               as above, bank restored
output frame   0x05000 counter        as above
serializer     0x05000 counter        as above, with nothing reset
Ethernet       0x000 ID               as above
link 0         0x200 STATUS           as above
link 2         0x280 STATUS           as above
=============  =====================  =====================================

The probe counts as answered with or without ``err``. Links 1 and 3 are not
reset in this case. The link probes read STATUS, which lives in the core
domain, so the link-domain registers after a reset are covered only by the
link unit testbench (a core reset at packet beat 50 and accesses in the
first cycle after it, and accesses while the link is in reset). The output
pins during a reset and the records inside the disturbed window are not
checked. The machine run cannot pass while the frame
counter waits for BC0, unless a BC0 falls within 20 events of the reset.
The clock loss and rejoin of a link are the ``linkerrors`` case, and the
resets when the machine clock stops and returns are the ``clocks`` make
target (clock page). No run of the ``resets`` case is recorded in
``runs/`` yet.
