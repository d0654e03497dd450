Machine timing, algorithm unit and output link
==============================================

The machine domain decodes the timing-system command pair, keeps the machine
counters and sends the markers that place the core and output frames on the
machine grid. The output domain turns each event result of the core into a
384-bit decision record. It evaluates the 288 algorithms eight at a time, at
the pace at which the record leaves the board, so the header is already on
the pins while the last algorithms are still in the pipeline.

Machine timing
--------------

The command bit is registered on the rising machine clock, and every counter
is aligned to that register. A command acts at the edge that takes in the
last bit of its code. For BC0 this edge falls seven periods after the start
bit, whose period is crossing 3563, so the crossing counter is loaded with 7
and the frame counter (crossing modulo 36) with 7. The orbit counter counts
the wraps of the crossing counter, and every 2^18 orbits end a luminosity
section. DT_ON and DT_OFF set and clear the dead-time level from the next
period. EC0 flips ``ec0_tg``. START and a section end are held until the next
output marker and sent with it. Codes 0 and 6 to 127 are counted in
BAD_COMMANDS and otherwise ignored.

``slot_marker_tg`` flips so that its new value is present in frame period
``P`` (SLOT_PHASE). ``out_frame`` is high for all of frame period
``(P + OUT_OFFSET) mod 36``, which is ``(P + 21) mod 36``. For example, with
``P`` = 20 the output marker is in period 5 of the next frame but one.
A SLOT_PHASE write or a BC0 can move that period closer to the last
marker, and the output unit restarts its frame at every marker, so a marker
is only sent 36 or more periods after the previous one. A marker that would
come earlier is not sent, a held START or section end waits for the next
one, and that event has no record. The count of periods
since the last marker has no reset, because a frame in progress outlives a
machine reset.

Each link's ``trailer_seen`` toggle passes two flip-flops and an edge
detector. The flip is seen two machine periods after the period in which it
happened, so ``arrival[n]`` is the frame counter minus 2, modulo 36. The
receiver's own delay from the pins to its toggle is not included here.

=====================  ====  ================================================
Port                   Dir   Meaning
=====================  ====  ================================================
``mach_clk``           in    40 MHz machine clock
``mach_rst``           in    machine-domain reset, synchronous
``cmd_in``             in    command pair after its input buffer
``slot_marker_tg``     out   flips once per frame, in period ``P``
``ec0_tg``             out   flips once per EC0
``out_frame``          out   high for the machine period of the output marker
``out_dead``           out   dead-time level
``out_start``          out   START since the last marker, valid with it
``out_ls_end``         out   section end since the last marker, valid with it
``trailer_seen[3:0]``  in    link-domain toggles
``arrival[3:0]``       out   6-bit arrival period of each link's last trailer
``core_clk``,          in    core clock and reset of the register side
``core_rst``
``reg_req``            in    register bus, 0x00100-0x001FF
``reg_rsp``            out   register answer
=====================  ====  ================================================

A write of SLOT_PHASE with a value above 35 is refused with ``err``. A
machine reset clears every counter and SLOT_PHASE.

Output frame
------------

The output clock is locked to the machine clock, so every machine edge is also
an output edge. The output domain registers ``out_frame`` and takes its
rising edge as frame cycle 0. The frame counter then runs to 107 and waits
for the next marker, so a missing marker gives a missing record and never a
shifted one. Markers are at least 36 periods (108 output cycles) apart, so
every frame that starts also ends. Times below are counted from the machine edge ``M`` at which
``out_frame`` rises, with frame cycle ``k`` starting at output edge
``M + k + 1``.

==================  ==========================================================
Frame cycle         Event
==================  ==========================================================
0                   marker seen, ``result`` and the freshness of ``result_tg``
                    captured at the end of the cycle (16.7 ns after ``M``)
g                   group ``g`` (algorithms ``8g`` to ``8g + 7``) enters the
                    lanes, g = 0 to 35
5 + g               group ``g`` accepted in the lanes
6 + g               accepts of group ``g`` registered in the unit, record byte
                    ``6 + g`` presented
1                   start pattern on the line
2 + d               data cycle ``d`` on the line, d = 0 to 47
3 + d               data cycle ``d`` at the pins
50                  data cycle 47 at the pins
==================  ==========================================================

The algorithm pipeline is seven cycles deep:

=====  ==================================================================
Stage  Work
=====  ==================================================================
A      literal word address
B      literal word in the block RAM, setting word and accumulator row
       addressed
R      literal word out of the block's output register, pair of condition
       slices picked by index bits 6 and 5
C      setting word and accumulators out of the output registers, each
       literal looked up in both slices of its pair
D      AND of the literals, prescale step, compare and remainder
E      accept and trigger types registered, copied into the unit
F      accumulator write-back, pre-counter update, summary of the record
=====  ==================================================================

Every block RAM of the output domain registers its output in the block
(``block_ram``, REGMODE ``OUTREG``), because a block takes 5 ns from its
clock to an unregistered output and the lanes' blocks can sit some twenty
rows from the lane. Logic that reads a block output directly is kept to one
LUT level. Group 0 enters in frame cycle 0, before the result is captured, so
its word address takes the menu bank straight from ``result``.

The accept is ready in stage E, a cycle ahead of its record byte, so the
unit registers the accepts, preview accepts and trigger types of each group
next to the record logic, and the record byte and the summary are formed
from those registers only. The source of each record byte (start pattern,
header, algorithm byte, summary or trailer) is chosen a cycle ahead from
the frame counter. The marker has a copy of its own for the frame counter
and the record, because the marker itself reaches every lane. Each of
these functions is built so that the marker enters only its last LUT.

In the complete design the lanes' blocks span 75 columns of row Y82, so
each half of the lanes (lanes 0 to 3 and 4 to 7) has its own evaluation
copies. A half counts the groups itself from ``out_frame`` (``valid`` and
``group``, which address its literal blocks without a LUT in between), and
it keeps its own marker, menu bank, condition bits, dead-time level and
accumulator clear. Every copy is loaded in the same cycle as the unit's
register that it follows, so no output moves. The flush control likewise
takes the section end from ``section_marker`` (the marker with
``out_ls_end``) and ``draining``, instead of from the marker.

The last record bit (pair 1, fourth bit of data cycle 47) ends 52 output
cycles after ``M``, that is 433 ns or 17.33 machine periods, including the
ODDRX1F. The testbench checks this figure on every record.

A record is sent in every frame. If ``result_tg`` has not changed since the
last frame, the record carries event number 0, acquired 0, no algorithm bits,
final-ORs and trigger types 0 and no link flags, and nothing is counted. The
dead-time bit of every record is the dead-time level commanded for the
machine period in which ``out_frame`` is high, ``(P + 21) mod 36``.

Algorithm lanes
~~~~~~~~~~~~~~~

Lane ``l`` holds algorithms ``8g + l``. Its algorithm words sit in three
DP16KD, 128 rows of 99 bits (bank and group), in 9-bit byte lanes so that a
host write changes one register word. The word is kept in two memories: the
literals (bits 35 to 0) are read in stage A and the trigger types and
prescales (bits 98 to 36) in stage B. A prescale ``n`` is stored as its set
bit (``n != 0``) and its margin ``100 - n`` in 25 bits, which the unit forms
once as the word is written. Stage D then adds the margin to the
accumulator, and the sign of the sum is the compare and the sum is the
remainder. The words are write-only, so the host never sees the change.

Each of the two accumulators of an algorithm is 25 bits, 50 bits an
algorithm and 400 bits a group. A group's row is read in stage B and written
back in stage F, once per frame, so for 36 cycles the accumulators need 400
bits of read and 400 bits of write a cycle. A DP16KD gives 36 bits of each,
so 12 blocks would be needed if the accumulators had blocks of their own.
Instead the low 36 bits of lane ``l``'s row sit in that lane's counter block,
row ``448 + g``, above the three counter sections, and the other 14 bits of
all eight lanes (112 bits) in four shared DP16KD, row ``g``. The counter
blocks are not updated while the accumulators use them, as the next section
describes. The accumulators then take 4 blocks of their own, and the
unit 39 in all.

Markers come at least a frame apart, so the write of one frame
always lands before the read of the next and no bypass is needed. START and
the first frame after a reset read the accumulators as zero. The step
saturates at 2^25 - 1, which only matters for a prescale of zero or below
1.0. The lanes get the same steps by never storing a count above
2^25 - 101, because a count held there and the larger count it stands for
both step to 2^25 - 1. ``make -C tests/unit/output proof`` proves the
lanes' step equal to the rule of the processing page for every firing,
count and prescale.

Rate counters
~~~~~~~~~~~~~

Every event adds up to four counts to each algorithm (fired, accepted, preview
accepted, accepted outside dead time). They collect in 3-bit pre-counters,
two sets of 36 entries of 12 bits per lane, which the eight lanes share in
one block RAM of 72 rows of 96 bits (3 DP16KD). Stage E reads the entry of
its group and stage F writes it back with the new counts. The block is read
two cycles before stage E or a fetch uses the entry, so the two writes made
in between are compared with its address, and a lane takes the written value
where one of them hit the entry. A flush engine
takes one pre-counter entry (all four kinds of one algorithm) per fetch and
adds the four values into 32-bit counters in the lane's counter DP16KD, one
read-modify-write per cycle. An update reads its counter in one cycle and
writes the sum four cycles later, from a register.

A fetch is decided one cycle ahead, so that it comes straight from a register.
It loads the entry into a register in every lane and writes zero back in its
place. The entry waits there until the adder buffer is free, so the next entry
is ready when the four updates of the current one end. The pre-counter RAM has
one read and one write port, and stages E and F use them in frame cycles 5
to 41, so no fetch is made in those cycles. The fetch address is formed
ahead of the fetch for the block, so no fetch is made in the cycle after a
section end either, because the section end moves the address.

The counter blocks also hold the low accumulator bits, whose read port
belongs to stage B and whose write port belongs to stage F. An update is
therefore not started while stage B or R is valid (frame cycles 1 to 37),
and a host counter read waits while stage B is valid. Entries that were
fetched before the algorithms start simply wait in the lane registers until
frame cycle 38. A host read waits at most 36 output cycles, well inside the
64 core cycles that the register decoder allows.

Each counter block has three sections of 144 counters: counting, draining and
readout. At a section end the lanes switch to the other pre-counter set, the
old set is drained into the old section, and the readout then moves to it. The
host reads the readout section while the next one is counting. The first round
of fetches in a section writes its counters instead of adding to them, so no
section is ever cleared. The drain notes how far that round had come when the
section ended, and writes the entries it had not reached in the same way.

After an output reset the pre-counters still hold counts from before it. A set
is taken as clean only once a whole stage F window has written all 36 of its
entries, and until then stage F and the flush ignore its old values.

Counter sizing
~~~~~~~~~~~~~~

A section holds at most 2^18 orbits of 99 events, 25,952,256 events, so 32-bit
counters never wrap. The pre-counters are sized for the worst case, all 288
algorithms firing on every event, where every entry gains one count of each
kind in every frame.

Fetches are made in a window of 71 cycles per frame, from frame cycle 42 to
cycle 4 of the next frame, and window ``w`` opens in frame ``w``. Updates are
made from frame cycle 38 to cycle 0 of the next frame, also 71 cycles. In
the worst case nothing waits from the frame before, the first fetch comes in
frame cycle 42, the buffer takes it in cycle 43 and the updates start in
cycle 44. From then on one update is made per cycle, and the next fetch
follows one cycle after each entry moves to the buffer, so the 65 update
cycles from 44 to 0 serve at least 16 entries.

A host counter read takes one update cycle and delays the later fetches by
one. The bridge keeps two reads at least 19 output cycles apart. Between them
the far side spends 10 output cycles (three from the request level to the
read, five from the read to the acknowledge and two to drop it) and the core
side 5 core cycles, 154.8 ns in all. The testbench measures the closest pair
of reads and fails below 19. The 71 update cycles therefore hold at most 4
reads, and a window at least floor((65 - 4) / 4) = 15 fetches.

A round of 36 fetches spans at most three windows. An entry that is fetched
in window ``w`` is fetched again in window ``w + 3`` at the latest, and only
the stage F cycles of frames ``w + 1`` to ``w + 3`` lie between, so it holds
at most 3 counts of each kind when it is fetched.

A section end comes with the marker in frame cycle 0. The drain round takes
windows 0 to 2 of the new section, its last updates finish by frame cycle 50
of frame 3, and the first live round of the new set takes the rest of window
3 (at least 13 fetches) and windows 4 and 5. A new-set entry therefore
collects counts from frames 0 to 5 before it is first fetched, at most 6.
The 3-bit pre-counters hold 7, and an overflow would set OUT_STATUS bit 3.

Output link
-----------

A line byte holds what both pairs send in one output cycle. Pair 0 sends
bits 7, 5, 3 and 1, pair 1 sends bits 6, 4, 2 and 0, in that order, so data
byte ``c`` of the record is exactly ``R[383-8c:376-8c]``, idle is ``0xF0``
and the start pattern is ``0xCC``. The CRC-16 is formed over bytes 0 to 45
as they are loaded and sent in bytes 46 and 47.

The 240 MHz stage samples a toggle from the output domain on every edge.
The two samples differ only in the second half of an output cycle, which
selects the lower half of the line byte. Each pair and the forwarded clock
(D0 = 1, D1 = 0) leave through ODDRX1F on the 240 MHz clock, and no ODDRX2F
or CLKDIVF is used. ``sent_tg`` flips, with ``sent_bank`` set at the same
edge, when the last CRC byte of a record with an event is loaded.

The ECP5 and ECP5-5G Family Data Sheet rates the generic DDRX1 output in its
External Switching Characteristics table (the GDDRX1_TX.SCLK rows, with the
maximum SCLK frequency for each speed grade). We searched for that figure a
second time and did not find it. The ECP5 and ECP5-5G High-Speed I/O Interface
technical note only refers back to that table for its DDR output timing, and
no other source at hand gives it. 240 MHz SCLK on ODDRX1F at speed grade 7 is
therefore still not confirmed. If it is not rated, the record can leave on four data pairs at
240 Mb/s through ODDRX1F on the 120 MHz output clock. That keeps the 48 data
cycles and the latency, and costs two more output pairs in bank 6.

=======================  ====  ================================================
Port                     Dir   Meaning
=======================  ====  ================================================
``out_clk``              in    120 MHz output clock (both units)
``out_clk2x``            in    240 MHz, rising edges on the ``out_clk`` edges
``out_rst``              in    output-domain reset, synchronous to ``out_clk``
``out_frame``,           in    from ``machine_timing``, machine domain
``out_dead``,
``out_start``,
``out_ls_end``
``result``               in    ``event_result_t``, core domain
``result_tg``            in    core-domain toggle per result
``rec_begin``            int   frame cycle 0, start pattern next
``rec_valid``,           int   data byte ``d`` in frame cycle ``d + 1``,
``rec_byte``,                  d = 0 to 45
``rec_last``
``rec_fresh``,           int   the record carries an event, and its bank
``rec_bank``
``out_data[1:0]``        out   the two data pairs, from ODDRX1F
``out_clock``            out   forwarded clock, from ODDRX1F
``sent_tg``              out   flips per record with an event
``sent_bank``            out   bank of that record
``core_clk``,            in    register side
``core_rst``
``reg_req``              in    register bus, 0x04000-0x060FF
``reg_rsp``              out   register answer
``bank_writable[1:0]``   in    from ``gt_core``, core domain
=======================  ====  ================================================

Ports marked ``int`` connect ``algo_unit`` to ``out_link``.

Registers
---------

Algorithm words are write-only and are refused unless ``bank_writable`` of
their bank is set, checked on the core side before the access crosses.
Counters are read-only from the readout section, and read as 0 until a
section has been completed since the last output reset. Addresses beyond
algorithm 287 answer ``err``.

=======  ==============  ====  ==============================================
Address  Name            Type  Fields
=======  ==============  ====  ==============================================
0x06000  OUT_STATUS      RO    ``[0]`` frame running, ``[1]`` readout valid,
                               ``[2]`` draining, ``[3]`` pre-counter overflow
0x06001  RECORDS         RO    records with an event since reset
0x06002  EMPTY_RECORDS   RO    records without an event since reset
0x06003  SECTIONS        RO    sections completed since reset
=======  ==============  ====  ==============================================

Clock crossings
---------------

======================  =====================  ================================
Signals                 Method                 Bound
======================  =====================  ================================
``out_frame`` and its   direct capture,        one output cycle, 8.33 ns less
companions, machine to  related clocks         clock skew
output
``result``, core to     direct capture in      written at least one machine
output                  frame cycle 0          period before the read
``result_tg``           two flip-flops, the    flipped at least 10.7 ns before
                        first sampled at the   the output edge of ``M``, less
                        marker's edge          clock skew (clocks page)
line byte and toggle,   related clocks         half an output cycle, 4.17 ns
120 to 240 MHz
register requests,      four-phase             fields held by the core side,
core to machine and     handshake, two         used two far cycles after the
core to output          flip-flops per level   request level is seen
far reset to core       two flip-flops         answers ``err`` from 2 core
                                               cycles after the reset starts
``trailer_seen``        two flip-flops         arrival stamped 2 periods back
``sent_tg``, output to  toggle, synchronized   ``sent_bank`` set with the
core                    in the core            toggle
======================  =====================  ================================

Resets
------

A machine reset clears the counters, SLOT_PHASE, the dead-time level and the
pending commands. An output reset clears the frame counter, the pre-counter
and section state, and makes the first frame after it clear the prescale
accumulators. The frame counter restarts only at a marker, so the record grid
does not move. The algorithm words and the counter blocks are kept, and the
counters read as 0 until a section has been completed. A request to a domain
in reset answers ``err``, and so does a request cut by a reset, which is
never carried out afterwards. Because the core side sees the reset through
two flip-flops, a request in the first core cycles after a release can also
answer ``err``. A core reset abandons the request in flight, and the far side
finishes it without answering.

Tests
-----

``make -C tests/unit/output test`` runs both testbenches and the SAT proof
of the prescale step. ``make break`` runs each check with a planted wrong
expectation, and the proof with a rule that does not saturate, and fails
unless every one of them fails. ``make lockstep`` runs ``algo_unit`` and
``out_link`` beside those of an earlier commit (``LOCKSTEP_BASE``) on
random frames, some cut as short as six cycles, random results, output and
core resets and register traffic, and compares every port in every cycle
for 20,000 frames. It is meant for changes that must not move any output.
``make lockstep-break`` plants three differences in the earlier copy (the
dead-time level, the condition slice select and the CRC start value) and
fails unless the comparison catches each. ``make timing`` runs synthesis and
out-of-context place and route of ``algo_unit`` with ``out_link``. The timing run places seeds 1,
2 and 3 side by side (``SEEDS`` sets others), reports every seed, passes when
one of them meets every target and draws a placement PNG for each seed.
