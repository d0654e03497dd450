Data formats
============

This page fixes every format that crosses a unit boundary or leaves the board:
the link packet, the upstream object layouts, the common object format, the
decision record and the timing-system command stream. The lane arithmetic,
the schedule and the register map have pages of their own. Bit fields are
written ``[msb:lsb]`` and counted from 0.

Link packet
-----------

Each of the four input links carries one packet per event, a 1,664-bit block
of 26 words of 64 bits.

======  =====================================================================
Word    Contents
======  =====================================================================
0       header: ``[63:56]`` marker ``8'h5C``, ``[55:54]`` link number,
        ``[53:48]`` zero, ``[47:36]`` bunch crossing of the event (0 to
        3563), ``[35:32]`` zero, ``[31:0]`` event number
1-12    collection A, objects 0 to 11, in the upstream layout of the link
13-24   collection B, objects 0 to 11
25      trailer: ``[63:32]`` event number again, ``[31:0]`` CRC-32
======  =====================================================================

The CRC-32 uses the polynomial ``0x04C11DB7`` with initial value
``0xFFFFFFFF``, no bit reflection and no final inversion (the CRC-32/MPEG-2
parameter set, check value ``0x0376E6E7`` for the ASCII string
``123456789``). It covers 1,632 bits, words 0 to 24 and then trailer bits
``[63:32]``, each word most significant bit first.

Serial framing
~~~~~~~~~~~~~~

A link has five data pairs and a forwarded clock. Each pair runs at
480 Mb/s, and the forwarded clock is a 240 MHz DDR clock. A *beat* is the 20
bits that the five pairs deliver in one 120 MHz cycle, four bits per pair.
One event period of 36 machine periods holds exactly 108 beats.

The packet is sent as a stream of 1,680 bits ``s[0]`` to ``s[1679]``: word 0
bit 63 first, down to word 25 bit 0 at ``s[1663]``, followed by 16 zero bits.
Packet beat ``k`` (0 to 83) carries ``s[20k]`` to ``s[20k+19]``, and pair
``p`` (0 to 4) sends ``s[20k+4p]`` to ``s[20k+4p+3]`` in that time order. The
last bit of the trailer therefore leaves on pair 0 as the fourth bit of
packet beat 83.

Each frame of 108 beats is laid out as follows.

==========  ===============  ============================================
Beats       Name             Bits on every pair, in time order
==========  ===============  ============================================
0-22        idle             ``1 1 0 0``
23          start            ``1 0 1 0``
24-107      packet beats     packet beat 0 to 83
==========  ===============  ============================================

The idle pattern has period four and its four rotations differ, so a
receiver finds the bit phase of each pair from idle alone. The start beat is
not a rotation of the idle pattern and marks the word boundary. A link that
has no event to send sends idle beats only.

Upstream object layouts
-----------------------

The eight collections and their links follow the collection list of the
Phase-2 Global Trigger (the architecture paper, section 3, and the common
object of the offline paper, section 3.1). Three upstream layouts are used.

==========  ====  =================  ========
Collection  Link  Name               Layout
==========  ====  =================  ========
0           0 A   muon               MU
1           0 B   standalone muon    MU
2           1 A   electron           EG
3           1 B   photon             EG
4           2 A   tau                EG
5           2 B   jet                JET
6           3 A   track jet          JET
7           3 B   calorimeter jet    JET
==========  ====  =================  ========

========  ===========  ===========  ====================================
Field     MU           EG           JET
========  ===========  ===========  ====================================
valid     ``[0]``      ``[0]``      ``[0]``
pT        ``[16:1]``   ``[16:1]``   ``[14:1]``, 14 bits, LSB 0.25 GeV
η         ``[30:17]``  ``[43:30]``  ``[27:15]``, 13 bits, LSB π/2048
φ         ``[43:31]``  ``[29:17]``  ``[39:28]``, 12 bits, LSB π/2048
z0        ``[53:44]``  ``[63:54]``  ``[49:40]``
charge    ``[54]``     ``[52]``     none
ch. val.  always 1     ``[53]``     none
quality   ``[58:55]``  ``[47:44]``  ``[53:50]``
iso.      ``[62:59]``  ``[51:48]``  none
========  ===========  ===========  ====================================

Fields not listed are zero. Where a width or LSB is not given the field has
the width and LSB of the common format. Conversion to the common format is a
bit permutation except for JET, where pT is shifted left by three and
saturated at 65,535, and η and φ are shifted left by one. Absent fields are
zero. An object with valid 0 is converted like any other and keeps valid 0.

Common object format
--------------------

Every object in the object store and on the broadcast is one 64-bit word.

=========  ===========  ====  =======================================
Field      Bits         Type  LSB
=========  ===========  ====  =======================================
pT         ``[63:48]``  u16   0.03125 GeV (full scale 2,048 GeV)
η          ``[47:34]``  s14   π/4096 (range ±2π)
φ          ``[33:21]``  s13   π/4096, so that 2^13 LSB are exactly 2π
charge     ``[20]``     bit   1 for negative
ch. valid  ``[19]``     bit   1 where the charge is measured
quality    ``[18:15]``  u4
isolation  ``[14:11]``  u4
z0         ``[10:1]``   s10   0.05 cm
valid      ``[0]``      bit
=========  ===========  ====  =======================================

Condition vector
----------------

Conditions are gathered into a 96-bit vector per event, which is all that
the algorithms see.

============  ========================================================
Bits          Source
============  ========================================================
``[63:0]``    cut array, condition of cut unit ``u`` at bit ``u``
``[83:64]``   pair ops, engine ``e`` op ``p`` at bit ``64 + 5e + p``
``[87:84]``   link good flags of links 0 to 3
``[88]``      constant 1
``[95:89]``   zero
============  ========================================================

Decision record
---------------

The board sends one 384-bit record ``R[383:0]`` per event slot.

=================  ====  =================================================
Bits               Size  Contents
=================  ====  =================================================
``[383:376]``      8     marker ``8'hA5``
``[375:344]``      32    event number of the slot
``[343:337]``      7     zero
``[336]``          1     menu bank of the event
``[335:48]``       288   algorithm bits after prescale, algorithm ``a``
                         at bit ``335 - a``
``[47]``           1     final-OR (OR of the prescaled algorithm bits)
``[46]``           1     preview final-OR
``[45:38]``        8     trigger types 7 to 0
``[37:34]``        4     link good flags of links 3 to 0
``[33:30]``        4     link late flags of links 3 to 0
``[29]``           1     dead time commanded for the machine period of
                         the output marker, ``(P + 21) mod 36`` for slot
                         phase ``P`` (output page)
``[28]``           1     mask not ready or slot cut short (an error, see the
                         store page, Reduction)
``[27]``           1     acquired (the event number is valid)
``[26:16]``        11    zero
``[15:0]``         16    CRC-16 over ``R[383:16]``
=================  ====  =================================================

The CRC-16 uses the polynomial ``0x1021`` with initial value ``0xFFFF``, no
reflection and no final inversion (CRC-16/CCITT-FALSE, check value
``0x29B1``), most significant bit first.

The record leaves on two data pairs at 480 Mb/s with a 240 MHz DDR forwarded
clock. It occupies 48 of the 108 cycles of the 120 MHz output frame, eight
bits a cycle. In data cycle ``c`` (0 to 47) pair 0 sends ``R[383-8c-2i]``
and pair 1 sends ``R[382-8c-2i]`` for ``i`` = 0 to 3 in time order. The
other 60 cycles carry the idle pattern ``1 1 0 0`` on both pairs, except the
cycle just before data cycle 0, which carries the start pattern
``1 0 1 0``, as on the input links. The forwarded clock rises at the start
of every even bit time.

Timing-system commands
----------------------

The timing system sends the machine clock and a command pair. The command
pair carries one bit per machine period. The bit of period ``k`` is driven
during period ``k`` and sampled by the rising machine clock edge that ends
it. It idles at 0. A command is a 1 followed by a 7-bit code, most
significant bit first, and two commands are separated by at least one 0.

=====  ==========  =====================================================
Code   Name        Action
=====  ==========  =====================================================
0x01   BC0         the machine period of the start bit is bunch crossing
                   3563, so the next period is bunch crossing 0 of the
                   next orbit
0x02   EC0         resets the event-number acquisition (see the schedule)
0x03   DT_ON       dead time asserted from the period after the code
0x04   DT_OFF      dead time released from the period after the code
0x05   START       clears the prescale accumulators at the next event
=====  ==========  =====================================================

Other codes are ignored and counted. The machine frame counter runs modulo
36 and is zero at bunch crossing 0, so an orbit of 3,564 bunch crossings
holds exactly 99 event frames.
