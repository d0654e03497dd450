Register map and program image
==============================

The host reaches every unit through one register bus with 20-bit word
addresses and 32-bit data. The bus runs in the core domain. Units in other
domains are reached through the crossings listed in the clock section. The
board control range is the exception: the host port answers it in the
Ethernet domain and it never reaches the core bus.

Bus protocol
------------

The master holds ``req``, ``we``, ``addr`` and ``wdata`` until the unit
answers with a one-cycle ``ack``, which comes with ``rdata`` and ``err``. A
unit answers every request, with ``err`` set where the access is refused.
Only one request is outstanding at a time.

=========  =====  ===========================================================
Signal     Width  Meaning
=========  =====  ===========================================================
req        1      request valid, held until ack
we         1      write
addr       20     word address
wdata      32     write data
ack        1      one-cycle answer
rdata      32     read data, valid with ack
err        1      access refused, valid with ack
=========  =====  ===========================================================

A write to a menu bank is refused (``err``, no effect) unless the bank is
writable, which means that it is not the active bank and no swap is pending.
The menu regions are write-only, and a read there answers ``err``. A write to
an unused word of a menu region is accepted and has no effect, so a program
image can fill every word of a bank. An
address that no unit decodes answers ``err``. A bit that a register's field
list does not name reads as 0.

Bus stages
~~~~~~~~~~

The decoder sits beside the host port and the units are spread over the
die, so every unit is reached through its own register stage
(``reg_stage``), placed next to it. The core has one per pair engine, one
for the cut array, one for the global registers and one that answers
``err`` for an address in the core's ranges that none of them decodes. The
machine bridge, each link and the algorithm unit's bridge have one each. A
stage copies the request every cycle without a clock enable, decides on
that copy whether the address is its unit's, holds the request for the
unit until it answers and registers the answer back. After an answer it
waits for a cycle without a request, because the decoder still holds the
request while the answer travels back. The protocol above is unchanged. An
access takes three core cycles more than without the stages, which the
decoder's timeout of 64 cycles and the host's bounds cover.

The removal table that the store reads (which removal indices a bank
enables) is kept per engine, from the descriptor writes that pass that
engine's stage.

Address map
-----------

=====================  =============================================  =======
Range                  Contents                                       Domain
=====================  =============================================  =======
0x00000-0x000FF        global control and status                      core
0x00100-0x001FF        machine domain: slot phase, timing commands    machine
0x00200-0x002FF        links, 0x40 words per link                     link
0x01000-0x013FF        pair engine op descriptors                     core
0x02000-0x02FFF        cut unit threshold sets                        core
0x03000-0x031FF        combiner words                                 core
0x04000-0x04FFF        algorithm words                                output
0x05000-0x05FFF        rate counters, readout bank                    output
0x06000-0x060FF        algorithm unit and output link                 output
0x07000-0x070FF        board control: flash, reboot, watchdog, PHY    Ethernet
0x08000-0x0BFFF        spy and playback memories, 0x1000 per link     core
=====================  =============================================  =======

Global registers
~~~~~~~~~~~~~~~~

=======  ==============  ====  ==============================================
Address  Name            Type  Fields
=======  ==============  ====  ==============================================
0x000    ID              RO    ``0x47544331``
0x001    VERSION         RO    ``0x00010000``
0x002    CONTROL         WO    ``[1]`` swap request, ``[2]`` clear event
                               acquisition
0x003    STATUS          RO    ``[0]`` active bank, ``[1]`` swap pending,
                               ``[2]`` acquired, ``[3]`` slot counter running
0x004    EVENT           RO    expected event number
0x005    ERRORS          W1C   ``[0]`` mask not ready seen, ``[1]`` write refused
                               in an engine or cut array region, ``[2]`` removal
                               index written twice for one event
0x006    SLOTS           RO    slots run since reset
0x007    MARKER_ERRORS   RO    slot markers that arrived off the slot count
0x010+n  LATE            RO    events for which link ``n`` was late
0x014+n  MISMATCH        RO    events for which link ``n`` had a good CRC but
                               another event number
=======  ==============  ====  ==============================================

Machine registers
~~~~~~~~~~~~~~~~~

=======  ==============  ====  ==============================================
Address  Name            Type  Fields
=======  ==============  ====  ==============================================
0x100    SLOT_PHASE      RW    ``[5:0]`` slot phase ``P``, machine period
                               0 to 35
0x101    TIMING          RO    ``[11:0]`` bunch crossing, ``[12]`` dead time,
                               ``[13]`` BC0 seen
0x102    ORBIT           RO    orbit count
0x103    BAD_COMMANDS    RO    count of unknown command codes
=======  ==============  ====  ==============================================

Link registers
~~~~~~~~~~~~~~

Link ``n`` starts at ``0x200 + 0x40 n``.

======  ==============  ====  ==============================================
Offset  Name            Type  Fields
======  ==============  ====  ==============================================
0x0     STATUS          RO    ``[0]`` clock present, ``[1]`` aligned,
                              ``[2]`` CRC of the last trailer good
0x1     ARRIVAL         RO    ``[5:0]`` arrival ``a`` of the last event
0x2     CRC_ERRORS      RO    count
0x5     DELAYS          RO    DELAYF settings of pairs 0 to 3, 7 bits
                              each, pair 0 low
0x6     CONTROL         RW    ``[0]`` retrain alignment, reads 1 while the
                              sweep runs
0x7     DELAYS_HI       RO    ``[6:0]`` DELAYF setting of pair 4
0x8     SPY             RW    write: ``[0]`` arm, ``[1]`` stop, ``[13:8]``
                              packets ``N``. Read: ``[0]`` capturing,
                              ``[1]`` done, ``[13:8]`` COUNT, ``[21:16]``
                              ``N``
0x9     PLAYBACK        RW    write: ``[0]`` start, ``[1]`` stop, ``[2]``
                              continuous, ``[13:8]`` events ``N``. Read:
                              ``[0]`` playing, ``[1]`` start pending,
                              ``[2]`` continuous bit of the last
                              start, kept after playback ends, ``[3]``
                              stop pending, ``[13:8]`` ``N``,
                              ``[20:16]`` event being or next to be sent
======  ==============  ====  ==============================================

Spy and playback memories
~~~~~~~~~~~~~~~~~~~~~~~~~

Address ``0x08000 + 0x1000 link + 0x800 region + 0x40 event + 2 word +
half``, with region 0 for the spy and 1 for playback, event 0 to 31 and word
0 to 31. Half 0 holds bits 31 to 0 of the 64-bit word and half 1 bits 63 to
32. Words 0 to 25 are the packet (header, objects 0 to 11 of collection A,
objects 0 to 11 of collection B, trailer) in the layout of the formats page.

========  ====  ==============================================================
Region    Type  Word 26 half 0 and the other spare words
========  ====  ==============================================================
spy       RO    word 26 half 0 is the event's status: ``[5:0]`` arrival
                stamp, ``[8]`` CRC flag from the deframer, ``[9]`` trailer
                taken by the core, ``[10]`` ``crc_ok``. Other spare words
                read 0.
playback  RW    ``[0]`` of word 26 half 0 is the CRC flag that the event's
                trailer carries. Every spare word reads back what was written
                and is never sent.
========  ====  ==============================================================

Pair engine op descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~~

Address ``0x01000 + 0x200 bank + 0x80 engine + 8 op + word``.

====  ==========================================================================
Word  Fields
====  ==========================================================================
0     ``[2:0]`` collection A, ``[5:3]`` collection B, ``[7:6]`` mode (0 off,
      1 ΔR², 2 mass, 3 transverse mass), ``[8]`` removal, ``[10:9]`` removal
      index, ``[14:11]`` clean select A, ``[18:15]`` clean select B,
      ``[20:19]`` charge rule
1     ``[28:0]`` window low
2     ``[28:0]`` window high
3     ``[15:0]`` leg A pT minimum, ``[31:16]`` leg A quality table
4     ``[13:0]`` leg A abs(η) maximum
5     ``[15:0]`` leg B pT minimum, ``[31:16]`` leg B quality table
6     ``[13:0]`` leg B abs(η) maximum
7     unused
====  ==========================================================================

Cut unit threshold sets
~~~~~~~~~~~~~~~~~~~~~~~

Address ``0x02000 + 0x800 bank + 0x20 unit + 4 set + word``.

====  ==========================================================================
Word  Fields
====  ==========================================================================
0     ``[15:0]`` pT minimum, ``[31:16]`` quality table
1     ``[13:0]`` η low, ``[27:14]`` η high, ``[31:28]`` isolation maximum
2     ``[12:0]`` φ low, ``[25:13]`` φ high, ``[27:26]`` charge rule, ``[28]``
      collection select (0 first, 1 second), ``[29]`` enable
3     unused
====  ==========================================================================

Combiner words
~~~~~~~~~~~~~~

Address ``0x03000 + 0x100 bank + 4 unit + word``. Subset ``s`` (1 to 15)
contains leg ``l`` when bit ``l`` of ``s`` is set.

====  ==========================================================================
Word  Fields
====  ==========================================================================
0     ``[2:0]`` to ``[11:9]`` set of legs 0 to 3 (0 to 4, 7 unused),
      ``[12]`` enable, ``[16:13]`` clean select for the first collection,
      ``[20:17]`` clean select for the second collection
1     ``R[s]`` for ``s`` = 1 to 8 at ``[4s-1:4s-4]``
2     ``R[s]`` for ``s`` = 9 to 15 at ``[4s-33:4s-36]``
3     unused
====  ==========================================================================

Algorithm words
~~~~~~~~~~~~~~~

Address ``0x04000 + 0x800 bank + 4 algorithm + word``, algorithm 0 to 287. A
literal is 9 bits: ``[8]`` enable, ``[7]`` invert, ``[6:0]`` condition bit.

====  ==========================================================================
Word  Fields
====  ==========================================================================
0     literal 0 ``[8:0]``, literal 1 ``[17:9]``, literal 2 ``[26:18]``
1     literal 3 ``[8:0]``, ``[23:16]`` trigger-type mask
2     ``[23:0]`` prescale in hundredths
3     ``[23:0]`` preview prescale in hundredths
====  ==========================================================================

Rate counters
~~~~~~~~~~~~~

Address ``0x05000 + 4 algorithm + k``, read-only, from the readout bank of
the last complete luminosity section: ``k`` = 0 fired, 1 accepted, 2 preview
accepted, 3 accepted outside dead time.

Output registers
~~~~~~~~~~~~~~~~

=======  ==============  ====  ==============================================
Address  Name            Type  Fields
=======  ==============  ====  ==============================================
0x06000  OUT_STATUS      RO    ``[0]`` frame grid running, ``[1]`` readout
                               bank valid, ``[2]`` a section is being
                               drained, ``[3]`` a pre-counter overflowed
0x06001  RECORDS         RO    frames that carried a new event result
0x06002  EMPTY_RECORDS   RO    frames sent without a new event result
0x06003  SECTIONS        RO    luminosity sections completed
=======  ==============  ====  ==============================================

Board control registers
~~~~~~~~~~~~~~~~~~~~~~~

The host port answers these itself (host page, configuration flash). An
address of the range that the table does not name answers ``err``.

=================  ==============  ====  ==========================================
Address            Name            Type  Fields
=================  ==============  ====  ==========================================
0x07000            FLASH_ADDRESS   RW    ``[23:0]`` flash byte address
0x07001            FLASH_COMMAND   WO    ``[7:0]`` opcode (0x03 read, 0x02 page
                                         program, 0xD8 block erase, 0x05 status
                                         read), ``[15:8]`` byte count minus 1
                                         for read and program
0x07002            FLASH_STATUS    RO    ``[0]`` busy, ``[1]`` last command
                                         refused, ``[4:2]`` refusal code,
                                         ``[15:8]`` flash status byte,
                                         ``[16]`` reconfiguration request
                                         pending, ``[17]`` confirmed, ``[18]``
                                         the request came from the watchdog
0x07003            REBOOT          WO    ``[0]`` 1 requests reconfiguration
0x07004            CONFIRM         WO    ``[0]`` 1 confirms the running image
0x07010            MDIO_ACCESS     WO    ``[15:0]`` write data, ``[20:16]``
                                         register, ``[25:21]`` PHY address,
                                         ``[26]`` 1 write, 0 read
0x07011            MDIO_STATUS     RO    ``[15:0]`` data of the last read,
                                         ``[16]`` busy, ``[17]`` no answer on the
                                         last read
0x07012            PHY_RESET       RW    write ``[0]`` 1 starts a PHY reset
                                         pulse, read ``[0]`` ``eth_rst_n`` is low
0x07040-0x0707F    PAGE            RW    page buffer, word ``w`` holds flash
                                         bytes ``4w`` (bits 31:24) to ``4w+3``
=================  ==============  ====  ==========================================

Program image
-------------

The menu compiler writes a program image, a text file of register writes
carried out in order, one per line as a 5-digit hex address and an 8-digit
hex value separated by a space. Lines starting with ``#`` are comments. An
image fills every word of one bank, so no value of an earlier menu survives
a load.
