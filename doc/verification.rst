Top-level testbench
===================

The testbench in ``tests/tb/`` drives the pins of ``gt_top`` the way the
experiment will: four serialized links with their forwarded clocks, the
timing system's clock and command pair, and the host's register accesses.
It deserializes the output pair, checks every record's CRC and compares every
acquired record bit for bit with the bit-exact model. It runs in Verilator
with ``--timing`` on the full design and the ECP5 primitive models in
``sim/ecp5/``.

Structure
---------

========================  ==============================================================
File                      Contents
========================  ==============================================================
``tb_top.sv``             pins, register bus, run sequence, scoreboard, reset test
``tb_link_tx.sv``         one input link: serializer, skew, drift, jitter, faults
``tb_ttc.sv``             machine clock and command pair, with the BC0 schedule
``tb_out_rx.sv``          output deserializer, start pattern, record CRC-16
``tb_host.sv``            host on the RGMII pins: ARP, register protocol, reply checks
``tb_pkg.sv``             time base, CRCs, field-level record diff
``run_cases.py``          vector sets from the model, runs, cross-run checks
``selftest.py``           the checkers against ``tb_loopback_top.sv`` and the design
``coverage_report.py``    line coverage of ``rtl/``
========================  ==============================================================

Vector sets are written by ``python3 -m gtmodel.vectors`` from
``tests/cases/menus/reference.yaml`` (and ``swap.yaml`` for bank 0 of the
swap case) into ``build/tb/vectors/``. They are remade when a menu, a
model source or ``run_cases.py`` is newer than the set.

Stimulus
--------

Time is counted in machine periods ``k`` from the first rising edge of
``ttc_clk``, 25 ns each. The bunch crossing of period ``k`` is
``(k + 3492) mod 3564``, so the machine frame period is ``k mod 36`` and the
first BC0 comes 71 periods in. The command bit of period ``k`` is driven
5 ns after the edge that starts the period and held to the next edge, which
samples it. Other commands are placed clear of BC0 and are separated from it
by at least one zero.

Each link sends frame ``f`` (108 beats, 900 ns) so that the last trailer bit
on pair 0 is centred in machine period ``36 f + a`` at a chosen fraction of
the period (8 to 17 ns by default). Here ``a`` is the link's arrival period.
The forwarded clock is edge-aligned and rises at the start of every even bit.
On top of this each pair has a fixed skew of up to 0.3 UI, and each link a
slow triangular drift of ±400 ps against the machine clock with a period of
40 to 61 frames. A clock loss stops the clock and the data at packet beat 42
of the first lost event and restarts them at the frame start of the first
event after the window. With ``+jitter_ps=J`` every data edge moves by a
random amount within ±J, so the eye closes by 2J, and the clock keeps its
edges.

Register access
---------------

The testbench reaches the register bus the way the experiment's host does,
through the Ethernet host port on the RGMII pins. ``tb_host`` plays the PHY
and the host. Its receive clock ``eth_rxc`` runs at 125 MHz, 125 ppm slow
against the board's oscillator, and each nibble changes 2 ns after a clock
edge, which is what the PHY's internal receive delay gives. It samples
``eth_txd`` and ``eth_tx_ctl`` on both edges of ``eth_txc``, which the board
sends a quarter period after the data.

The host first sends ARP requests until the board answers with its MAC
address. Its first request carries session 0, so the board answers with a
new-session reply, and the host then continues in the board's session with
the board's last sequence number plus one. Every reply is checked against
its request:

* MAC and IP addresses, UDP ports, IPv4 header checksum, IP and UDP lengths
  and the FCS
* status done (or timed out, which is reported), the board's session and last
  number, and the echoed session and sequence number
* one record per access, with the write bit and the address echoed, the
  timed-out bit only together with the error bit, and zero data for a write
  or an error

A request that gets no matching reply within 150 us is sent again with the
same number, and replies that echo an earlier request are dropped. A program
image (2,848 writes) goes out in requests of 128 writes, the protocol's
maximum, and every record's error bit is checked. Reads and single writes
are requests of their own.

Two accesses must reach the bus in a given machine period. The swap request
of the swap case is sent early by the lead from the start of a one-access
request to its access on the bus, measured on the requests before it, and
the testbench fails the run if the access lands outside the middle half of
its slot. The probe of the reset case must be seen in the first core cycle
after a reset, which no request can be timed to, so that one access is
still made by forcing ``dut.u_host.bus_req``.

With ``+host=force`` every access is made that way instead: ``bus_req`` is
forced at the falling edge of ``core_clk`` and held until ``bus_rsp.ack``.
This is faster and serves to compare the two paths. The loopback stand-in
has no Ethernet port and always uses it.

Run sequence
------------

1. Find the board by ARP, poll ID until the core clock and the bus are up
   (refused reads are allowed until then), send one unknown command
   code and check that BAD_COMMANDS counts it.
2. Load ``image_bank1.txt``, request a swap and wait until STATUS shows bank
   1 active and no swap pending. In the swap case, load ``image_bank0.txt``.
3. Wait until every link reports clock present and aligned.
4. Send six warm-up events (empty objects, good CRC), read each link's
   ARRIVAL and check it against the arrival period that was sent. Set
   SLOT_PHASE to ``P = (latest arrival + 3) mod 36``, where the latest
   arrival is taken on the circle of 36 periods.
5. Send four more warm-up events to learn ``L`` and where the start pattern
   lies relative to the last record bit.
6. Clear acquisition, prescales and counters (CONTROL ``0xC``), send EC0 two
   frames before the first event, then send the vector set one event per
   frame.

The model starts every set with cleared prescale accumulators, but idle
slots evaluate the algorithms too, so START must take effect between the
output frame of the slot before the first event and that of the first event.
START and the dead-time changes are therefore timed from the output grid
that the warm-up showed. Each takes effect 28 periods before the start
pattern of the event concerned (for dead time, the first dead-time event
and the one after the last). An output frame starts at most 20 periods
before its start pattern, so the change lies at least 8 periods from both
neighbouring frame starts, even when a clash with BC0 moves the command by
up to 9 periods. The swap request of the swap case is written half a slot
before the slot of the first bank-0 event.

Latency
-------

``L`` is the machine period of the last record bit at the output pins minus
the machine period of the event's last trailer bit at the input pins. The
first is the period that holds the centre of bit ``R[0]``, sampled by the
output deserializer. The second is ``36 f + a`` of the latest link of the
event, which the testbench placed itself, whether or not that link sent a
packet in that frame. Every compared event of a run must give the same
``L``, and it must not exceed 80. The phase sweep and the core alignment
runs must also agree with each other.

Checks
------

==========================  ==================================================
Check                       Fails when
==========================  ==================================================
record CRC-16               any record leaves with a wrong CRC (except while
                            a reset test disturbs the board)
record content              an acquired record differs from the model's, or
                            from its alternate during a rejoin window
records complete            an event of the set has no record, or two
marker, mask not ready      marker is not ``0xA5``, or bit 28 is set where the
                            model does not expect it
latency                     ``L`` changes within a run or exceeds 80
rejoin                      the change from alternate to model record happens
                            more than once, or later than 16 events after the
                            clock returns
bad data                    a record shows the link good although the fault
                            changed its packet, or the link is not good within
                            16 events of the data's return (45 with a moved
                            eye), or fails again after it (Bad data cases)
rejoin bound                a link's good and late bits differ from the
                            model's record after the event that a ``rejoin``
                            line of the set allows (Lock and return cases)
warm-up flags               with ``+warm_bad_crc``, a warm-up record shows a
                            link late, or good against its packet's CRC
ARRIVAL                     a link reports a period other than the one sent
vector set                  a packet's CRC disagrees with its status
bus                         a write is refused or an access gets no answer
                            in 2,000 core cycles (forced bus)
host reply                  a reply field, record or FCS differs from the
                            request (list above), or a request gets no
                            answer after 8 attempts
==========================  ==================================================

A mismatch prints every field that differs, with the numbers of the first
16 algorithm bits.

Bound assertions
~~~~~~~~~~~~~~~~

Three checkers are bound into the design in every RTL build of the
testbench (``CHECKS`` in ``tests/tb/Makefile``), including the coverage
build, and the first two also in the unit testbenches of the engine and the
cut array. They read internal names of the units, so a renamed signal breaks
those builds. A failing assertion stops the run. The netlist runs carry
none of them.

=============================  ===============  ==============================================
Checker                        Bound to         Fails when
=============================  ===============  ==============================================
``engine_schedule_check.sv``   every            the next event's op 0 ends or its op 2 is
                               ``pair_engine``  latched before this event's reduction has read
                                                the rows and descriptors, a reduction
                                                (``red_1.start``) comes less than 17 cycles
                                                after a transfer of op 2, 3 or 4, or a
                                                descriptor write goes to the bank of an op
                                                between its first select read and its
                                                window read
``cut_schedule_check.sv``      ``cut_array``    bits 3:0 or 15:9 of a combiner output are
                                                set while a subset counter can take a hit,
                                                or a set or combiner write goes to the bank
                                                of an event between its first and last set
                                                read, or during its combiner reads
``store_mask_check.sv``        ``gt_core``      a mask write reaches the store's port less
                                                than three cycles before the reduction
                                                context of its event is taken, or, for a
                                                removal in op 0 or 1, before the clean
                                                context is taken
=============================  ===============  ==============================================

The engine's reduction rules are off for two slots after a broadcast starts
less than 63 cycles after the one before (a SLOT_PHASE write under
traffic). The bank rules and the cut array's rules stay on. Each rule was
seen failing on a bad input in the unit testbenches, the combiner output
rule also in this testbench, and none fires in the smoke or full cases. ``make -C tests/unit/engine test-late-reduction
test-early-reduction test-desc-write`` and ``make -C tests/unit/cuts
check-demo`` repeat the failing runs, and ``runs/schedule-checks-1.md`` has
their lines.

The mask checker follows each engine's mask write to the store's port
(``u_store.mask_wr``). A write there is in the store's input register a
cycle later and in its flags a cycle after that, and each context is built
from the flags in the cycle before the store takes it, at store cycle 62 of
the event's slot for the clean context and store cycle 27 of the next slot
for the reduction context. A write therefore counts when it arrives three
cycles or more before its context is taken, and its margin is the number of
cycles by which it could have come later. The checker takes the context
points from the store's own counter, so a write is judged against its own
event's contexts even if the engines' path gets longer. It takes the op of
each write from the engine's stage 9 as the engine loads its mask register,
because only a removal in op 0 or 1 must reach the clean context. That op
is held until the engine's next mask, so the check stays right for up to
eleven cycles between an engine and the store. A store reset or a marker
that cuts a slot short leaves the events then in flight and those of the
next two slots unchecked, and their writes are counted. At the end of a run
the checker prints a line such as::

   RESULT mask deadline: 352 writes, 352 of ops 0 and 1, 8 unchecked in disturbed slots, 0 late, smallest margin 37 to the reduction context and 9 to the clean context

and ``run_cases.py`` fails an RTL run whose log lacks it. With compiled
menus the removals are in op 1, so the margins are 37 and 9 cycles. In
``late_removals`` op 4's mask comes with a margin of 1 to the reduction
context.

To see the checker fail, the testbench was built against a copy of
``gt_core`` with delay lines on the engines' broadcast and on their mask
writes, chosen by plusargs. The copy is not committed, and
``runs/mask-check-1.md`` gives its runs. With one broadcast stage added,
``late_removals`` passes with a margin of 0, and with two the checker stops
the run on op 4's mask one cycle late. On the mask writes alone, 9 added
cycles leave op 1 a clean margin of 0 in ``smoke``, and 10 stop the run.
The checker was not run on ``full`` or on the reset cases, so its rule for
disturbed slots has only met the reset at the start of each run.

The engine unit test's own check requires every removal mask on the engine's port by ``t = 84`` of the
engine's count, the latest that the store takes into the reduction context
(event slot schedule, Masks and the hold rule), and prints the latest it
saw (``t = 83``). ``make -C tests/unit/engine test-mask-late`` logs the
masks one and two cycles late: one cycle late passes at ``t = 84``, two
cycles late fails at ``t = 85``.

The store's side is also tested alone in ``tests/unit/store``. The
testbench drives one mask write per event on chosen engine cycles (35, 47,
55 to 59 and 83 to 87, one event with none, and two pairs of engines writing
one index in the same cycle). Link 0 sends every event's packet, so its
verdict is good and the contexts carry the mask bits. Each event's clean
context must come at ``t = 60`` and its reduction context at ``t = 88``. A
mask counts for the clean context up to ``t = 56`` and for the reduction
context up to ``t = 84``, and where it counts, the context must carry its
bits and collection. For a pair the higher-numbered engine's mask is kept
and the record's mask error is set. A single write carries mask ``k + 1``
for event ``k``, and a pair adds ``k + 2`` on the other collection of link
0, so a swapped or stale value shows. ``fail-demo`` moves each deadline one
cycle either way, drops the pair flag and expects the lower-numbered
engine's mask (``+keep_lower=1``), and every one of the six fails.
``before`` runs the store of ``ea1d923`` against its own deadlines (58 and
86, pairs not flagged outside the build cycle), which it passes, and
against the present ones, which it fails.

Cases
-----

===================  ========================================================  ========
Target               Content                                                   Events
===================  ========================================================  ========
``reference``        full-capacity reference menu, one event per frame         1,000
``lowmass``          pairs at the edges of every mass window (DR-2)            143
``nonnested``        multi-object conditions with non-nested legs (DR-6)       159
``cleaned``          objects near every overlap removal (DR-10)                100
``phase_sweep``      five runs, arrival periods from 0 to 36, ``P`` by the     5 x 40
                     rule (DR-4), ``L`` equal in all
``core_align``       ``+core_align=0`` to ``3``, ``L`` equal in all            4 x 40
``swap``             menu swap in the middle of the run (DR-9)                 200
``linkerrors``       CRC errors, absent packets, two clock losses with rejoin  200
                     (DR-12)
``resets``           each domain's reset alone in mid-traffic                  7 x 480
``host``             the smoke set, then the host protocol checks below        20
``smoke``            short runs of the reference set with the host checks,     4 runs
                     the swap and link-error sets, one at core alignment 3
                     with late arrivals
``board``            board control registers over Ethernet with the flash and  3 runs
                     PHY models on the pins, once with the machine clock
                     stopped and once across an Ethernet reset (below)
``playback``         32 events played on every link, outcomes where            4 x 40
                     requests meet, a core reset (below)
``spy``              capture of 32 live packets with CRC errors (below)        40
``plants``           the spy and playback checks on wrong expectations,        3 runs
                     each run must fail on every planted check
``phase_write``      SLOT_PHASE written in mid-traffic, which cuts a slot      120
                     short before its clean context (below)
``late_removals``    reference image with the engines' removals moved to       100
                     ops 4, 3, 2 and 1, a quarter of the events chosen so
                     that a pair condition depends on a mask (below)
``early_links``      link 3 arriving 6, 10, 14 and 17 periods before the       4 x 40
                     latest link (the 14 wraps the circle), ``P`` by the
                     rule, every link good, ``L`` = 78 in all
``stuck_pair``       one data pair held at 0 or 1 for 0.3, 1.6, 4.5 and        4 x 40
                     5.0 us while its link runs on, the link good again
                     within 16 events of the pair's return
``bad_data``         one data pair sending random bits, or all five held at    6 x 80
                     0 or at 1, for 6.0 us and for 1.0 to 1.2 us while the
                     link's clock runs, the link good again within 16 events
                     of the data's return
``moved_eye``        bad data after which every pair of the link comes back    2 x 80
                     half a bit time later or earlier, with ±300 ps of
                     jitter, the link swept and good again within 45 events
``clock_moved_eye``  a link's clock stopped for 3.0 to 5.0 us, after which     6 x 80
                     every pair comes back half a bit time later or earlier
                     with ±30 ps of jitter, kept settings placed near bit
                     edges, the link good again within 45 events, and once
                     with the eye in place, good within 16 events
``phase_flips``      SLOT_PHASE stepped by 4, 5 or 6 periods and back, 24      3 x 110
                     times at random points of the frame
``clock_stops``      timing-system clock stopped for 1.5 us, 80 + 11j          4 x 20
                     periods before a BC0, j = 0 to 35 over the four runs
``mismatch``         link 2's first packet numbered 9 above the others         30
                     before acquisition, MISMATCH[2] must read 1
``lock_crc``         links locked on idle at power-up, then 25% or 8% of the   2 x 134
                     packets of every link with a bad CRC, no link ever late
                     and each flagged only in its own bad events
``clock_stop_crc``   link 3's clock stopped for 3.5 us, the first five         60
                     packets after the return with a bad CRC, the link's
                     flags as the model's from event 4
``idle_beats``       4, 5 or 6 bad idle beats on link 3 and three packets      3 x 60
                     with a bad CRC, the link's flags as the model's within
                     16 events of its first good packet
``bad_again``        link 3's data bad for 6.23 us, good for 0.3 to 4 us and   8 x 80
                     bad again for 1 to 3 us, packets in 80% of events, the
                     link good again within 16 events of the last return
===================  ========================================================  ========

``make -C tests/tb rejoin-faults`` runs the last four cases alone.

In every case the output checker takes every line byte between two records,
which must be idle or a start pattern, so a record cut short by a new start
pattern fails the run, inside a disturbed window too. A line held at 1 (a
stopped clock, an output reset) ends a record without failing it.

In the reset case the synchronizer chain of one domain (machine, core, output
frame, serializer, Ethernet) or the reset request of one link is forced for
four machine periods inside the packet of event 60. A read of that domain's
registers is presented before the first core edge after the domain leaves
reset and must be answered. The host then restores what the reset cleared
(bank 1 if bank 0 became active, SLOT_PHASE if it changed). Records from
three events before the reset, which are still in the pipeline, to the end
of the set are not compared. Within the disturbed window a record may have a
bad CRC or the mask-not-ready bit, and after it ``L`` must be back to its
earlier value. The window is 20 frames long, except for a machine reset,
which loses the bunch crossing until the next BC0 and so ends 8 frames after
that BC0. The whole set is then sent again from a clean start and
must match the model with the same ``L``.

Slot phase write case
~~~~~~~~~~~~~~~~~~~~~

``phase_write`` runs 60 reference events and writes SLOT_PHASE while they
run. The slot that reads event 20 is started by the marker of period ``P``
in that event's frame. In the middle of that slot the testbench writes
``(P + 34) mod 36``, so the next marker comes 34 periods after the slot
start, in store cycle 58 or 59 depending on the core alignment. That is
after the link verdict (``t = 54``) and before the clean context
(``t = 60``), so the slot keeps the number and acquired bit of event 20.
The output marker moves two periods earlier with the slot marker, so it
comes 34 periods after the last one and is not sent, and event 20 has no
record (output page). One frame later, after event 20 has
been reduced, ``P`` is written back. Its marker comes two periods into the
slot that the new phase started, which is then cut short as well. Both
writes go on the forced bus, like the PLAYBACK writes, because each must
land inside a given stretch of the frame.

==========================  ==================================================
Check                       Fails when
==========================  ==================================================
write timing                the first write lands outside periods 2 to 32 of
                            the slot of event 20, or the second outside
                            periods 2 to 34 of the next frame's slot
MARKER_ERRORS               it has not risen by exactly one four periods into
                            the next frame, and by two once ``P`` is back
ERRORS bit 0                it is set before the first write, clear when read
                            after the reduction of event 20 (and before the
                            second cut slot is reduced), or set at the end of
                            the set after a clear three frames after the
                            change
record of event 20          an acquired record with its number leaves within
                            the disturbed window (with a step that moves the
                            phase later, ``+phase_step`` up to 18, when none
                            leaves or one leaves without bit 28)
other records               as in every case, so records before the window
                            match the model, and every record outside it has
                            bit 28 clear, a good CRC and the ``L`` of the run
==========================  ==================================================

Each cut adds a slot start, so after the two the slots are one ahead of the
events. The expected event number then misses for a few slots, the board
acquires again, and the prescale accumulators of the events that counted as
empty no longer follow the model. As in the reset case, records from three
events before the change to the end of the set are therefore not compared,
the disturbed window is 20 frames long, and the whole set is sent again
from a clean start and must match the model with the same ``L``.

The output frame follows the slot phase, so the record of event 20 leaves
at the first output frame of the new phase. The second cut comes before
store cycle 27 of its slot, where the event of the slot before is reduced,
so the slot read between the two cuts is never reduced and leaves no record.
The second cut slot had no link verdict of its own. Its record therefore
carries the event number and acquired bit that the same slot tag held four
slots earlier (event 18 here), with bit 28 set. The case accepts both,
since they lie in the disturbed window.

Results
~~~~~~~

The case was run on commit ``088aa67`` with ``--jobs 1``. To see it fail,
the testbench was also built against the object store of ``b32abd2``, the
commit before the slot cut flag, in a scratch copy outside the tree
(``git show b32abd2:rtl/object_store.sv``). ``P`` was 11, the new phase 9.
The first write was acknowledged 25 or 26 periods into the slot of event 20.

=============================  ======  ==================================================
Run                            Result  Figures
=============================  ======  ==================================================
``phase_write``, old store     fail    ERRORS reads 0 after the reduction of event 20,
                                       and its one record has bit 28 clear. MARKER_ERRORS
                                       rose by one and then two as on the new store. The
                                       record of the second cut slot has bit 28 all the
                                       same, probably because its removals never ran and
                                       their masks were missing at the reduction, so a
                                       check on any record of the window would have
                                       passed
``phase_write``                pass    79 records compared (events 0 to 18 of the first
                                       set and all 60 of the second), 0 mismatches,
                                       0 CRC errors, ``L`` = 78 throughout, ERRORS
                                       ``0x1`` after the reduction, 65 s
``+core_align=1`` to ``3``     pass    the same figures at each alignment, run by hand
                                       with the case's arguments
=============================  ======  ==================================================

Not run: a cut before the link verdict as the first cut, with the case's
checks, other arrival phases and the ``full`` target as a whole. With
``+phase_step`` below 28 the new phase's marker comes before the write is
acknowledged, and the case fails its write timing check. One run by hand
with ``+phase_step=18`` did so, and its cuts fell one frame late, from the
slot of event 21 on.

Pin-level fault cases
---------------------

Five cases drive faults at the pins that the other cases never reach. Each
was run on the RTL before the store, alignment and machine timing changes of
``60dd4d1`` and failed there, and passes on it.

=====================  ==================================================  ==================================
Run                    Before ``60dd4d1``                                  On ``60dd4d1``
=====================  ==================================================  ==================================
``early_links_10``,    link 3 late and not good in every event (good       every link good, ``L`` = 78
``_14``, ``_17``       0111, late 1000)
``early_links_6``      pass (control)                                      pass
``stuck_pair_long``,   link not good in any of the 30 or 31 events after   link good 1 or 2 events after the
``_longer``            the pair's return, CONTROL reads 1 (sweep)          return, CONTROL reads 0 (5 or 6
                                                                           events on ``98e641f``, see Bad
                                                                           data cases)
``stuck_pair_short``,  pass (the hold ends inside the verify window)       good 2 events after the return
``_medium``
``phase_flips_4`` to   8 to 11 records cut by a new start pattern          0 cut frames, 111 records compared
``_6``
``clock_stops_9``,     one record cut by a new start pattern each           0 cut frames
``_27``
``mismatch_acquire``   MISMATCH[2] counted 0                               MISMATCH[2] counted 1, the others 0
=====================  ==================================================  ==================================

The stuck pair runs give the hold as link, pair, level, event, offset into
the frame and length (``+pair_hold``). A hold only forces a sweep on the old
RTL when it outlasts the verify window of 511 link cycles counted from the
first idle beats that it spoils, so the two long runs hold for 4.5 us from
the idle gap and for 5.0 us. The event in which the pair returns counts as
event 1, and more than 16 events fail the run. In ``clock_stops`` a record
that is on the line when the clock stops ends with the line held at 1 and
counts as a CRC error inside the disturbed window, not as a cut frame.
``phase_write`` moves the phase two periods earlier, so its cut event now
has no record, which the case checks (Slot phase write case).

Bad data cases
--------------

``bad_data`` and ``moved_eye`` spoil the data of one link while its
forwarded clock keeps running, and ``clock_moved_eye`` stops that clock.
They take the stuck pair case's
``+pair_hold=link,pair,level,event,offset_ns,length_ns`` with three more
values and one more field. Pair 5 stands for all five pairs, level 2 for
random bits, a hash of the bit index that is new for every bit, and level 3
for the link's forwarded clock stopped with every data pair low, which is
only allowed with pair 5. An optional seventh field moves every data pair
of the link by that many ps from the end of the fault on, so that the eye
is no longer where the link was trained. A field out of range, a missing
field or anything after the last one fails the run, and so does a
``+jitter_ps`` that is not a whole number from 0 to 400.

Every fault starts in the frame of event 4 of its set.

=========================  ====  ===================================  =======  ======
Run                        Link  Fault                                From     Length
=========================  ====  ===================================  =======  ======
``bad_data_noise``         1     pair 2 sends random bits             300 ns   6.0 us
``bad_data_low``           2     all five pairs held at 0             100 ns   6.0 us
``bad_data_high``          0     all five pairs held at 1             650 ns   6.0 us
``bad_data_noise_short``   3     pair 0 sends random bits             500 ns   1.1 us
``bad_data_low_short``     1     all five pairs held at 0             50 ns    1.0 us
``bad_data_high_short``    2     all five pairs held at 1             700 ns   1.2 us
``moved_eye_low``          3     all five held at 0, then every       400 ns   6.0 us
                                 pair 1,042 ps later
``moved_eye_noise_short``  1     pair 3 sends random bits, then       200 ns   1.1 us
                                 every pair 1,042 ps earlier
``clock_moved_eye_later``  0     clock stopped, then every pair       300 ns   3.0 us
                                 1,042 ps later
``clock_moved_eye_``       2     clock stopped, then every pair       100 ns   5.0 us
``earlier``                      1,042 ps earlier
``clock_moved_eye_``       3     clock stopped, then every pair       600 ns   4.0 us
``later_long``                   1,042 ps later
``clock_moved_eye_``       1     clock stopped, then every pair       450 ns   3.5 us
``earlier_short``                1,042 ps earlier
``clock_moved_eye_``       3     clock stopped, then every pair       450 ns   3.5 us
``near_edge``                    1,042 ps earlier, pairs 0 and 4
                                 28 ps from an edge
``clock_moved_eye_``       2     clock stopped, eye in place          250 ns   4.0 us
``in_place``
=========================  ====  ===================================  =======  ======

The event whose frame holds the data's return counts as event 1. Every
event from the start of the fault to the return must have a record. Where
the fault changed a bit of the event's packet, start beat included, the
record must show the link not good, and every packet before the return
must have been changed. The transmitter notes each changed bit, because a
level that matches the data changes nothing. From the return on, the link
must be good within 16 events, or 45 after a moved eye, and stay good to
the end of the set, and the other links must be good throughout. The
records after the fault are not compared, and the whole set is then sent
again and must match the model with the same ``L``, as in the stuck pair
case. Each run prints CONTROL two events after the return and the link's
delay settings before the fault and at the end of the set.

A moved eye needs a sweep, which takes about 22 event periods with a
packet in every event (Link receiver, Alignment), and its runs allow 45
events from the return. They fail when the set leaves fewer than 60 events after the
return, which gives 15 events to see the link stay good, and the sets of
80 events leave 69 to 75. A moved eye run also fails when any pair's
setting at the end of the set lies within a quarter of a bit time of its
old one, modulo a bit time (DELAYS and DELAYS_HI, 25 ps a setting).

The data edges carry jitter in every moved eye run, because without jitter
a sample on an edge reads the same neighbouring bit every time. The check
at the kept settings then passes with a new bit phase, and the link comes
back at its old settings, sampling on the edge of its eye, without a sweep.
``moved_eye`` runs with ±300 ps on every link, where the old settings sit
in the closed part of the moved eye. That is 600 ps peak to peak, twice
the transmitter jitter of the I/O timing budget. ``clock_moved_eye`` runs
with ±30 ps (60 ps peak to peak) and places each pair's kept setting near a
bit edge with ``+eye_edge=d0,d1,d2,d3,d4``, one distance in ps from -200 to
200 per pair, positive after the edge. Such a pair still shows four equal idle
words at most checks, because the idle pattern changes level only every
other bit, but reads some packet bits wrong.

A pair's data passes its DELAYF and is sampled at the forwarded clock edge,
so the testbench knows where each kept setting samples from the pair's
skew and its setting, which it reads before the fault. It trims each
pair's move by up to ±40 ps so that the kept setting samples ``d`` ps from
a bit edge after the move, and the run fails unless at least one pair ends
closer to an edge than the jitter. An ``+eye_edge`` that is not five whole
numbers in range, or comes without a move in ``+pair_hold``, fails the
run. Every moved eye run prints, for each pair, how far its kept setting
sampled from the eye centre before the fault and from a bit edge after the
move.

Results
~~~~~~~

The cases ran with ``make -C tests/tb full`` (``JOBS=7``, 77 of 77 runs
pass, every run that compares records at ``L`` = 78 with no mismatch) on
the RTL of ``eb38618``, and the moved eye cases also on the RTL before the
mend of the moved eye, ``c646aa8`` (``JOBS=4``, testbench of ``faa7a39``,
without ``clock_moved_eye_near_edge``). The bad data cases were added
against the RTL of ``7f31f6f``, whose three long ``bad_data`` runs were
good again only 46 events after the data's return, with CONTROL 1 two
events after it.

==================================  ==========================  ==============================================  ======
Run                                 On ``eb38618``              On ``c646aa8``                                  Time
==================================  ==========================  ==============================================  ======
``clock_moved_eye_later``           good after 30 events,       fail, not good in the 73 events after the       69 s
                                    CONTROL 1 two events after  return, CONTROL 0, settings 25 38 16 21 60
                                                                kept to the end
``clock_moved_eye_earlier``         good after 30 events        fail, not good in the 71 events after the       69 s
                                                                return, settings kept
``clock_moved_eye_later_long``      good after 35 events        fail, not good in the 71 events after the       68 s
                                                                return, good about 142 events after it
``clock_moved_eye_earlier_short``   good after 34 events        fail, not good in the 72 events after the       67 s
                                                                return
``clock_moved_eye_near_edge``       good after 27 events        not run                                         67 s
``clock_moved_eye_in_place``        good after 3 events         pass, good after 3 events                       70 s
``moved_eye_low``                   good after 33 events        fail, not good in the 69 events after the       67 s
                                                                return (349 events on a set of 420)
``moved_eye_noise_short``           good after 36 events        fail, not good in the 75 events after the       65 s
                                                                return (376 events on a set of 420)
``bad_data_noise``, ``_low``,       good after 4 events         pass, 4 to 6 events                             66 s
``_high``
``bad_data_noise_short``,           good after 2 events         pass, 1 or 2 events                             68 s
``_low_short``, ``_high_short``
``stuck_pair``, four runs           good after 2 to 4 events    pass, 2 to 6 events                             59 s
==================================  ==========================  ==============================================  ======

In the ``clock_moved_eye`` runs the trained settings sampled 4 to 27 ps
from the eye centre before the fault, and after the trimmed moves three to
five pairs of each of the first four runs sampled within 30 ps of a bit
edge (0 to 50 ps for all twenty), and two in ``near_edge``, 28 ps from it.
In ``moved_eye`` they sampled 4 to 73 ps from the centre.
On ``c646aa8`` the second pass of each set, which starts 87 frames after
the first, still showed the link not good 156 to 162 events after the
return in four of the moved eye runs.

Each new check was seen failing once on the build of ``7f31f6f`` (the
16-event bound) or ``c646aa8`` (the 45-event bound, and by hand on the
420-event sets of seed 19). A malformed ``+pair_hold`` (pair 6, level 3),
``+jitter_ps=30x``, ``+eye_edge=12,-29,27,50`` (four fields), an
``+eye_edge`` with a ``+pair_hold`` that has no move, and
``+pair_hold=0,2,3,4,300,3000,1042`` (level 3 with pair 2) fail at the
start. ``+pair_hold=0,3,0,4,898,100`` holds pad bits at their own level and
fails because the packet of event 4 was not changed.
``+eye_edge=60,60,60,60,-60`` leaves every pair of link 0 51 to 60 ps from
a bit edge and fails the placement check, and ``moved_eye_noise_short``
without jitter fails the settings check on all five pairs: in both the
link was good at its old settings a few events after the return, which is
why the cases need jitter and a pair within it. With ``read_crc_ok`` of
link 1 forced to 1 in a scratch build outside the tree, a 300 ns burst of
random bits on link 1 fails because the record shows the link good, and the
same run passes without the force.

Not run: other seeds, skews and jitter amounts in the case runs, jitter in
the ``bad_data`` runs, a moved eye with ±150 ps (the budget's 300 ps peak
to peak, which the link rejoin testbench runs, ``doc/link.rst``), and the
Ethernet register path (every run uses ``+host=force``). The link rejoin
testbench also runs bad CRCs after a return and data that fails again
before it returns for good, at 0, 60 and 300 ps (Link receiver,
Verification).

Lock and return cases
---------------------

These cases hold link 3 to the rejoin rule of the link page when packets
with a bad CRC follow a new lock, and when its data fails again while the
link returns to its last lock. A bad packet has only its trailer's CRC field
wrong (bit 16 flipped, as the model writes it), so its header, objects and
event numbers are right, and the model expects the link on time and not good
in that event. The links carry random traffic with consecutive event
numbers, one frame per event period, without jitter, and only the named
link is disturbed. ``+align_trace`` notes when each link gains or loses its
alignment and when a sweep starts or ends, labelled with the link's own
frame.

``lock_crc`` holds every link's clock off until the menu is loaded
(``+lock_idle_us=10``), so the links power up then and lock on idle.
SLOT_PHASE is set by the rule from the arrivals that the links send, and the
first of 30 warm-up packets (``+warm_events=30``) ends 10 us after the last
link was seen aligned. With ``+warm_bad_crc=S,3`` each warm-up packet has a
bad CRC with a chance of ``S`` percent, drawn from a hash of the seed, link
and event number, and link 3's first four packets are good, bad, good and
bad. The set has the same share of bad packets on every link (``--bad-crc``
of the vector writer). In every warm-up record each link must be on time
and good exactly when its own packet's CRC was, and every record of the set
must equal the model's.

``clock_stop_crc`` stops link 3's clock 100 ns into the frame of event 10
of the set, in the idle gap before its packet, and brings it back with the
eye in place at the start of the frame of event 14, 3.5 us later
(``--clock-stop 3,10,4,100,5,4``). The first five packets after the return
carry a bad CRC. We count the frame of the return as event 1, as the link
page does for a clock that returns, so the first good packet is in event 6.
The link's good and late bits must equal the model's from event 4 on, which
leaves it free to be late in events 1 to 3 only. From event 4 its bad
packets must be flagged for their CRC alone and its good packets must be
good.

``idle_beats`` drives every pair of link 3 low for 4, 5 or 6 beats of the
idle gap in the frame of event 10 (beats 2 to 5, 9 to 13 and 17 to 22,
``--bad-beats``), which drops its alignment, and the packets of that frame
and the next two carry a bad CRC. Counting the first good packet as event
1, the link's good and late bits must equal the model's from event 16 on
at the latest.

The vector writer gives these two faults a ``rejoin`` line, with the
alternate record (link late and not good) only before the bound event, and
the testbench finds the first event from which the link's two bits equal
the model's to the end of the set. The decision bits are left out of that
search, because after a late rejoin they differ anyway, but every record
must still equal the model's or its alternate.

``bad_again`` spoils link 3's data while its clock runs, with ``+pair_hold``
for the first bad spell and ``+hold_again=good_ns,bad_ns`` for a good spell
and a second bad spell of the same kind. Then the data stays good with the
eye in place. Each link sends a packet in 80% of the events
(``--present 80``, seed 46). That seed leaves link 3 without a packet in
only 2 of the 22 events from the return on, because a sweep runs quicker
with fewer packets and could then hide a missed return. The run is judged
as a bad data run, counted from the last return. Events without a packet
are left out, and a packet wholly inside the good spell may pass or fail.
Every fault starts 600 ns into the frame of event 4 and its first spell
lasts 6.23 us.

=============================  ========================================  ======  ======
Run                            Fault                                     Good    Bad
=============================  ========================================  ======  ======
``bad_again_noise``            pair 1 sends random bits                  1.35    1.41
``bad_again_noise_good_300``   pair 1 sends random bits                  0.3     2.0
``bad_again_noise_bad_3000``   pair 1 sends random bits                  1.0     3.0
``bad_again_noise_good_2000``  pair 1 sends random bits                  2.0     1.0
``bad_again_noise_good_4000``  pair 1 sends random bits                  4.0     3.0
``bad_again_low``              all five pairs held at 0                  1.35    1.41
``bad_again_high``             all five pairs held at 1                  0.3     2.0
``bad_again_high_good_2000``   all five pairs held at 1                  2.0     3.0
=============================  ========================================  ======  ======

The good and second bad spells are given in us. A ``+hold_again`` without a
``+pair_hold``, or with a field that is not a whole number above 0, fails
the run, and so do ``+warm_bad_crc``, ``+warm_events`` and ``+lock_idle_us``
out of range.

Results
~~~~~~~

The cases were run with ``make -C tests/tb rejoin-faults`` on the RTL of
``941e90d``, which put each new lock on trial and swept after two bad CRCs
among its first packets, and set the moved flag when the check at the last
lock failed, and on the RTL of ``eb38618`` (``JOBS=7``, 2 min 46 s). 11 of
the 14 runs fail on ``941e90d``, and all 14 pass on ``eb38618``.

================================  ===================================================  ============================
Run                               On ``941e90d``                                       On ``eb38618``
================================  ===================================================  ============================
``lock_crc_quarter``              fail, link 3 late in the 23 warm-up events after     pass, no link late in the
                                  its fourth packet (links 0 and 1 in 23 and 25)       34 warm-up records
``lock_crc_eighth``               fail, link 3 late in 23 warm-up events (link 0 in    pass, no link late
                                  23)
``clock_stop_crc``                fail, flags as the model's only from event 28        pass, from event 3
                                  (event 23 counting the first good packet as 1)
``idle_beats_4``, ``_5``, ``_6``  fail, flags as the model's only from event 23, 24    pass, before the first good
                                  and 24                                               packet
``bad_again_noise``,              fail, good again 19 events after the return          pass, 4 and 3 events
``_noise_good_300``
``bad_again_noise_bad_3000``      fail, 17 events                                      pass, 3 events
``bad_again_low``,                fail, 20 events                                      pass, 4 events
``bad_again_high``
``bad_again_noise_good_2000``,    pass, 4 and 3 events (the check at the last lock     pass, 4 and 3 events
``_noise_good_4000``              passes inside the good spell)
``bad_again_high_good_2000``      pass, 2 events                                       pass, 2 events
================================  ===================================================  ============================

On ``941e90d`` the alignment trace of the lock cases shows link 3 leaving
its lock at the end of its fourth warm-up packet and locking again after a
sweep of 20.8 us, and in ``clock_stop_crc`` the link locks in the frame of
event 3, fails its trial as event 4's packet ends and locks again in event
28. A scratch build that also traced the alignment's states showed the
cause of the failing ``bad_again`` runs: the check at the last lock, which
the sweep starts when every pair has passed a step in the good spell,
meets the second bad spell and sets the moved flag, and the sweep that
follows runs to its end. With 80% of packets the same fault (seed 35, 5 of
the 9 events from the return on without a packet on link 3) costs only 11
to 13 events, so it passes on ``941e90d``. Every record of the two lock
sets equals the model's there, because the new lock's trial ended in the
warm-up. ``make -C tests/tb full`` on ``941e90d`` passes 65 of its 76 runs
(30 min 57 s, ``JOBS=6``), every earlier case as before.

``clock_moved_eye_near_edge`` (Bad data cases) holds the other side of the
rule. Its kept settings can lock while packet bits are read wrong, and on a
scratch copy of ``eb38618`` with the slip rule tied off the link was good
again after the return and then bad again in every later event, while on
``eb38618`` it is good after 27 events.

Not run: other seeds and skews, jitter in these four cases, and the
Ethernet register path (every run uses ``+host=force``).

Late removal case
-----------------

``late_removals`` runs the reference menu from an image in which each
engine's removal op is swapped into a later op than the compiler uses: op 4
in engine 0, op 3 in engine 1, op 2 in engine 2, and op 1, as compiled, in
engine 3. The compiler never does this, because the cut array's clean
context misses the masks of ops 2 to 4, but a hand-written image may. Every
record then has bit 28 set, and the model expects it (``mask_not_ready 1``
in the set's ``case.txt``), also in the records of empty slots. The engines
still apply every mask at the reduction. The model picks a quarter of the
events from 4,000 candidates so that at least one pair condition changes
when the masks are left out (27 of the 100 events of seed 15, 25 of whose
records then differ), so a mask that the engines lose shows up as a record
mismatch. The mask checker sees op 4's mask with 1 cycle to spare and
engine 3's op 1 mask with 9 cycles to spare for the clean context.

Host protocol case
------------------

After the last record of the set, the ``host`` run (and the first run of
``smoke``) sends requests that the sequence rules of the host port page
treat specially. Records from then on are not compared.

===================================  ==============================================
Request                              Expected
===================================  ==============================================
swap (CONTROL ``0x2``), then the     the identical stored reply, and STATUS shows
same request again once the swap     bank 0 active and no swap pending, so the
has completed                        swap was carried out once
SLOT_PHASE write with the last       rejected, with the board's session and last
number plus two, then minus one      number and no records, and SLOT_PHASE unchanged
four accesses while the core         status done, every record with the error bit
domain is held in reset              and without the timed-out bit
ID read after the core reset         ``0x47544331``
===================================  ==============================================

``+host_plant=resend``, ``rejected`` or ``read`` turns one of these
expectations wrong, and the run must then fail with a ``host:`` message.

Board control case
------------------

The board case drives the board control registers (0x07000 to 0x070FF)
through the host on the RGMII pins, like every other register access. The
SPI flash model and the MDIO PHY model of the board control unit testbench
(``tests/unit/board/``) sit on ``gt_top``'s pins. The flash takes its clock
from ``USRMCLKI`` of ``u_host.u_board.u_flash.u_mclk``, and ``eth_mdio`` is a
tristate net with a pull-up that the PHY model drives during its part of a
read. No vectors are sent, and the run starts after ARP and the ID poll.

The RTL build of the testbench sets REBOOT_DELAY_CYCLES to 1,250 (10 us)
and PHY_RESET_CYCLES to 2,500 (20 us), because at 11 us of simulated time per
second the real 1 ms and 10 ms would cost minutes per run. No other case
writes REBOOT or uses the PHY, so they are not affected. The unit
testbench runs with the real values. The flash model programs a page in
50 us and erases a block in 2 ms. Real 25-series parts take longer
(typically 0.5 to 1 ms per page and 0.2 to 2 s per 64 KB block), which only
lengthens the holds tested here.

==========================  ====================================================  ======
Run and step                Expected                                              Result
==========================  ====================================================  ======
``board``, program          64 PAGE words, FLASH_ADDRESS 0x010100 and a           pass
                            256-byte program in one request. The flash sees
                            write enable and the program, and holds the bytes.
``board``, read back        a 256-byte read of the page and the 64 PAGE words     pass
                            match what was written
``board``, refusal          block erase at 0x400000 answers ``err``, refusal      pass
                            code 4, and nothing reaches the flash
``board``, MDIO             read of PHY 1 register 2 gives 0x0022 without the     pass
                            no-answer flag, no protocol fault in the PHY model
``board``, reboot           REBOOT in the same request as a page program is       pass
                            accepted, FLASH_STATUS shows the request and busy,
                            an erase after it answers ``err``. ``reconfig_n``
                            falls 212.9 us after the request was sent, 2.8 us
                            after the flash finished its program, and after a
                            status read that showed it idle.
``board_no_machine_clock``  with ``ttc_clk`` stopped and the core in reset, an    pass
                            ID read answers ``err`` and the program, read
                            back, refusal and MDIO steps above pass
``board_eth_reset``         Ethernet reset 20 us into a page program. A           pass
                            FLASH_STATUS read forced onto the engine's local
                            bus in the first cycle after the reset answers
                            busy with no refusal, FLASH_ADDRESS reads 0, the
                            program completes with all 256 bytes, ``eth_rst_n``
                            stays low for 20 us after the reset and a PHY read
                            (register 3, 0x1622) works after it. The forced
                            read answered 0x00000001 after one cycle.
==========================  ====================================================  ======

The three runs take 60, 115 and 24 s. ``+board_plant`` turns the expected
value of one PAGE word wrong, and ``board`` and ``board_no_machine_clock``
then fail with a ``board:`` message (seen on commit ``9f80f5c``). The checks
of ``board_eth_reset`` have not been seen failing on a planted fault. The
four smoke runs pass on the build with the two models connected (commit
``9f80f5c``, ``L`` = 78), so the other cases are not disturbed by them.

Board control unit testbench
----------------------------

``make -C tests/unit/board test`` runs ``board_ctrl`` alone against the same
two models, one case per run from configuration, with the specification's
REBOOT_DELAY_CYCLES (125,000) and PHY_RESET_CYCLES (1,250,000) and a
watchdog of 1,000,000 cycles (8 ms). The flash model follows the common
25-series commands (0x03, 0x02, 0xD8, 0x05, 0x06, 0x04). Its status register
shows write in progress and the write enable latch, a program or erase
without write enable is ignored, and a program wraps inside its 256-byte
page. It flags as a failure every command that the master must never send:
chip erase (0xC7, 0x60), status register writes (0x01, 0x31, 0x11), a 4 KB
erase, a program or erase at or above 0x400000 (the golden image and the jump
block), any command but a status read while write in progress, a
chip-select high time under 128 ns and a clock phase under 31 ns. The PHY
model decodes clause 22 frames (32 preamble ones, start, opcode, PHY and
register address, turnaround, 16 data bits) for PHY address 1, answers reads
after each rising edge of ``eth_mdc`` and is reset by ``eth_rst_n``.

=====================  =======================================================  ======
Case                   Checked                                                  Result
=====================  =======================================================  ======
``flash_model``        the model itself, driven by the testbench: chip          pass
                       erase, golden erase, jump block program, status
                       register write, program without write enable and a
                       read during a program are each flagged, a program
                       wraps in its page
``update``             block erase of 0x010000, four 256-byte programs, each    pass
                       preceded by write enable and busy until the flash is
                       done, read back against the data and the flash, a
                       9-byte read (bytes past the count read 0), CONFIRM
                       sets FLASH_STATUS bit 17 and no request follows in
                       the 145,000 cycles after the watchdog time
``refusals``           erase and program in the golden range and the jump       pass
                       block (code 4), 0xC7, 0x60, 0x01, 0x31, 0x11, 0x20,
                       0x06 and 0xAB (code 3), a page crossing (code 5), a
                       read and a golden erase during an erase (code 2),
                       PAGE during the erase (``err``). Each answers ``err``
                       and nothing reaches the flash. The code clears with
                       the next accepted command. A read of the jump block
                       and a program of 0x3FFF00 are accepted.
``watchdog_erase``     the watchdog expires 0.24 ms into a 2 ms erase. The      pass
                       request shows in cycle 1,000,002 with bit 18, a read
                       answers code 1, and ``reconfig_n`` falls 220,826
                       cycles later, after the erase ended and a status read
                       showed the flash idle, and stays low
``reboot_program``     REBOOT during a page program that a slow part takes      pass
                       1.5 ms to finish. Erase and program answer code 1 and
                       ``reconfig_n`` falls 205,530 cycles after the request,
                       past the 125,000-cycle delay, once the flash reads idle
``reboot_stuck``       a flash whose write in progress never clears holds       pass
                       the request for 5 ms with ``reconfig_n`` high, which
                       falls once the bit clears
``pending``            with a request pending, erase, program, read, status     pass
                       read and chip erase each answer code 1 and nothing
                       reaches the flash. A second REBOOT half way through
                       the delay does not move the fall (125,179 cycles),
                       CONFIRM is accepted and the request stands.
``mdio``               read of PHY 1 register 2 (0x0022), write of register 4   pass
                       and read back, read of absent PHY 9 (no-answer flag),
                       MDIO_STATUS busy and a second MDIO_ACCESS refused
                       during a frame, a frame of 64 bits at ``eth_clk``/64,
                       never both sides driving
``phy_reset``          ``eth_rst_n`` low for 1,249,999 cycles after the reset   pass
                       ends, a PHY_RESET write gives another 1,250,000-cycle
                       pulse, a second write half way restarts the time,
                       MDIO_ACCESS is refused during a pulse, a write of 0
                       does nothing
``eth_reset_flash``    Ethernet reset about 0.5 ms into an erase. A REBOOT      pass
                       write offered during the reset gets no answer and is
                       not carried out. A FLASH_STATUS read in the first cycle
                       after the reset answers busy, confirmed, no refusal.
                       FLASH_ADDRESS reads 0, PAGE keeps its words, the erase
                       ends with its poll and nothing else reaches the flash.
``eth_reset_mdio``     Ethernet reset in the 20th bit of a read frame.          pass
                       ``eth_mdc`` low and ``eth_mdio`` released through the
                       reset and after it, MDIO_STATUS 0 in the first cycle
                       after it, ``eth_rst_n`` low for about 1,250,000
                       cycles more,
                       then a read gives 0x796D
``eth_reset_request``  a pending REBOOT with the Ethernet reset held past the   pass
                       delay: ``reconfig_n`` falls during the reset, and the
                       first access after it shows the request
``watchdog_reset``     an Ethernet reset at half the watchdog time does not     pass
                       restart it, and with the reset held over the expiry
                       ``reconfig_n`` falls inside the reset between
                       1,125,000 and 1,126,000 cycles after configuration,
                       with bit 18 in the first access after it
=====================  =======================================================  ======

``eth_reset_flash`` first failed on commit ``e355f13``: the REBOOT write
offered during the reset was carried out without an answer, because
``board_ctrl`` took requests whatever its reset. The unit now takes none in
reset, and all 13 cases pass on ``d9e9966``. The host engine's own request
is cleared by the same reset, so the fault could not be reached from the
pins. ``make -C tests/unit/board fail-demo`` plants one wrong read-back byte
in ``update`` and passes only when the case reports it.

Not covered: a CONFIRM write in the exact cycle of the expiry, a real part's
erase and program times, the device's own reconfiguration from the flash
(fallback, jump command) and a real PHY.

Spy and playback unit testbench
-------------------------------

``make -C tests/unit/spy test`` runs ``link_spy`` with its two ``link_ram``
on the DP16KD model, built as link 2. Seven cases run at four slot phases
(``P`` = 2, 9, 20 and 35), each from configuration. ``P`` mod 4 picks which
of the four core alignments the marker meets, and ``P`` = 2 puts the played
stamp ``P - 3`` across the frame wrap. Both clocks come from one time base,
so 63 core cycles are exactly 36 machine periods, and the core edges fall
3.5, 7.0, 10.6 and 14.2 ns after the machine edges.

The testbench plays the rest of the receiver and the machine domain as
follows:

* ``slot_marker_tg`` flips at the machine edge that starts period ``P``.
* Live words leave ``link_fifo`` 1 to 3 cycles apart with random gaps
  between packets, and a read register takes them, or the played words while
  ``replace`` is 1, into ``stream_valid`` and ``stream_word``. Live trailers
  are at least 30 cycles apart, as on a real link.
* The live trailer toggle comes 3 to 7 cycles before the trailer word leaves
  the FIFO. ``trailer_seen`` is ``toggle_select ? play_toggle :`` the live
  toggle. The machine side takes it through two flops and an edge detector
  and stamps the frame period minus 2, and the value reaches ``arrival``
  through two core flops once two samples agree, 7 to 9 core cycles after
  the toggle.
* ``core_taken`` and ``core_crc_ok`` come in the cycle in which the trailer
  is in the tap register, when indices 0 to 25 arrived in order.
  ``core_crc_ok`` also needs the CRC flag and the header marker ``8'h5C``.
* The register port holds one request until its ``ack`` and drops it in the
  next cycle.

A reference model written from the link page and the interface page gives
every expected value. It keeps its own slot counter (the store's three flops,
cleared by the core reset, restarted by every marker), the playback state
decided at each slot start and the spy capture, whose status word is written
16 cycles after the trailer is in the tap. A spy stamp is expected to be the
machine period in which its own packet toggled ``trailer_seen``. Two timing
rules of the specification are read as follows. A PLAYBACK write taken in
cycle ``x`` counts for the slot start in cycle ``S`` when ``S - x`` is 2 or
more, and the unit takes a request between the cycle in which it rises and
the cycle before its answer. A start requested in slot cycle 61 therefore
plays in the next slot, and one requested in cycle 62 in the slot after. A
playback load whose answer comes 3 or more cycles before the word's read in
slot cycle ``1 + 2w`` must be sent, one answered 3 or more cycles after it
must not, and between the two either value is accepted.

===============================  ==================================================
Check                            Fails when
===============================  ==================================================
``replace``                      it differs from the model's stream in any cycle,
                                 cycle 0 of a switch included
``play_valid``, ``play_word``    a word is missing or extra against slot cycles
                                 ``4 + 2w`` of a played slot, or its index, data or
                                 trailer CRC flag (as in cycle 53) differs from the
                                 playback memory
``play_toggle``                  it moves at any edge but the one that starts cycle
                                 56 of a played slot. A core reset may clear it
                                 while the select is live
played stamp                     the played toggle falls outside machine period
                                 ``(P - 3) mod 36``
``toggle_select``                it moves more than one cycle before a waiting
                                 status word is written, or differs from the stream
                                 more than one cycle after the switch or the status
                                 word
spy memory                       a word of an event below COUNT, or any word at a
                                 quiet time, differs from the model. A word read
                                 during a capture holds a value that it never had.
                                 A spare word is not 0
SPY, PLAYBACK                    the value read matches the model in no cycle from
                                 one before the request to one after the answer.
                                 PLAYBACK fields that the specification leaves open
                                 are masked: ``N`` and continuous while a start is
                                 pending, and stop pending, ``N`` and the event
                                 while the stream is live
``err``                          it differs from the register map
answers                          an answer comes without a request or in a cycle
                                 after a reset edge, none comes within 64 cycles,
                                 or the unit answers another unit's address
===============================  ==================================================

=====================  =======================================================  ======
Case                   Content                                                  Result
=====================  =======================================================  ======
``spy_capture``        arms with ``N`` = 0, 33 and 63 (``err``) and a write     pass
                       with neither bit. ``N`` = 1 armed before the tail of a
                       packet. ``N`` = 7 with a bad CRC flag, a packet cut at
                       word 11 by a new header, a wrong header marker, a
                       trailer the core did not take, words outside a packet
                       and two arms refused during the capture, with reads
                       during it. ``N`` = 32 of 36 packets, SPY
                       ``0x00202002``. Every register of the spy memory read
                       back after each capture, writes to it refused, no
                       answer to six addresses of other units
``spy_races``          random reads of every event while 32 packets are         pass
                       captured, an arm while a status word waits (it is not
                       written, COUNT restarts), a stop 3 cycles after a
                       trailer (COUNT rises once after it), an arm while a
                       packet is open
``playback``           32 events loaded and read back, starts with ``N`` = 0    pass
                       and 33 refused, 5 events once with the spy recording,
                       3 continuous stopped after 7 slots, a restart with
                       ``N`` = 4 that cancels a pending stop, a stop that
                       cancels a pending start, starts in slot cycles 62 and
                       61, stops in cycles 62 and 61, loads of words 20 and 3
                       and the CRC flag while event 1 plays, 32 events once
                       recorded by the spy with the stamp ``P - 3``
``switching``          a live trailer 5 cycles before the switch into           pass
                       playback, so that the select waits for its status
                       word. At the return the last played status word waits
                       and a live packet whose header came during playback
                       ends 5 cycles after the switch. The live and played
                       toggles differ at the select's change in the first
                       return and agree in the second. A switch with the spy
                       idle
``late_trailer``       a live trailer in the stream in slot cycle 62, so that   pass
                       it is in the tap register in the cycle of the switch
                       into playback, once with the live and played toggles
                       differing at the switch and once agreeing
``reset_capture``      a core reset in the middle of the fourth of seven        pass
                       packets with a SPY write offered during it, SPY read
                       in the first cycle after it, both memories kept. A
                       SPY arm and a spy memory read in the first cycle after
                       two more resets
``reset_playback``     a core reset while event 2 of 4 plays in continuous      pass
                       mode, PLAYBACK read in the first cycle after it. A
                       reset that ends with the marker toggle high, so that
                       a false marker starts the counter off the grid. A
                       PLAYBACK start in the first cycle after a reset, held
                       until the first marker and played in that slot
=====================  =======================================================  ======

All 28 runs pass at seed 1 and take 1.6 s together. The build takes about
40 s on two cores. At seed 1 and ``P`` = 9 the passing runs compare 1,938 played
words, read 29,171 spy registers and check 229 spy stamps, and two reads
during a capture returned an older value, which the interface page allows.
SPY and PLAYBACK answer one cycle after the request and the memories four.
With no status word waiting, the select followed the stream one cycle after
the switch. With one waiting it followed 11 to 14 cycles after the switch,
two cycles after the model writes the status word.

``late_trailer`` found a fault in the first version of the select. The
trailer is in the stream in slot cycle 62 and in the tap register in cycle
0, the first cycle of playback, and the select rose in cycle 1, 15 cycles
before the packet's status word, because the waiting status word is noted
only from the cycle after the trailer. Where the live and played toggles
differed, the select's change became the packet's stamp (10 where its own
is 5 at ``P`` = 9, and 4, 21 and 1 against 34, 16 and 31 at ``P`` = 2, 20
and 35). The select now also waits while a trailer is in the tap, and the
four runs pass. The Makefile can still list runs that fail on a known fault
(``MISSES``, empty now); such a run counts as a listed miss only while it
fails with the select and stamp messages alone.

``make -C tests/unit/spy fail-demo`` plants eight wrong expectations, one per
run, and each run must fail with its check's message: a spy word, SPY,
``err``, PLAYBACK, a played word, the slot cycle of ``play_valid``, a played
stamp and the status wait of the select. Built on ``link_spy`` as it was
before the select followed the status word (``toggle_select`` tied to
``replace``), ``switching`` fails with the select moving 9 and 12 cycles
before the status word and with the stamps ``P + 1`` on the last played
event and on the last live event before playback, the fault that the
top-level ``playback_outcomes`` run had shown.

Not covered: a packet that loses a word but still sends its trailer, because
the spy section says both that such a packet is overwritten and never
counted and that the trailer closes a packet. The CRC bit that played words
0 to 24 carry, the SLOT_PHASE write during playback, link resets and the
ARRIVAL register belong to ``link_rx`` and are not run here, and only link 2
is built.
Spy and playback cases
----------------------

The ``playback`` target has four runs on one set of 40 reference events.
Events 0 to 31 of every link are loaded into the playback memories (words
0 to 25, and the CRC flag in word 26), and playback starts in the slot
before the one that would read event 0 if it came live. The live links keep
sending meanwhile, but their packets for the played events carry the right
header and trailer and empty objects, so a record built from a live packet
would differ from the model's. The model is given the vector packets as if
they had arrived live, and the records must equal its records bit for bit.
Events played once are followed by the rest of the set live, which shows
that no event is lost on the way back.

A played event behaves as a live one at the arrival ``P - 3``, and the
sequence sets ``P`` three periods after the latest live arrival. A played
event must therefore give exactly the ``L`` of the warm-up, and its start
pattern must lie where the warm-up's did, in the same period of the frame
and the same number of periods before the last record bit.

PLAYBACK is a register of each link and one access over Ethernet takes
about 445 ns, so four starts written over Ethernet would span two slots.
The four PLAYBACK writes (and the stops) are therefore put on the bus in
the core domain, within a few cycles, in the middle of a slot. Memory loads
go over Ethernet in the ``playback`` run and on the forced bus elsewhere,
which keeps those runs to a few minutes.

=========================  =====================================================
Run                        Checks
=========================  =====================================================
``playback``               memories of all four links loaded over Ethernet,
                           32 events played once, then 8 live. Records, ``L``
                           and output grid, PLAYBACK pending before the slot
                           start and playing after it, ARRIVAL of every link
                           ``(P - 3) mod 36`` during playback
``playback_outcomes``      continuous playback stopped in the middle of event
                           29, so events 30 to 39 come live. Link 0's event 20
                           is loaded blank and loaded again while events 0 to
                           6 play. Link 2 loses its clock for four frames
                           (STATUS bit 0 clear, ARRIVAL still ``(P - 3) mod
                           36``) and link 1 is held in reset for three
                           (STATUS ``[1:0]`` = 01). PLAYBACK shows stop pending
                           until the next slot start. The spy of link 2
                           records the 32 packets and must equal them word for
                           word, with the stamp ``(P - 3) mod 36`` for played
                           ones
``playback_noclock``       link 3 has no clock from three frames before the
                           start to the end. Only the 32 played events are
                           compared, because the live events after them lack
                           link 3
``playback_core_reset``    a core reset while event 10 plays. PLAYBACK read in
                           the first core cycle after the reset answers 0
                           without ``err``, SPY and PLAYBACK of every link read
                           0, link 0's playback memory reads back as loaded and
                           the spy events below the COUNT read before the reset
                           are unchanged. After the menu and SLOT_PHASE are
                           restored, playback runs again from the kept
                           memories without a reload and every record must
                           match
``spy``                    live packets of the link-error set. The spy of the
                           first link that has a CRC error among its first 32
                           packets is armed for 32 over Ethernet. After nine
                           events SPY must show capturing with ``0 < COUNT <
                           32``, and event 0 (with the spare words) is read
                           while the capture goes on. Once done, SPY must
                           read ``0x00202002`` and all 32 events must equal
                           the packets sent, absent ones skipped, with the
                           status word ``[5:0]`` = the link's arrival, ``[8]``
                           and ``[10]`` set for a good CRC only, ``[9]`` set
=========================  =====================================================

Results
~~~~~~~

The runs below were made on commit ``3c2c8a6`` with ``--jobs 2``. ``L`` was
78 in every run, equal to the live ``L`` of the warm-up.

=========================  ========  =================================================
Run                        Result    Figures
=========================  ========  =================================================
``playback``               fail      40 compared, 0 mismatches, 32 played events on
                                     the live ``L`` and grid, 296 s. The one failure
                                     is the testbench's own: the PLAYBACK read after
                                     the start went over Ethernet and landed after
                                     the slot start. The read is on the forced bus
                                     since ``93329a2``, which has not been run yet
``playback_outcomes``      fail      40 compared, 0 mismatches, 99 s. Spy event 29
                                     of link 2, the last played before the stop,
                                     has the stamp 12 (``P + 1``) where the spy
                                     section gives the packet's own ``(P - 3) mod 36``
                                     = 8. The switching section allows one wrong
                                     ARRIVAL after a switch, and the stamp is taken
                                     16 cycles after a trailer that ends 7 cycles
                                     before the switch, so the two sections
                                     disagree. Listed as a miss
``playback_noclock``       pass      32 compared, 0 mismatches, 90 s
``playback_core_reset``    pass      48 compared (16 before the reset, 32 after it
                                     from the kept memories), PLAYBACK answered 0 in
                                     3 cycles after the reset, 141 s
``spy``                    pass      link 1, 32 packets of which one has a CRC
                                     error, 40 records compared, 96 s
``plant_playback``         pass      every planted check failed, 105 s
``plant_reset``            pass      every planted check failed, 146 s
``plant_spy``              pass      every planted check failed, 44 s
=========================  ========  =================================================

``make -C tests/tb plants`` runs three copies of these with wrong
expectations planted (``+plant=``), and each must fail with the message of
every planted check: the record of a played event, ``L``, the output grid,
ARRIVAL, STATUS in a link reset, PLAYBACK after the core reset, the playback
memory after it, a spy word, a spy status word and SPY during the capture.

Cut array against an earlier revision
-------------------------------------

``make -C tests/unit/cuts equal`` runs the cut array beside the array of an
earlier revision (``cut_array_reference.sv``, written from ``ea1d923`` by
the ``reference`` target) and compares the conditions and the register
answers in every cycle. Because the unit testbench resets only at its start,
this run also resets both arrays at random, half of the time for a single
cycle. The broadcast follows the slot schedule with a jump of phase now and
then and a random control word in one cycle of a hundred, the reduction
context comes at ``t = 60`` and at random, and register writes go to random
set and combiner words, most of them with values that let objects pass.

The array's control stages 12 to 16 come from a LUT RAM without a reset,
and a wrong stage after a reset rarely reaches a condition. The run
therefore also compares ``ctl[12]`` to ``ctl[16]`` and ``red_delay[21:12]``
with the registers of the reference. ``equal-bad`` lets stage 12 through one
cycle early after a reset, and the run must report it.

The runs below were made on the RTL of ``d687a56``.

=====================  =======  ================================================
Run                    Result   Figures
=====================  =======  ================================================
``equal``, seed 1      pass     1,000,000 cycles, 336 resets, 173,742 register
                                requests, a condition met in 22,746 cycles,
                                no difference
``equal-bad``          fails    300 differences in 200,000 cycles, the first at
                                ``ctl[12]`` in cycle 3,361, as it must
=====================  =======  ================================================

Neither target is part of ``make units``, because each builds both arrays
in about four minutes.

Running
-------

=================================  ==================================================
Command                            Result
=================================  ==================================================
``make -C tests/tb smoke``         CI set, about 20 events per run
``make -C tests/tb CASE``          one case from the table above
``make -C tests/tb full``          every case
``make -C tests/tb coverage``      every case on a ``--coverage-line`` build, then
                                   line coverage of ``rtl/``, which must reach 90%
``make -C tests/tb selftest``      the testbench against its loopback stand-in, and
                                   three checkers on the design
``make -C tests/unit/board test``  the 13 board control unit cases, about 6 s
``make -C tests/unit/spy test``    the spy and playback unit testbench, 28 runs,
                                   about 40 s with its build
=================================  ==================================================

A run prints ``RESULT`` lines with the record counts, ``L`` and ``P``, and
the runner prints one line per run and ``N passed, N failed`` last. Logs are
in ``build/tb/logs/``. Any failure, crash or time-out makes the target fail.

The Verilator build of the full design takes 4 to 5 minutes on 4 threads.
Over Ethernet one write of a program image takes about 445 ns, so an image
takes 1.27 ms of simulated time, and the simulation runs at about 6 us of
simulated time per second. A smoke run therefore takes about 215 s and the
swap run, which loads two images, about 420 s. The ``smoke`` runs finish in
7 minutes on 4 jobs, 12 minutes from a clean tree, which is over the
5 minutes we aim at. With ``+host=force`` a smoke run takes about 45 s.

Self-test
---------

``tb_loopback_top.sv`` stands in for ``gt_top``. It deserializes the links
with its own receiver, answers the registers that the sequence uses and
sends the model's records on the slot grid of the design. ``selftest.py``
runs it clean, with link errors and with swept arrivals, which must pass, and
then makes each checker see one bad input, which must fail with the expected
message: a flipped algorithm bit, a wrong record CRC, a bit flipped at the
output pins, a record one period late, a vector packet that no longer matches
its CRC, and a missing vector set. It then repeats three of them on the
design itself with the smoke set: an expected record with one algorithm bit
flipped, a bit flipped as it is sampled from the output pins, and one
event's ``L`` moved by a period. Last come the three planted host
expectations of the host protocol case, each of which must fail.

Netlist runs
------------

Two runs take the synthesized design in place of the RTL. Both are outside
CI and read the same netlist: Yosys writes ``build/gate/gt_top_net.v``
(``write_verilog -noattr``) from ``build/synth/gt_top.json``, and the root
``synth`` target is called first, so the JSON is remade whenever the RTL is
newer than it. ``build/gate/rtl_state.txt`` records the commit and any
uncommitted ``rtl/`` change at the time the netlist was written, since other
work may change the RTL between a synthesis and a run.

Yosys leaves the contents of a memory that the RTL never initializes at x
(``INITVAL`` of the LUT RAMs, for example the engines' descriptor memories,
the link FIFOs and the store's event numbers per slot). The device has no x.
nextpnr-ecp5 writes a RAM's contents into the configuration with every x
bit, and every block RAM word without an ``INITVAL``, as 0
(``get_dram_init`` in ``ecp5/cells.cc`` and ``parse_init_str`` with the
DP16KD branch of ``ecp5/bitstream.cc``), and ecppack loads exactly those
words. ``gate_initval.py`` therefore sets the x and z bits of every
``INITVAL`` parameter in the netlist to 0 and counts them in
``build/gate/initval.txt``. It fails when the netlist has no such parameter
or one that it cannot parse.

================================  ==================================================
Command                           Result
================================  ==================================================
``make -C tests/tb dp16kd``       the block RAM model against Yosys-mapped memories
                                  and their RTL, in Icarus and Verilator
``make -C tests/tb gate``         ``dp16kd``, then the ``smoke`` runs on the netlist
                                  in Verilator, against the model as for the RTL
``make -C tests/tb gate-plant``   the ``smoke`` run on the netlist against one wrong
                                  expected record, which must fail
``make -C tests/tb fourstate``    a four-state power-up run of the netlist in Icarus,
                                  every flip-flop at its configuration value, or at
                                  x with ``FOURSTATE_START=x``
================================  ==================================================

Cell models
~~~~~~~~~~~

``gate_cells.py`` builds the cell library of both runs. The Yosys library
(``ecp5/cells_sim.v``) is kept wherever it has a working model, and our own
model from ``sim/ecp5/`` comes in for a cell that it lacks or leaves as a
black box. The resolution is written to ``build/gate/cells_cells.txt``.

==========================================  ===============================================
Cells                                       Model
==========================================  ===============================================
LUT4, PFUMX, L6MUX21, TRELLIS_FF,           Yosys library
TRELLIS_DPR16X4, CCU2C
DP16KD                                      ``sim/ecp5/DP16KD.v`` (Yosys has a black box)
EHXPLLL, MULT18X18D, IDDRX1F, IDDRX2F,      ``sim/ecp5/``, not in the Yosys library
ODDRX1F, DELAYF, CLKDIVF, ECLKSYNCB
==========================================  ===============================================

CCU2C is in both, and the Yosys one is used because it defines the carry
cells that Yosys itself maps. LUT4 is in both too, because the cut unit
instantiates it for its quality lookup, and the Yosys one is used here as
well. The two LUT4 models were not compared apart from the runs that use
them. The two agree on every input for 64 random
INIT pairs in all four INJECT1 settings. The RTL instantiates DP16KD itself
for the lane tables, whose output register (``REGMODE "OUTREG"``) is stage 3
of the lane, so every RTL build reads ``DP16KD.v``. Synthesis takes the
block's ports and parameters from the empty module in
``scripts/dp16kd_box.sv`` instead, because the Yosys black-box library
(``ecp5/cells_bb.v``) has no DP16KD.

The DP16KD model covers the settings that the Yosys ECP5 memory mapping
produces: widths 1, 2, 4, 9 and 18 on either port and 36 (A writes, B reads),
byte enables on the low address pins at 18 and 36 bits, the three write
modes, synchronous and asynchronous output reset, and the INITVAL layout.
REGMODE OUTREG, which the lane tables use, and CSDECODE are modelled as
well, although Yosys sets neither. A 9-bit word is one half of an 18-bit
word, and 1, 2 and 4-bit words lie in the low eight bits of a half. The output latches start at zero, as
after configuration, or at x when ``DP16KD_START_X`` is defined.

``make dp16kd`` synthesizes ``tests/tb/dp16kd/rams.v``, thirteen memories of
every width and mode, and compares each against its own RTL on every clock
edge for 24,384 cycles of random and sequential accesses on two clocks. The
ROMs read back every address, so a wrong INITVAL layout shows. A block driven
directly checks OUTREG on both ports, OCE, chip select and one array read at
18 and 9 bits. ``check_modes.py`` then lists the DP16KD settings of the
design's netlist and fails if one of them is in neither the synthesized
memories nor that block. Cross-port access to one word on the same edge is
not compared, because the block does not define it. The model returns the
old data there.

Smoke case on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~

``tb_top`` reaches into the design for the core clock, the domain resets and
the register bus. ``gate_top.py`` wraps the netlist in ``gate_top``, which
gives these names again, and the testbench is built with
``-DTB_DUT=gate_top``. A forced synchronizer chain or link reset request is
passed on by forcing the flip-flop outputs behind it, which the script finds
by following the netlist's alias assigns (``build/gate/gate_names.txt``).
The register bus is watched only, so ``+host=force`` and the ``resets`` case
cannot run on the netlist, and a force of the bus stops the run. The
serializer reset chain is removed in synthesis, because its output is unused,
and a force of it stops the run too.

The runs, vector sets, checks and ``RESULT`` lines are those of ``smoke``,
with vectors and logs in ``build/gate/``, so every record is compared bit
for bit with the model as in the RTL runs. Each run has its full length.
``gate-plant`` runs ``smoke`` against a copy of its vector set in which one
algorithm bit of the sixth expected record is flipped and the record's
CRC-16 made good again, and fails unless the run fails with
``record differs from the model`` for that event.

The netlist has 117,948 cells (45,947 LUT4, 9,447 CCU2C, 61,747 flip-flops,
460 LUT RAMs, 185 block RAMs, 97 multipliers) in 85 MB of Verilog. Verilator
turns it into C++ in about 8 minutes and 5.5 GB, most of it in emitting the
C++ (104 s), the DFG optimizations (85 s) and gate optimization (27 s). The
earlier build grouped the C++ into a few large files (four, later 64) and
left Verilator's functions whole, and gcc at its default ``-Os`` spent over
45 minutes on each file and did not finish. The build now splits both files and functions
at 2,000 statements (``GATE_SPLIT``), which gives 2,244 files and 344 MB of
C++, and compiles them at ``-O1`` (``GATE_CXX_OPT``) with two jobs in about
16 minutes, at most 0.65 GB per job. Verilator and gcc are timed apart in
``build/gate/verilate_time.txt`` and ``compile_time.txt``. The netlist
simulates at about 3.4 us per second, so a ``smoke`` run takes about
7 minutes (409.5 s, where the RTL build took 122.6 s on the same
machine).

Four-state run
~~~~~~~~~~~~~~

Icarus cannot parse the RTL, so ``tb_fourstate.v`` drives the netlist on its
own: the testbench's clocks (machine clock from 20 ns, the 25 MHz oscillator,
the PHY's receive clock and four forwarded link clocks at their own phases),
idle data on every input and the board's pull-up on ``eth_mdio``. There is no
reset pin. Each domain reset comes out of its synchronizer once the PLLs
lock, and a link reset once the core sees the link clock. The run goes on
until every one of the eight resets (machine, core, output frame, Ethernet
and four links) is a known 0, and then for 3 us more, or fails at
``FOURSTATE_LIMIT_US`` (100 us). Every output pin is checked at each change
and each nanosecond from the end of its domain's reset, and is a failure
when it is x or z.

===========================================  ====================================
Pins                                         Checked from the end of
===========================================  ====================================
``out_data``, ``out_clk``                    output frame reset
``eth_txc``, ``eth_tx_ctl``, ``eth_txd``,    Ethernet reset
``eth_rst_n``, ``eth_mdc``, ``eth_mdio``,
``flash_*``, ``reconfig_n``
===========================================  ====================================

The device loads every flip-flop with its REGSET value at configuration, and
Yosys puts an RTL initial value there. The library's ``TRELLIS_FF`` models
this with an initial value, and it takes the known branch when a clock
enable or reset is x. The run uses ``fourstate_ff.v`` in its place, which
keeps x wherever an unknown clock enable, reset or clock edge could change
the state. ``FOURSTATE_START`` chooses what starts unknown.

==========================  ======================================================
``FOURSTATE_START``         Starts at x
==========================  ======================================================
``device`` (default)        nothing, flip-flops start at REGSET and DP16KD
                            outputs at zero, as after configuration
``x``                       every flip-flop and every DP16KD output latch and
                            register
==========================  ======================================================

The requirement asks that no control output is unknown after reset at power
up, and power up of this device is its configuration, which leaves no
flip-flop and no memory bit unknown. The ``device`` start is therefore the
sign-off run. The ``x`` start asks more than the device does. It shows every
register that relies on its configuration value instead of a reset, and at
its end the run writes every flip-flop that is still x to
``build/gate/fourstate_x_unknown.txt``, which is how the paths below were
traced.

In both settings the block RAM and LUT RAM contents start at their INITVAL,
with the undefined bits at 0 as the bitstream loads them, and the registers
inside our IDDRX2F, CLKDIVF, DELAYF, ECLKSYNCB and MULT18X18D models start
at zero. The run covers power-up only, with no traffic and no register
access, so an x that only a packet or a bus access can bring out is not
seen. Icarus compiles the netlist in about a minute, simulates about 1 us
of it per minute and needs at most 6.5 GB, so a run takes about 6 minutes.

Results
~~~~~~~

The runs below took the netlist of the RTL at ``2f947b1``
(``runs/netlist-1.md``).

=============================  ======  ==================================================
Run                            Result  Evidence
=============================  ======  ==================================================
``dp16kd``                     pass    349,020 comparisons, no mismatch, in Icarus and
                                       in Verilator
``gate``                       pass    4 of 4 ``smoke`` runs, 124 records compared bit
                                       for bit, no mismatch, L = 78 in every run
``gate-plant``                 pass    the planted record is reported as differing
                                       from the model, and the run fails
``fourstate``, ``device``      pass    every reset ended by 1.616 us, no pin x or z
                                       up to the end at 4.616 us. Without the RAM
                                       contents fill it fails (``out_data`` x between
                                       3.25 and 4.18 us)
``fourstate``, ``x``           fail    ``out_data`` x from 722 ns, ``eth_txd`` and
                                       ``eth_tx_ctl`` x from 796 ns, all to the end
=============================  ======  ==================================================

The first runs, on commit ``e2686c6``, failed in both four-state settings.
``eth_mdio`` was x in the netlist itself. Yosys demoted the inout to an
output and wrote ``assign eth_mdio = 1'hx`` for the RTL's ``1'bz``, so the
pin was driven rather than released. The PHY management now drives it
through a tristate that nextpnr takes into the pin's I/O cell. With every flip-flop at its REGSET value,
``out_data`` showed x between 1.99 and 4.18 us, which came from the LUT RAMs
that the RTL never initializes (the engines' descriptor memories and the
store's event numbers per slot), and which now start at the contents that
the bitstream loads. One of the two paths was also a real fault: after a
core reset the first record carried an event number from before the reset
with acquired 0, and the store now passes on an event number only when it
is acquired.

With every flip-flop at x the link resets never ended, because each link's
heartbeat counter had no reset and counted on from x, and the core's clock
detector reads it. The core reset now clears the heartbeat (link page), and
the link resets end at 1.614 to 1.616 us in both settings.

With every flip-flop at x the remaining x trace back to registers that
have no reset on purpose and rely on their configuration value. These are
the clock-crossing toggles of the host port and the register bus
(``xfer_sync``, ``taken_tg``, ``done_toggle``, ``free_toggle``,
``xfer_toggle``, ``frame_toggle``), the session counter ``draw`` and the
event result toggle ``result_tg``. Clearing a toggle in the reset of its
own domain would make the other domain see a transfer or a new result, and
clearing ``draw`` would repeat a session number, so they keep their initial
values, which the device loads. While they are x the host port never
settles, every register access is x, and with it ``SLOT_PHASE``, the
output phase and the output frame. The run listed 57,167 flip-flops still x
at its end, most of them core data registers that no traffic reached.

A probe with only these 24 flip-flops at their configuration value (a
one-off addition to the testbench, not kept) ended with the Ethernet pins
known throughout and ``out_data`` x only in the first records, between
2.03 and 4.18 us (615 samples), and known from then to the end. Those bits
were not traced further.

The flash master, the reconfiguration request and the watchdog of the
board control unit also have no reset by design (host page), so in the
all-x setting the flash pins and ``reconfig_n`` stay x. These runs took the
netlist of the RTL before the spy and playback memories, the board control
unit, the register bus stages and the area changes. On the netlist of the
complete design (RTL of ``19a6ad8``) the ``fourstate`` run from the
configuration start passes as well: every reset ends by 1.616 us and no pin
is x or z to the end. The ``gate`` run passes 4 of 4 ``smoke`` runs on the
same netlist, 124 records compared bit for bit, L = 78. On the netlists of
``b0335bd`` (``gate`` 4 of 4, ``gate-plant`` caught) and of the RTL of
``c402855`` (``gate`` 4 of 4, and ``fourstate`` from the configuration
start, where every reset ends by 1.632 us and no pin is x or z) the runs
pass as well. The netlist runs needed a model of the ``$_TBUF_``
cell that Yosys leaves for ``eth_mdio`` (``tests/tb/gate_tbuf.v``).
