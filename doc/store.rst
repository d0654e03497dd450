Object store and slot control
=============================

The object store holds the converted objects of four events, one memory per
collection, and broadcasts the current event to every processing unit. The
slot control beside it runs the slot counter, the event tags, the menu bank,
the mask scoreboard and the reduction, and hands each event's result to the
output.

Memories
--------

Each collection has one memory of 64 words of 64 bits, four event slots of 16
words, of which 12 are used. Three slots are the fewest that work (one
filling, one read, one held for its reduction), and four keep the address a
simple concatenation. It is two DP16KD in 512 x 36 mode, so the store
takes 16 blocks. The write port belongs to the link that carries the
collection and the read port to the broadcast, so writes and reads never
meet on a port.

=====================  =========================================================
Address                Contents
=====================  =========================================================
``16 slot + index``    object ``index`` (0 to 11) of the event in ``slot``
=====================  =========================================================

Slot counter
------------

The slot counter starts at the first slot marker after a core reset and then
runs modulo 63. A marker that arrives when the counter does not expect one
restarts it and is counted. The read slot advances by one at every slot
start, and the event tag (two bits) advances with it. The tag names the
event in every message that outlives its slot: the broadcast, the mask
writes, the held results and the reduction.

Link commit
-----------

A link writer latches its target slot when a packet starts (``hdr_valid``),
clears that slot's commit state for the link and records the header's
event number. The target is the read slot plus one for a header before
cycle 34 of the slot counter, and the read slot plus two from cycle 34 on
(and in the cycle of a marker). Each object is written at its index. The
write of object 11 of collection B marks the packet complete, and
``trl_valid`` records the CRC verdict and the trailer's event number. At
each slot start the slot two ahead forgets its commit state, before the
first header that can aim at it.

A slot therefore reads the packets whose header reached the store from
cycle 34 of the slot two before it up to cycle 33 of the slot before it,
and whose object 11 of collection B was written by its own start. With
``P`` set by the commissioning rule (Event slot schedule) the latest link's
header comes in cycle 8 to 14 of the slot before, and a link that arrives 17
periods earlier sends its header in cycle 47 of the slot two before (both
measured in the testbench), so every link of such a spread falls in this
window with 12 cycles or more to spare.

At the start of its slot the read slot's commit state is sampled. A link
whose packet is not complete is *late* for the event, and the rest of its
packet is dropped, so that nothing is ever written into the slot under read.
A trailer that has not arrived by the event's verdict at ``t = 54`` is
dropped too, and the writer waits for the next header. A link that is not
healthy (in reset or without a clock) holds its writer idle, so a packet cut
short leaves no writer pointing at a slot and never gets its trailer. At the
verdict the link is good for the event when all of the following hold.

* it was not late
* its trailer has arrived with a good CRC
* the header and trailer event numbers equal the expected event number

A link that loses its clock after its trailer has arrived keeps the event
good. The verdict is kept with the event and used by both contexts.
MISMATCH counts, for each link, the events in which it delivered a packet
(not late, trailer with a good CRC, header and trailer numbers equal) that
was not good, the event that acquires the number included.

Expected event number
~~~~~~~~~~~~~~~~~~~~~

Without an acquired event number, the verdict of each event looks for the
lowest-numbered link that is not late, has a good CRC and is healthy, and
takes its event number as that event's number. The next event expects that
number plus one, and so on. Acquisition is cleared by EC0, by a CONTROL
write and after four consecutive events in which at least one link delivered
a good packet but none matched. An event in which no link delivered a good
packet neither counts toward the four nor breaks the run. Until it is
acquired, every record has its acquired bit clear.

Reduction
---------

At ``t = 60`` of each event the slot control sends the clean context to the
cut array, and at ``t = 88`` the reduction context to the engines. Both are
built the same way from the event's verdict and masks.
The collection good flags are the link good flags of the links that carry
them. Each removal index ``r`` has one mask register and one valid flag per
event tag, cleared when the tag's slot starts and set by the engine's mask
write. The store takes each engine's ``mask_wr`` into a register of its own
first and writes the flag a cycle later, and builds both contexts from the
flags alone, two cycles before it sends them (event slot schedule, Masks and
the hold rule). The mask that is sent is the stored mask ANDed with the good
flag of the removal's collection B.

The slot control knows which removals the event's bank enables, because it
sees every op descriptor write on its way to the engines. The record's
mask-not-ready bit is set, and ERRORS bit 0 latched, when a removal that the
bank enables has no valid mask in the clean context or in the reduction
context, or when a marker cuts the event's slot short. A second mask write
to one removal index for one event sets the bit too and latches ERRORS
bit 2. The consumers' clean selects play no part in it. A mask that is not
valid is sent as zero.

Four cycles after ``red_start`` the condition bits of the cut array and the
engines are sampled, and one cycle later the event result is registered and
``result_tg`` flips. The result is stable until the next event's result, 63
cycles later.

Menu banks
----------

After reset bank 0 is active and bank 1 is writable. A swap request sets swap
pending. At the next slot start the active bank flips, and that event is the
first with the new bank. Every event keeps its own bank in the broadcast and
in its result. The last event of the old bank starts one slot before the
swap, and its record leaves the output 73 machine periods after its slot
marker, which is 37 periods after the swap slot starts. The swap is reported
complete, and the old bank becomes writable, three slot starts after the
swap, which is 108 periods after it and so after that record has left. While
a swap is pending neither bank is writable.
