Link receiver
=============

Each of the four ``link_rx`` instances receives one link as framed in the
link packet section of the formats page and hands converted objects and
packet events to the core. The receiver has a link side, clocked by the
link's own forwarded clock, and a core side at 70 MHz. They meet in a word
FIFO and a handful of synchronizers.

Clocking and capture
--------------------

The 240 MHz forwarded clock enters on a PCLK pin of the link's bank and
drives ECLKSYNCB, so the edge clock is the forwarded clock itself. CLKDIVF
with ``DIV "2.0"`` makes the 120 MHz link clock. Each data pair passes a
DELAYF in dynamic mode and an IDDRX2F, which delivers four bits per link
clock cycle (``Q0`` earliest). The four links use all four CLKDIVF of the
device, two per side. ALIGNWD, STOP and the primitive resets are tied off,
because we find the bit phase in the fabric, and the divider's phase does
not matter. DIRECTION is held at 0, because the sweep and the centring step
both count up from setting 0.

The link side is split in three modules.

================  ===========================================================
Module            Job
================  ===========================================================
``link_align``    DELAYF sweep, eye centring, bit phase per pair
``link_deframe``  word boundary, 20-to-64 bit gearbox, CRC-32
``link_fifo``     16 words of 70 bits (index, CRC verdict, data) to the core
================  ===========================================================

Alignment
---------

The idle pattern ``1 1 0 0`` has period four, so at a good sampling point
each IDDRX2F word shows one of its four rotations, and the rotation is the
pair's bit phase. A *check* at one DELAYF setting passes for a pair when
four consecutive words show the same rotation while at least three of the
five pairs show some rotation. The quorum keeps random packet data from
passing most checks. We estimate that a false pass happens at about one
setting in 200 sweeps. It can only split a run, which moves the chosen
setting off centre but keeps it inside the eye. A pair that sits on its own
eye edge cannot stop the others.

A pair on an edge also fails its check at once. Under jitter such a pair
reads its rotation, the neighbouring one or a word in between, at random.
So when a pair's word changes while three other pairs repeat theirs in the
word before, the same word and the word after, the pair has failed. The
three steady pairs show that the word lies in an idle window, even for a
pair up to three bits ahead of or behind them, so packet data never fails a
pair. A check ends as soon as every pair has passed or failed. Without this
rule every setting near an edge would wait for the time-out, and under the
300 ps of jitter that the I/O timing page budgets an edge is about 12
settings wide.

A sweep loads setting 0 and steps all pairs through settings 0, 3, 6 and so
on up to 126. At each step it moves the delays by three settings, one MOVE
pulse every other cycle, waits three cycles for the delay to settle and
then runs a check, which gives up after 127 cycles and then counts as "no
value". Settings with the same value form runs, and a run ends where the
value changes, so the changes are the eye edges. We score every run by its
margin to the nearest known edge:

* a run with edges on both sides scores half its length and we sit in its
  middle
* a run that reaches setting 0 or 126 has one known edge, so we sit half a
  bit time (42 settings of 25 ps) from it, or at the end of the range if
  the run is shorter
* a run with no edge at all (a pair whose data never changes) scores 42 and
  sits at setting 64

The best run of each pair wins, the delays are reloaded and stepped to the
chosen settings, and a final check at those settings records the bit
phases. As an example, a pair whose eye spans settings 18 to 99 ends up at
58, some 40 settings from either edge. An eye is 83 settings wide, so a
step of three still puts more than 20 steps into it, and the centre is
within two settings of the middle.

The final check, and every check of kept settings, asks for 12 equal words
in a row instead of four, and a pair that fails on an edge fails it. The
idle pattern changes level only at every other bit, so a pair that samples
within the jitter of an edge still shows four equal words now and then,
while its packet bits are read wrong. Twelve words, in an idle window of
23 beats, keep such a setting from being locked.

The range of 3.2 ns is 1.5 bit times, so every pair sees at least one edge
and a full eye always fits. A step costs 15 cycles when idle is on the
link: six cycles of moves, three of settling, five of checking and one to
take the result. An idle window of 23 beats holds the check of a step whose
delays moved during the packet and one more step, and an event without a
packet holds seven. So a sweep of 43 steps takes about 22 event periods
(20 us) with a packet in every event, about 16 with packets in 80% of
events, and a link that sends only idle is trained in about 6 us. Under
300 ps of jitter each pair spends four or five steps on each of its edges,
which fail at once unless three pairs sit on edges in the same step.

The five pairs share one scorer. A run's score depends only on where it
started, whether it has a left edge and the setting at which it would end,
and the new value only decides whether the run ends at this step. So while
the next setting settles we score each pair's open run as if it closed
there, one pair a cycle through a four-stage pipeline (pick, measure,
score, compare against the pair's best run). Pair 4 is done eight cycles
after the step, and the next step comes 15 cycles later at the earliest.
The step itself then only takes the scored candidate or keeps the best
run. It decides from flags that are registered beforehand: the check notes
as it ends whether its value differs from the open run, and the compare
notes whether the open run has a rotation to close and whether the coming
setting is the last. Neither changes before the step, and a retrain or
reset in between leads to a new sweep, whose first step at setting 0 takes
nothing. The open run at setting 126 gets a candidate of its own, scored
against the end of the range, because a run that only starts at 126 has no
length and wins only where nothing was found. The steps, the chosen
settings and every output stay as they were with one scorer per pair,
cycle for cycle, and ``make align`` compares the two (see Verification). A
sweep that starts needs nothing cleared but the found flags, because its
first step is at setting 0, where no run can close.

A lock that samples too close to an edge can pass on idle and still fail
packet data. Between packets it shows slips, one to three bad beats
followed by four good ones. Bad data instead goes on until four bad beats
in a row drop the alignment, and a packet sent with a bad CRC shows no slip
at all. Two slips less than 1,023 link cycles (8.5 us) apart drop the lock.
We then forget its settings and run a sweep to its end. The CRC plays no
part in this, so a packet with a bad CRC flags only its own event, wherever
it comes after a lock.

The word boundary is taken afresh from every start beat. Each pair's beat
is cut from its last two IDDRX2F words at its bit phase. Between packets
the deframer looks for ``1 0 1 0`` after ``1 1 0 0`` on every pair. Pairs
with up to one bit time of skew may show it in two consecutive cycles, and
the pairs that see it first are then delayed by one cycle. Such a pair can
show ``1 0 1 0`` again in its first packet beat, and only the idle beat
before tells the start apart. The packet beats follow, and the gearbox
emits word ``w`` at packet beat ``ceil(64 (w + 1) / 20) - 1``, so word 24
leaves at beat 79 and the trailer at beat 83.

While aligned, every beat between packets must be idle or start on all
pairs. Four bad beats in a row drop the alignment and re-run the final
check at the kept settings. A check that fails there starts a sweep, which
may go back to the settings of the last lock (see Resets, loss of clock and
rejoin).

CRC and the trailer
-------------------

The CRC-32/MPEG-2 register takes one packet beat (20 bits) per link cycle,
as the beat enters the gearbox, and it runs over the whole packet including
the trailer's CRC field. It therefore ends at zero exactly when the trailer
matches, and we need no separate comparison. The 16 pad bits of beat 83 are
masked, so the verdict depends on the same 1,664 bits as the words. The
register holds the verdict in the cycle in which the trailer word leaves the
gearbox, and the verdict travels through the FIFO with the trailer word.

The core side converts words 1 to 24 to the common format as they arrive,
so objects never wait for the verdict. It emits ``hdr_valid`` for word 0
and ``trl_valid`` for word 25. ``crc_ok`` is set only when the CRC matches,
the header has marker ``8'h5C`` and the link's own number, and the trailer
repeats the header's event number. A trailer is sent only when words 0 to
25 arrived with consecutive indices, so a packet cut short by a reset, a
loss of alignment or a dropped word never produces ``trl_valid``.

Resets, loss of clock and rejoin
--------------------------------

The link side counts its clock with a free-running 3-bit heartbeat, whose
top bit toggles every 33 ns. The core reset clears the heartbeat, and the
link reset does not, because the link reset lasts until the heartbeat has
been seen. The core reset is released without a synchronizer on the link
clock. That is safe because every count is valid and the core side only
looks for changes of the top bit, which it synchronizes. After a core reset the first edge of the top bit comes four link cycles
after the release instead of at any time within four cycles, and the clock
still needs 32 edges to count as present, so the link leaves reset at most
33 ns later than before. The core side synchronizes it and declares the
clock missing after 8 core cycles (114 ns) without an edge, so the registered
flag falls on the ninth core edge after the last edge it saw. It declares the
clock present again after 32 edges in a row (1.07 us). The core's link
reset request is asserted while the clock is missing and during the core
reset. It resets the core side at once and the link side asynchronously,
and the link side releases its reset through a two-stage synchronizer on
the link clock. Both FIFO pointers and the core-side packet state are
therefore cleared together. The request comes from the core domain, so the
core side needs no synchronizer of its own. The link side is held in reset
for as long as its clock is absent.

The DELAYF settings, the bit phases and the trained flag have no reset.
They start at zero from the configuration, follow every LOADN and MOVE
pulse, and change only in a sweep. After a link reset the receiver checks
the kept settings on idle and, if they pass, is aligned again without a
sweep. A core reset also resets the link, keeps the training and clears
the CRC error count.

The rejoin time after the clock returns, with the kept settings still good,
is counted from the receiver's timings below. We count the event period in
which the clock returns as event 1.

==========================================  ==================
Step                                        Worst case
==========================================  ==================
32 heartbeat edges and their synchronizer   1.12 us
link reset release (2 link cycles)          0.02 us
settle, then a check on the next idle       1.03 us
aligned crosses to ``healthy``              0.03 us
==========================================  ==================

The link is healthy at most 2.2 us after its clock returns. The next start
beat can be up to one event period (0.9 us) later, so the first complete
packet is at the latest the one of event 4, and its trailer event reaches
the core within 0.9 us of its start beat. The receiver therefore delivers
good packets from event 4 on, against the 16 events allowed. The store
adds its own event-number match on top of this. If the kept settings fail
their check, because the data is still bad or the eye has moved, a sweep
follows as described next.

The data can also go bad while the clock runs, with one pair carrying bit
errors or every pair held at one level, for example. Four bad beats drop
the alignment, and the check at the kept settings gives up after 511 link
cycles (4.3 us), or as soon as a pair fails on an edge. A sweep then
starts, and since the link has been locked before, it goes back to the
settings of the last lock now and then. After every 255 link cycles spent
stepping, it waits for the step under way and its scoring pass, moves the
delays to the settings of the last lock and runs a check there that gives
up after 127 cycles. That is long enough to hold 20 idle beats in a row, so
good data always passes it. If the check fails, the delays go back to where
the sweep was and the sweep carries on. If it passes, the link is aligned
again with those settings, and the bit phases are taken afresh.

Once every pair has passed a step, not necessarily the same one, the data
is good again, because a pair with bad data never passes. Random bits fail
on their first changed word in an idle window, and a held pair never shows
idle. The sweep then goes back at once, and we call that check a proof. A
proof that fails cannot tell a moved eye from data that went bad again
during its check, so the sweep carries on with its rounds, and every pair
must pass a step once more before the next proof. A moved eye does that at
the next step. If the second proof fails too, the eye has moved. We then
start a sweep that never goes back and centre on what it finds, because the
sweep so far may have seen bad data.

The end of a sweep that goes back is such a round as well. Only when the
last lock fails there too do we centre on what the sweep found, and that
check also gives up after 127 cycles, because the sweep may have seen bad
data for part of its range. If it fails, a new sweep starts and goes back
to the last lock after its first step.

The worst case for data that comes back with its eye in place is data that
returns just too late for one of these checks, with some pair still short
of a passed step until the next round. Counted in link cycles of 8.33 ns:

=================================================  ======  =======
Step                                               Cycles  Time
=================================================  ======  =======
check at the last lock that just misses               127  1.06 us
move back to the sweep's setting                      257  2.14 us
255 cycles of stepping, then the step under way       392  3.27 us
scoring pass of that step                               9  0.08 us
move to the settings of the last lock                 257  2.14 us
settle, then a check on the next idle window          124  1.03 us
aligned crosses to ``healthy``                                 0.03 us
=================================================  ======  =======

The other orders are shorter. A failed round at the end of the sweep,
followed by a failed centre and the first step of a new sweep, adds up to
1,033 cycles against the 1,166 above. So the link is healthy at most
9.8 us after its data is good again. Counting the event period of the
return as event 1, that is within event 12, and with the wait for the next
start beat the receiver delivers good packets from event 13 on, however
long the fault lasted and whatever the data did, as long as it did not go
bad again during two proofs in a row. In practice the sweep goes back as
soon as every pair has passed a step, within a few events.

A moved eye costs the check at the kept settings (at most 4.3 us), the
steps until every pair has passed one and the proof (about 3 us), a second
proof after the next step (about 3 us more), a sweep (about 22 event
periods with a packet in every event), the centring (at most 2.1 us), the
final check and the wait for the next start beat. That adds up to about 35
event periods from the return with full traffic, and about 29 with packets
in 80% of events. The
testbenches hold a moved eye to 45 events, and the measured figures are in
Verification. A lock that then slips is forgotten, so the sweep that
follows runs to its end. A retrain from the host forgets the last lock
and runs a plain sweep.

Latency
-------

The latency runs from the moment the last trailer bit (pair 0, fourth bit
of packet beat 83) is at the pins to the core clock edge that registers the
output. The core cycles are 14.29 ns, the link cycles 8.33 ns.

=========================================  =========  ===================
Stage                                      Worst      Note
=========================================  =========  ===================
DELAYF                                     3.2 ns     setting 127
IDDRX2F, the bit waits for its word        8.3 ns     four bit times
beat cut at the bit phase                  8.3 ns     1 link cycle
pair delayed to the word boundary          8.3 ns     1 link cycle
packet beat and gearbox, CRC alongside     16.7 ns    2 link cycles
FIFO memory and Gray pointer written       8.3 ns     1 link cycle
first core edge after the pointer moves    14.3 ns    1 core cycle
pointer synchronizer, missed sample        28.6 ns    2 core cycles
synchronizer, read and output registers    28.6 ns    2 core cycles
=========================================  =========  ===================

The sum is 125 ns, 8.7 core cycles, for the trailer event. Word 24 leaves
the gearbox four link cycles earlier, so the last object reaches the core at
most 91 ns (6.4 core cycles) after the last trailer bit. The testbench
measured 66 to 82 ns to word 24 and 102 to 112 ns to the trailer event on
the four links, with the core and link clocks drifting against each other.
It does not reach the worst case because its DELAYF settings and bit phases
are fixed for a run. The IDDRX2F figure is that of our simulation model, and
the silicon may add a link cycle inside the primitive, which the clock and
latency section must allow for.

``trailer_seen`` toggles when packet beat 83 enters the gearbox, at most
28 ns after the last trailer bit is at the pins. It has no reset, so a link
reset never makes a false toggle.

Crossings
---------

=========================  ===========  ===============================  =======================
Signal                     Direction    Synchronizer                     Bound
=========================  ===========  ===============================  =======================
FIFO write pointer         link, core   Gray code, 2 flops               memory read 2 core cycles after the pointer
FIFO read pointer          core, link   Gray code, 2 flops               full check only
heartbeat bit              link, core   2 flops, edge detect             none needed
``aligned``, running       link, core   2 flops each, levels             none needed
link reset request         core, link   async assert, 2-flop release     none needed
register request toggle    core, link   2 flops, held offset and data    data held for the whole access
register answer toggle     link, core   2 flops, held read data          data held until the next access
``arrival``                machine,     2 flops, taken when two          quasi-static
                           core         samples agree
``trailer_seen``           link,        toggle, synchronized in          machine timing
                           machine      ``machine_timing``
=========================  ===========  ===============================  =======================

The FIFO memory is LUT RAM written on the link clock and read without a
clock on the core side. A word is read at least two core cycles after its
pointer was written, so the routed delay from the memory write to the core
read register, less the skew of the Gray pointer bits, must stay under two
core cycles (28.6 ns). ``scripts/crossing_check.py`` takes that delay
from the routed layout and fails it over the bound (clocks page).

Registers
---------

The link registers of the register map are answered as follows.

=======  ==========  =====================================================
Offset   Name        Here
=======  ==========  =====================================================
0x0      STATUS      ``[0]`` clock present, ``[1]`` aligned, ``[2]`` the
                     last trailer's ``crc_ok``, ``[3]`` 0
0x1      ARRIVAL     the ``arrival`` input, synchronized
0x2      CRC_ERRORS  trailers with ``crc_ok`` 0 since the core reset
0x3      LATE        0, the core counts late events
0x4      MISMATCH    0, the core counts mismatches
0x5      DELAYS      settings of pairs 0 to 3, 7 bits each from bit 0
0x6      CONTROL     write ``[0]`` 1 to start a sweep, reads 1 while a
                     sweep runs
0x7      DELAYS_HI   setting of pair 4 in ``[6:0]``
0x8      SPY         spy control and status, below
0x9      PLAYBACK    playback control and status, below
=======  ==========  =====================================================

Offsets 0x0 to 0x4 live in the core domain and always answer. DELAYS,
CONTROL and DELAYS_HI live in the link domain and are reached through a
toggle handshake. While the link is in reset, or its reset release has not
yet come back to the core, they answer ``err`` at once. An access that is
waiting when the link enters reset also answers ``err``. Writes to
read-only registers and accesses to other offsets answer ``err``.
SPY, PLAYBACK and the two memories are in the core domain and are cleared
only by the core reset, so they answer normally while the link is in reset
or has no clock.

Spy and playback
----------------

Each receiver has a spy memory and a playback memory of 32 events of 26
words (header, 24 objects, trailer). Both work on the word stream at the
output of ``link_fifo`` (``read_valid``, ``read_word``), which the core side
converts. The spy records that stream, and playback replaces it with packets
loaded by the host. Everything here runs on the core clock.

Memories
~~~~~~~~

A memory is four DP16KD in 1024 x 18 mode, each holding 16 bits of a
64-bit word, and word ``w`` of event ``e`` is at address ``32 e + w``. Words
26 to 31 of every event are spare, which keeps the address a concatenation,
and the two spare bits of each block are not used. A receiver has eight
blocks and the four links 32. Both ports of every block use the output
register, so a read takes two cycles inside the block, and its data are
registered once more before they go anywhere.

=========  ===========================  ===================================
Memory     Port A                       Port B
=========  ===========================  ===================================
spy        capture writes               host reads
playback   reads for the stream         host writes and reads
=========  ===========================  ===================================

The host sees each memory as 2,048 registers, laid out on the register
page. Beside the blocks, each receiver keeps a status word per spy event and
a CRC flag per playback event in LUT RAM.

Spy
~~~

We copy ``read_valid`` and ``read_word`` into a tap register and write the
memory from there, so the capture puts no load on the conversion. A capture
is started by writing SPY with the arm bit and a number of packets ``N`` (1
to 32). It then runs as follows:

* it waits for a header (word index 0) and writes each word at its index
  into event 0
* the trailer (index 25) closes the packet, and the next header starts
  event 1, and so on up to event ``N - 1``
* a header that arrives while a packet is open starts the same event again,
  so a packet cut short by a link reset, a loss of alignment or a dropped
  word is overwritten and never counted
* words that arrive outside a packet are not stored

Sixteen core cycles after a trailer is in the tap register, the event's
status word is written and COUNT increments. We wait because the trailer's
arrival stamp reaches the receiver after the trailer word does. The stamp
goes from ``trailer_seen`` through the synchronizer in ``machine_timing``
and back through the ``arrival`` synchronizer, which takes at most about
135 ns, while the trailer word needs about 50 ns at the least to reach the
tap. The 16 cycles (229 ns) leave well over 100 ns, and two trailers are
always at least 26 cycles apart, so one pending status word is enough. When
COUNT reaches ``N`` the capture is done. Events 0 to COUNT - 1 are complete,
and none of their words change until the next arm.

==========  ==============================================================
Bits        Status word of a spy event
==========  ==============================================================
``[5:0]``   arrival stamp, ARRIVAL as it was 16 cycles after the trailer,
            which is the packet's own ``a``
``[8]``     CRC flag that came with the trailer (the CRC-32 matched)
``[9]``     the core took the trailer (indices 0 to 25 in order)
``[10]``    the core's ``crc_ok`` for the packet
==========  ==============================================================

A packet with a bad CRC is captured like any other, with bits 8 and 10
clear. During playback the spy records the played packets, which lets the
host read back what the core was given.

Playback
~~~~~~~~

The host loads events into the playback memory, words 0 to 25 as they
should reach the core, and bit 0 of word 26 as the CRC flag that the
trailer carries (1 for a CRC that matched). It then writes PLAYBACK with the
start bit, a number of events ``N`` (1 to 32) and the continuous bit. At the
first slot start two or more core cycles after the write is taken, the
receiver switches its stream to playback and sends event 0 in that slot,
event 1 in the next, one event per slot. After event ``N - 1`` it returns
to the live stream at the next slot start, or, in continuous mode, goes on
with event 0 until a stop.

"Two or more cycles" counts cycle numbers: a write taken in slot cycle
``x`` counts for the slot start in cycle ``S`` when ``S - x`` is at least 2.
A start written in slot cycle 61 is played from the next slot start, and
one written in cycle 62 from the slot start after it. A core reset clears
the playback toggle along with the rest of the playback state.

The receiver keeps its own copy of the store's slot counter. It samples
the same ``slot_marker_tg`` at the same core edge (clocks page) and decodes
the marker after the same number of flops with the same start-up rule, so
its cycle ``c`` is the store's cycle ``c`` at every core alignment.
We count ``c`` from the slot start (``c = 0``, two cycles before ``t = 0``
of the event read in that slot). An event played in one slot is read by the
store in the next. Word ``w`` of a played packet passes these points:

==========================================  ===================
Step                                        Slot cycle
==========================================  ===================
memory address presented                    ``1 + 2w``
playback output register                    ``4 + 2w``
``read_valid`` and ``read_word``            ``5 + 2w``
``obj`` or ``evt`` at the receiver output   ``6 + 2w``
==========================================  ===================

So ``hdr_valid`` is at cycle 6, object 11 of collection B (word 24) at 54
and ``trl_valid`` at 56, nine cycles before the store checks the packet at
its slot start. ``trailer_seen`` toggles at the edge that starts cycle 56.
That edge comes 57 to 68 ns before the marker's machine edge, depending on
the core alignment, so it falls in machine period ``P - 3`` with at least
7 ns to either machine edge. ARRIVAL of a link in playback therefore reads
``(P - 3) mod 36``. The link behaves as a live link at the latest arrival
that the commissioning rule allows, and every played event leaves on the
output grid of live events, at ``L = 78`` from that arrival.

While the stream is playback:

* ``healthy`` is 1 from the cycle after the switch, whatever the link's
  clock and alignment, and STATUS bits 0 and 1 still show the live link
* live words are read out of ``link_fifo`` and dropped, so no backlog is
  left when playback ends
* a played packet goes through the same conversion and checks as a live
  one, so ``crc_ok`` needs the CRC flag, the header marker, the link's
  number and the trailer repeating the event number, and CRC_ERRORS and
  STATUS bit 2 count played trailers too
* a link reset or a loss of the link clock changes nothing in the stream,
  because the conversion is held in the link reset only while the stream
  is live

The playback output register feeds a two-input multiplexer in front of the
``link_fifo`` read register. The live path gains one LUT level on the LUT
RAM read, which the crossing bound of two core cycles covers, and no cycle
of latency.

Switching
~~~~~~~~~

The stream changes between live and playback only at a slot start, and a
played packet occupies cycles 1 to 56, so a played packet is never cut. A
live packet in progress at a switch is cut:

* going into playback, a live packet that has not delivered its trailer by
  the slot start loses the rest of its words, and the event read in that
  slot counts this link as late or without a trailer. The first played
  event is read in the next slot.
* coming back to live, a live packet whose header reached the core before
  the switch is dropped, and its event counts the link as late. With
  ``P = a + 3`` the next live header comes after the switch, so no event
  is lost.

``trailer_seen`` is taken from the live deframer or from the playback
toggle. The select follows the stream's switch as soon as no trailer is in
the spy's tap and no status word is waiting for its stamp, which is at most
17 cycles after the switch, so a
spy stamp is always the packet's own arrival. The change of select can make
one extra edge, so ARRIVAL may show one wrong value until the next trailer,
played or live. A live trailer that arrives while the select still waits
(the end of a packet dropped by the return to live) does not move ARRIVAL.

Verification
------------

``tests/unit/link`` holds the testbench. ``make`` runs it for all four
links and ``make test LINK_NUMBER=n`` for one. ``gen_packets.py`` writes random
packets with their CRC and the expected common-format objects, both from
the formats page. The testbench serializes them per the framing rules with
a random fixed skew of up to one bit time per pair, a drift of 0.15 bit
times between data and clock and a wander of 400 ps of the link against
the core. It checks every object, header and trailer against the
expectation and runs these cases:

* packets with a bad CRC field, a flipped object bit and a wrong link
  number, which must end with ``crc_ok`` 0, and two absent packets
* the clock stopped at packet beat 60 for three event periods, with the
  rejoin counted, the DELAYS register compared before and after, and the
  clock-missing flag and reset request checked to fall and rise exactly
  nine core edges after the last heartbeat edge
* every register read with its unnamed bits at 0
* a core reset at packet beat 50, with register accesses in the first cycle
  after it
* a retrain from CONTROL, followed by steady traffic
* register accesses while the link is in reset, to read-only registers and
  to an unused offset

``make test-wrong`` runs the testbench against one wrong expected object
and passes only if the testbench fails.

``make rejoin`` runs ``tb_link_rejoin.sv``, which measures the rejoin
after many faults in one run. Every data edge of every pair gets its own
jitter, drawn uniformly within ``JITTER`` ps peak to peak, on a static skew
of 0.15 to 0.85 ns after the clock edge per pair and seed. Packets with
good CRC and consecutive event numbers are sent in about 80% of events.
Once the link has trained from power-up, ``FAULTS`` faults follow, taking
the letters of ``KINDS`` in turn:

====  ==========================================================  =====
Kind  Fault                                                       Bound
====  ==========================================================  =====
a     clock stopped for 3 to 5 us, eye in place on its return        16
b     clock stopped for 3 to 5 us, every pair moved by half a        45
      bit (1,042 ps within 40 ps, later or earlier at random)
c     bad data for 1 to 6 us with the clock running (one pair        16
      random, or all pairs held at 0 or at 1), eye in place
d     as c, every pair moved by half a bit on the return             45
e     retrain written to CONTROL, eye in place                       45
f     as a, as c with one pair random, or 4 to 6 bad idle beats      16
      on one pair that drop the alignment, then the next 1 to 6
      packets with a bad CRC field, or one packet in four with a
      bad CRC from the fault on
g     bad data as in c for 5.5 to 6.5 us, good for 0.3 to 4 us,      16
      bad again for 1 to 3 us, eye in place
====  ==========================================================  =====

A pair that is already half a bit from its power-up place moves back to
it, so no two pairs end up more than one bit plus their skew apart. A
packet with a bad CRC in kind f has its header, objects and trailer event
number right, and only its CRC field is wrong. Kind f takes its three
faults and its two patterns of bad CRCs in turn, so every six faults of
kind f run each fault with both patterns.

We count events from the one in which the clock or the data returns, or
in which CONTROL is written, as event 1. Kind f counts from the first
packet after the return that carries a good CRC, and kind g from the last
return. The link is good again at the first event whose packet it
delivers with ``crc_ok`` while ``healthy``, provided that every later
packet is delivered the same way and ``healthy`` never falls for 20
events. A packet sent with a bad CRC counts only as its own event. It must
arrive as a trailer without ``crc_ok`` while ``healthy``, and it neither
starts nor ends the count. A ``crc_ok`` on such a packet is an error, and
so are bad idle beats that leave the link healthy. The next fault comes
one to three events later. A fault fails when it takes longer than its
bound, and one that takes more than 300 events counts as ``never``. A
retrain also fails unless CONTROL reads 1 and the sweep is seen at setting
100 or above on pair 0. A link that is not good within 1,000 events is
retrained once so that the run goes on, and the run stops if even that
fails.

The run prints a line per fault with the settings before and after, and
the count, minimum, median and maximum for each kind. ``REJOIN_ARGS=+trace``
adds the verdict of every event. Pair 4 carries bunch crossing bits 11 to
8 in the first packet beat, and ``4'hA`` there repeats the start pattern,
so the line also counts such packets that were missed after the first good
one.

``make rejoin-set`` runs all seven kinds (``SET_KINDS``) at 0, 60 and
300 ps of jitter, and at 300 ps with a packet in every event (``PRESENT``
sets the share for ``make rejoin``, 80% by default), side by side,
``SET_FAULTS`` faults each, and fails if any of the four runs fails. The
default of 84 faults gives 12 of each kind and takes about 80 s on three
cores with the build (``SET_JOBS``), and ``make units`` runs it so.
``REJOIN_SEED`` sets the seed of both targets. On the RTL of ``eb38618``
(seed 1) it gave, in events:

============================  ===========  ===========  ===========  ============
Kind                          0 ps         60 ps        300 ps       300 ps, full
============================  ===========  ===========  ===========  ============
a, clock stop, in place       3 to 4       3 to 4       3 to 4       3 to 4
b, clock stop, eye moved      3 to 4       3 to 27      20 to 29     3 to 36
c, bad data, in place         1 to 4       1 to 5       1 to 5       1 to 4
d, bad data, eye moved        2 to 5       2 to 25      24 to 32     2 to 36
e, retrain                    15 to 21     15 to 19     13 to 22     24 to 27
f, bad CRC after a return     1 to 2       1 to 4       1 to 5       1 to 3
g, data bad again             2 to 4       2 to 3       2 to 6       2 to 5
============================  ===========  ===========  ===========  ============

Seeds 2 to 5 also pass, with a moved eye at most 41 events (seed 2, clock
stop at 300 ps with a packet in every event), an eye in place at most 7, a
retrain at most 27, kind f at most 7 and kind g at most 6. The second
proof of a moved eye costs about three events, so its margin to the bound
is thin. A bad-CRC packet that arrives before the link is healthy again
is not delivered, and such packets make up the few that the summary line
counts but that were not flagged.

On the RTL of ``941e90d`` (seed 1) kinds f and g fail every run, f at 1 to
89 events (3 to 7 faults over the bound per run) and g at 2 to 26 (2 to
5), and seeds 2 to 5 fail 39 of the 40 rows of f and g. A lock whose first
packets failed their CRC twice before four passed was dropped and swept
from setting 0, and a check at the last lock that failed because the data
went bad again was taken for a moved eye, so each cost a full sweep.
Without jitter a moved eye often needs no sweep, because the simulated
sampler reads an edge the same way every time. The RTL of ``c646aa8``
fails every set of kinds a to e (20 faults each), with moved eyes good
again after 49 to 260 events or not within 300.
``make rejoin-bad`` builds the testbench on a copy of the RTL whose CONTROL
write never starts a sweep and passes only if the retrain check fails.
``RTL_DIR`` points every target of the unit test at another ``rtl/``
folder, and the models are rebuilt when it changes.

``make align`` runs ``link_align`` beside the alignment of an earlier
revision (``link_align_reference.sv``, written by ``make align-reference``
from ``c402855``, with every other part taken from the current RTL by
``add_rtl_parts.py``) for 10,000,000 link cycles and compares every
output in every cycle. The two differ in the scorer only. Each pair gets a
random eye of up to three edges with noise around them, some pairs never
show idle or only near setting 127, packet bursts make checks time out,
bad data now and then ends a lock for up to 3,400 cycles, after which the
eye is either where it was or drawn anew, and retrains, link resets, idle
errors and slips come at random and within
nine cycles of a step. The run fails unless sweeps were centred and
repeated, the shortest step was 15 cycles, the open run at the last
setting was taken, sweeps went back to the last lock, resumed and locked
there, checks failed on an edge, a sweep followed a moved eye and two
slips ended a lock. ``make align-bad`` plants a candidate that
also wins a tie and passes only if differences are found. ``make timing`` runs the timing run
of the run records on seed 1, and ``make -j3 timing-seeds`` runs seeds 1 to 3
side by side. Each seed also leaves a placement picture (``placement.py``)
next to its report in ``build/link/pnr``.
