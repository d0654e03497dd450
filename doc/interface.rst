Ports and registers
===================

The board is seen from outside through the pins of ``gt_top`` and through
the register bus that the host reaches over Ethernet. This page gives both as
a testbench sees them: every pin with its standard, ball and clock, every
register with its reset value and the effect of a read or a write, and the
outcome wherever two requests can meet on one address or resource. Field
layouts of the menu words and the bus handshake are on the register page,
packet and record formats on the formats page.

Top-level ports
---------------

Differential ports list the true ball first and the complement second. Only
the true ball is in the constraints. Buses list their bits from bit 0.

.. list-table::
   :header-rows: 1
   :widths: 14 5 5 9 24 5 14 24

   * - Port
     - Dir
     - Width
     - Standard
     - Balls
     - Bank
     - Clock domain
     - Function
   * - ``link0_clk``
     - in
     - 1
     - LVDS
     - N6/N5
     - 7
     - link 0 edge, 240 MHz
     - forwarded DDR clock of link 0
   * - ``link0_data``
     - in
     - 5
     - LVDS
     - K5/J4, M6/M4, J6/K6, H4/L5, F5/F4
     - 7
     - link 0 edge
     - data pairs 0 to 4 at 480 Mb/s
   * - ``link1_clk``
     - in
     - 1
     - LVDS
     - K4/L4
     - 7
     - link 1 edge, 240 MHz
     - forwarded DDR clock of link 1
   * - ``link1_data``
     - in
     - 5
     - LVDS
     - H5/H6, F2/F1, E4/F3, D2/E1, E3/D1
     - 7
     - link 1 edge
     - data pairs 0 to 4
   * - ``link2_clk``
     - in
     - 1
     - LVDS
     - N21/N22
     - 2
     - link 2 edge, 240 MHz
     - forwarded DDR clock of link 2
   * - ``link2_data``
     - in
     - 5
     - LVDS
     - K22/J23, M21/M23, J21/K21, H23/L22, F22/F23
     - 2
     - link 2 edge
     - data pairs 0 to 4
   * - ``link3_clk``
     - in
     - 1
     - LVDS
     - K23/L23
     - 2
     - link 3 edge, 240 MHz
     - forwarded DDR clock of link 3
   * - ``link3_data``
     - in
     - 5
     - LVDS
     - H22/H21, F25/F26, E23/F24, D25/E26, E24/D26
     - 2
     - link 3 edge
     - data pairs 0 to 4
   * - ``ttc_clk``
     - in
     - 1
     - LVDS
     - C2/C1
     - 7
     - reference of the core PLL
     - 40 MHz timing-system clock
   * - ``ttc_cmd``
     - in
     - 1
     - LVDS
     - D4/D3
     - 7
     - machine, rising edge
     - timing-system command, one bit per machine period
   * - ``out_clk``
     - out
     - 1
     - LVDS
     - R4/T5
     - 6
     - serializer, 240 MHz
     - forwarded DDR clock of the output link
   * - ``out_data``
     - out
     - 2
     - LVDS
     - P4/P5, V4/U5
     - 6
     - serializer
     - decision records at 480 Mb/s a pair
   * - ``eth_txc``
     - out
     - 1
     - LVCMOS25, fast slew
     - A15
     - 1
     - Ethernet, 90 degrees
     - RGMII transmit clock
   * - ``eth_tx_ctl``
     - out
     - 1
     - LVCMOS25, fast slew
     - D16
     - 1
     - Ethernet
     - RGMII transmit control
   * - ``eth_txd``
     - out
     - 4
     - LVCMOS25, fast slew
     - E16, B16, C16, A16
     - 1
     - Ethernet
     - RGMII transmit data
   * - ``eth_rxc``
     - in
     - 1
     - LVCMOS25
     - D13
     - 1
     - RGMII receive, 125 MHz
     - RGMII receive clock (PCLKT1_0)
   * - ``eth_rx_ctl``
     - in
     - 1
     - LVCMOS25
     - C13
     - 1
     - RGMII receive
     - RGMII receive control
   * - ``eth_rxd``
     - in
     - 4
     - LVCMOS25
     - C14, B13, B14, A14
     - 1
     - RGMII receive
     - RGMII receive data
   * - ``eth_mdc``
     - out
     - 1
     - LVCMOS25
     - C10
     - 0
     - Ethernet
     - PHY management clock, 1.953 MHz during a frame, low between frames
   * - ``eth_mdio``
     - inout
     - 1
     - LVCMOS25, pull-up
     - B10
     - 0
     - Ethernet
     - PHY management data, released between frames
   * - ``eth_rst_n``
     - out
     - 1
     - LVCMOS25
     - A10
     - 0
     - Ethernet
     - PHY reset, low during the Ethernet reset and for 10 ms after it or
       after a PHY_RESET write
   * - ``osc25``
     - in
     - 1
     - LVCMOS25
     - A24
     - 1
     - reference of the Ethernet PLL
     - local 25 MHz oscillator
   * - ``flash_cs_n``
     - out
     - 1
     - LVCMOS33
     - AB2
     - 8
     - Ethernet
     - flash chip select, SPI mode 0
   * - ``flash_mosi``
     - out
     - 1
     - LVCMOS33
     - AE2
     - 8
     - Ethernet
     - flash data in (D0)
   * - ``flash_miso``
     - in
     - 1
     - LVCMOS33
     - AD2
     - 8
     - Ethernet
     - flash data out (D1)
   * - ``flash_wp_n``
     - out
     - 1
     - LVCMOS33
     - AF2
     - 8
     - Ethernet
     - flash write protect (D2)
   * - ``flash_hold_n``
     - out
     - 1
     - LVCMOS33
     - AE1
     - 8
     - Ethernet
     - flash hold (D3)
   * - ``reconfig_n``
     - out
     - 1
     - LVCMOS25
     - A11
     - 0
     - Ethernet
     - reconfiguration request, wired to PROGRAMN

The flash clock has no port. It leaves on the MCLK ball through the
``USRMCLK`` instance ``u_host.u_board.u_flash.u_mclk``, whose ``USRMCLKI``
input a testbench takes as the flash clock (up to 15.625 MHz
while ``flash_cs_n`` is low, low otherwise). The simulation model in
``sim/ecp5/USRMCLK.v`` puts it on its ``MCLK`` net.

The host port drives the RGMII outputs and answers on the RGMII inputs, and
its board control unit drives the flash, management and reconfiguration
pins (``doc/host.rst``, configuration flash). ``flash_wp_n`` and
``flash_hold_n`` are always high, ``flash_cs_n`` is high and the flash clock
low between commands, and ``reconfig_n`` is high until a reconfiguration
request has passed its hold. It then stays low.

Register access
---------------

Every access goes through ``reg_decode`` in the core domain, which holds one
request at a time, and then through the register stage beside its unit
(register page), which adds three core cycles. Units in the core answer in
one cycle. Units in the
machine and output domains are reached through ``out_reg_bridge``, and the
link-domain registers through the toggle handshake in ``link_rx``. The
decoder answers ``err`` itself for an address that no unit decodes and for
any access that no unit has answered 64 core cycles after the decoder took
it.

=====================  ===============  =========================================
Target                 Typical answer   Answer while the domain is in reset
=====================  ===============  =========================================
core registers         6 core cycles    ``err`` from the host port, or held
                                        while the core clock is stopped
                                        (below)
machine registers      under 19 cycles  ``err`` at once
link STATUS to 0x4     6 core cycles    answered normally (core domain)
link DELAYS to 0x7     a few link and   ``err`` at once
                       core cycles
link SPY, PLAYBACK     6 core cycles    answered normally (core domain, reset
                                        only by the core reset)
spy and playback       under 11 core     answered normally (core domain, reset
memories               cycles           only by the core reset)
algorithm unit         under 19 cycles  ``err`` at once
board control          2 Ethernet       no answer, because the host port's
                       cycles, PAGE     engine is in the same reset
                       reads 4
=====================  ===============  =========================================

"At once" counts from the cycle in which the bridge has seen the far reset,
which is two core cycles after the reset starts. An access that is already
waiting when its domain enters reset is also answered ``err``. The far side
acts only on a request that it saw rise after its own reset, so an access
answered ``err`` is never carried out later.

The core reset holds the decoder too, so during it the core side of the
host port's crossing answers in place of the bus (host page):

* While the core clock runs in reset, every open or new access is answered
  ``err`` at once and nothing reaches the bus.
* While the core clock is stopped, which holds the core in reset because
  the core PLL has lost lock, an access waits in the crossing. The core
  stays in reset for at least three core cycles after its clock returns,
  so the waiting access is then answered ``err`` and is not carried out.
* The host port's 1 ms timer, counted from the request's first access,
  bounds both cases. A request whose accesses are not answered by then
  ends timed out.

A write that was open when the core reset started may still have been
carried out in a machine or output register or in a core memory (menu, spy
or playback), even when it was answered ``err``.

Reads of write-only registers, writes to read-only registers and accesses to
unused offsets inside a unit's range answer ``err`` and have no effect.
The board control range (0x07000 to 0x070FF) is answered by the host port
in the Ethernet domain and does not pass the decoder, so a core reset or a
missing machine clock does not touch it.

Global registers
~~~~~~~~~~~~~~~~

Core domain, cleared by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 16 7 12 57

   * - Address
     - Name
     - Type
     - Reset
     - Read and write
   * - 0x000
     - ID
     - RO
     - 0x47544331
     - constant
   * - 0x001
     - VERSION
     - RO
     - 0x00010000
     - constant
   * - 0x002
     - CONTROL
     - WO
     - none
     - ``[1]`` 1 requests a menu swap, ``[2]`` 1 clears the event-number
       acquisition. Other bits are ignored. A read answers ``err``.
   * - 0x003
     - STATUS
     - RO
     - 0x0
     - ``[0]`` active bank, ``[1]`` swap pending, ``[2]`` acquired, ``[3]``
       slot counter running
   * - 0x004
     - EVENT
     - RO
     - 0x0
     - expected event number of the next slot to start
   * - 0x005
     - ERRORS
     - W1C
     - 0x0
     - ``[0]`` mask not ready seen, ``[1]`` write to a bank that is not
       writable, ``[2]`` removal index written twice for one event. Writing
       1 clears a bit. Bit 1 always reads 0 in the present RTL.
   * - 0x006
     - SLOTS
     - RO
     - 0x0
     - slot starts since the core reset
   * - 0x007
     - MARKER_ERRORS
     - RO
     - 0x0
     - slot markers that arrived when the counter did not expect one
   * - 0x010+n
     - LATE
     - RO
     - 0x0
     - events for which link ``n`` was late
   * - 0x014+n
     - MISMATCH
     - RO
     - 0x0
     - events for which link ``n`` had a good CRC and another event number

Machine registers
~~~~~~~~~~~~~~~~~

Machine domain, cleared by the machine reset.

.. list-table::
   :header-rows: 1
   :widths: 8 16 7 12 57

   * - Address
     - Name
     - Type
     - Reset
     - Read and write
   * - 0x100
     - SLOT_PHASE
     - RW
     - 0
     - ``[5:0]`` slot phase ``P``. A write of a value above 35 answers
       ``err`` and changes nothing. A new value moves the slot marker from
       the next machine period on.
   * - 0x101
     - TIMING
     - RO
     - 0x0
     - ``[11:0]`` bunch crossing, ``[12]`` dead time, ``[13]`` BC0 seen
   * - 0x102
     - ORBIT
     - RO
     - 0x0
     - orbits since the machine reset
   * - 0x103
     - BAD_COMMANDS
     - RO
     - 0x0
     - command codes outside 0x01 to 0x05

Link registers
~~~~~~~~~~~~~~

Link ``n`` starts at ``0x200 + 0x40 n``. Offsets 0x0 to 0x4, 0x8 and 0x9
live in the core domain and offsets 0x5 to 0x7 in the link domain.

.. list-table::
   :header-rows: 1
   :widths: 8 14 7 19 52

   * - Offset
     - Name
     - Type
     - Reset
     - Read and write
   * - 0x0
     - STATUS
     - RO
     - 0x0 (core reset), bit 2 kept by a link reset
     - ``[0]`` clock present, ``[1]`` aligned, ``[2]`` CRC of the last
       trailer good
   * - 0x1
     - ARRIVAL
     - RO
     - 0
     - ``[5:0]`` machine period of the last trailer of the link
   * - 0x2
     - CRC_ERRORS
     - RO
     - 0 (core reset only)
     - trailers with a bad verdict
   * - 0x3, 0x4
     - (reserved)
     - RO
     - 0
     - read 0. The core counts late and mismatched events (0x010+n, 0x014+n).
   * - 0x5
     - DELAYS
     - RO
     - kept by every reset, 0 at configuration
     - DELAYF settings of pairs 0 to 3, 7 bits each from bit 0
   * - 0x6
     - CONTROL
     - RW
     - 0
     - write ``[0]`` 1 starts a sweep, a write of 0 does nothing. Reads
       ``[0]`` 1 while a sweep runs.
   * - 0x7
     - DELAYS_HI
     - RO
     - kept by every reset
     - ``[6:0]`` DELAYF setting of pair 4
   * - 0x8
     - SPY
     - RW
     - 0x0 (core reset only)
     - A write with ``[0]`` 1 arms a capture of ``N`` = ``[13:8]`` packets:
       COUNT and done clear and the capture waits for the next header. A
       write with ``[0]`` 0 and ``[1]`` 1 stops the capture at once. An arm
       with ``N`` of 0 or above 32 answers ``err`` and changes nothing. A
       write with neither bit changes nothing. Reads ``[0]`` 1 while
       capturing, ``[1]`` 1 once COUNT has reached ``N``, ``[13:8]`` COUNT,
       ``[21:16]`` ``N``.
   * - 0x9
     - PLAYBACK
     - RW
     - 0x0 (core reset only)
     - A write with ``[0]`` 1 requests playback of events 0 to ``N`` - 1,
       ``N`` = ``[13:8]``, once, or repeated while ``[2]`` is 1. It starts
       at the first slot start two or more core cycles after the write. A
       write with ``[0]`` 0 and ``[1]`` 1 returns the stream to live at the
       same point and cancels a pending start. A start with ``N`` of 0 or
       above 32 answers ``err`` and changes nothing. Reads ``[0]`` 1 while
       the stream is playback, ``[1]`` start pending, ``[2]`` the
       continuous bit of the last accepted start, kept after playback
       ends, ``[3]`` stop pending, ``[13:8]`` ``N``, ``[20:16]`` the event
       being sent, or next to be sent.

Spy and playback memories
~~~~~~~~~~~~~~~~~~~~~~~~~

Core domain, no reset: every reset keeps the contents, and they are 0 at
configuration. The address is ``0x08000 + 0x1000 n + 0x800 r + 0x40 e +
2 w + h`` for link ``n``, region ``r`` (0 spy, 1 playback), event ``e``
(0 to 31), word ``w`` (0 to 31) and half ``h`` (0 for bits 31 to 0, 1 for
bits 63 to 32).

=================  ====  ======================================================
Words              Type  Contents
=================  ====  ======================================================
spy, 0 to 25       RO    the captured packet. A write answers ``err``.
spy, 26 half 0     RO    status: ``[5:0]`` arrival stamp, ``[8]`` CRC flag from
                         the deframer, ``[9]`` trailer taken by the core,
                         ``[10]`` ``crc_ok``
spy, other         RO    0
playback, 0 to 25  RW    the packet to send
playback, 26 h 0   RW    ``[0]`` CRC flag of the trailer, the other bits are
                         kept and never used
playback, other    RW    kept and never used
=================  ====  ======================================================

A spy event below COUNT holds a complete packet and its status. The link
page describes the capture and the timing of a played packet.

Menu regions
~~~~~~~~~~~~

The menu memories are write-only and have no reset, so every reset keeps
them. A write is accepted only when its bank is writable, that is when the
bank is not active and no swap is pending. Otherwise it answers ``err`` and
the memory is unchanged. A write to an unused word of a bank is accepted and
dropped. Every menu write is answered once the word is on its way into its
memory, and no bus access can overtake it there.

==================  ===============  ======  ===================================
Range               Contents         Domain  Accepted and dropped
==================  ===============  ======  ===================================
0x01000-0x013FF     op descriptors   core    ops 5 to 15, word 7
0x02000-0x02FFF     threshold sets   core    sets 5 to 7, word 3
0x03000-0x031FF     combiner words   core    word 3
0x04000-0x04FFF     algorithm words  output  none. Algorithms 288 and above
                                             answer ``err``.
==================  ===============  ======  ===================================

Addresses 0x03200 to 0x03FFF are decoded by no unit and answer ``err``.

Rate counters and output status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Output domain, read-only. A write answers ``err``.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 52

   * - Address
     - Name
     - Reset
     - Read
   * - 0x05000 + 4a + k
     - counter ``k`` of algorithm ``a``
     - reads 0 until the first section is complete
     - ``k`` = 0 fired, 1 accepted, 2 preview accepted, 3 accepted outside
       dead time, from the readout bank of the last complete luminosity
       section. ``a`` of 288 and above answers ``err``.
   * - 0x06000
     - OUT_STATUS
     - 0x0
     - ``[0]`` frame grid running, ``[1]`` readout bank valid, ``[2]`` a
       section is being drained, ``[3]`` a pre-counter overflowed
   * - 0x06001
     - RECORDS
     - 0
     - frames that carried a new event result
   * - 0x06002
     - EMPTY_RECORDS
     - 0
     - frames sent without a new event result
   * - 0x06003
     - SECTIONS
     - 0
     - luminosity sections whose counters have reached the readout bank

Board control registers
~~~~~~~~~~~~~~~~~~~~~~~

Ethernet domain. "Configuration" means that the value is set when the device
is configured and no reset changes it.

.. list-table::
   :header-rows: 1
   :widths: 8 16 7 14 55

   * - Address
     - Name
     - Type
     - Reset
     - Read and write
   * - 0x07000
     - FLASH_ADDRESS
     - RW
     - 0
     - ``[23:0]``. Can be written while a command runs. A command takes the
       value when it starts.
   * - 0x07001
     - FLASH_COMMAND
     - WO
     - none
     - ``[7:0]`` opcode, ``[15:8]`` count minus 1 (read and program only).
       Starts the command or answers ``err`` with a refusal code (host page,
       refusals). Other bits are ignored.
   * - 0x07002
     - FLASH_STATUS
     - RO
     - ``[4:1]`` 0 (Ethernet reset), others 0 at configuration
     - ``[0]`` busy, 1 in the access after an accepted command write and
       until 128 ns after ``flash_cs_n`` rises at its end, and during the
       poll of a reconfiguration request. ``[1]`` the last
       FLASH_COMMAND write was refused, ``[4:2]`` its code, both cleared
       by the next accepted command. ``[15:8]`` the status byte of the last
       poll or status read. ``[16]`` a reconfiguration request is pending.
       ``[17]`` the image is confirmed. ``[18]`` the watchdog made the
       pending request.
   * - 0x07003
     - REBOOT
     - WO
     - none
     - ``[0]`` 1 makes a reconfiguration request, 0 does nothing.
   * - 0x07004
     - CONFIRM
     - WO
     - none
     - ``[0]`` 1 stops the watchdog for good, 0 does nothing. Accepted after
       the watchdog has made its request too, which it does not withdraw.
   * - 0x07010
     - MDIO_ACCESS
     - WO
     - none
     - Starts a management frame (``[26]`` write, ``[25:21]`` PHY,
       ``[20:16]`` register, ``[15:0]`` data). Answers ``err`` and starts
       nothing while a frame runs or ``eth_rst_n`` is low.
   * - 0x07011
     - MDIO_STATUS
     - RO
     - 0 (Ethernet reset)
     - ``[15:0]`` data of the last read frame, ``[16]`` busy from the
       access after the MDIO_ACCESS write until the frame's last clock has
       fallen, ``[17]`` the last read frame found its second turnaround bit
       at 1
   * - 0x07012
     - PHY_RESET
     - RW
     - 1 (Ethernet reset)
     - write ``[0]`` 1 (re)starts a 10 ms pulse on ``eth_rst_n``, 0 does
       nothing. Read ``[0]`` 1 while ``eth_rst_n`` is low.
   * - 0x07040-0x0707F
     - PAGE
     - RW
     - configuration (no reset)
     - page buffer. Answers ``err`` while FLASH_STATUS busy is 1.

An empty record has the marker, a valid CRC and zero event number, flags and
algorithm bits. Its bank bit repeats the last result's bank and its dead-time
bit shows the current dead time.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A host write to the active bank, or to either bank while a swap is
       pending
     - ``err``, the memory is unchanged. ERRORS bit 1 is not set. The check
       is made when the unit takes the request. The swap request is itself
       a bus write, and the bus holds one access at a time, so a menu write
       and a swap request never overlap.
   * - A swap request while one is pending
     - Acknowledged without ``err`` and ignored. The pending swap completes
       as before.
   * - A swap request and the start of a slot
     - The first event whose slot starts two or more core cycles after
       the store takes the CONTROL write uses the new bank, and every later
       one does too. The old bank becomes writable, and swap pending
       clears, at the third slot start after that event's. While the slot counter is not
       running a swap stays pending and neither bank is writable.
   * - A mask write against a read of a cleaned view (the hold rule)
     - Consumers of cleaned views only hold raw results, and every mask is
       applied at the reduction (``t = 88``). The store registers each
       engine's ``mask_wr`` and builds the reduction context from its flags
       at ``t = 86``, so a mask counts when it leaves its engine by
       ``t = 84`` (``t = 56`` for the clean context). A removal that the
       event's bank enables sets record bit 28 and ERRORS bit 0 when its
       mask is not in the clean context or not in the reduction context,
       which is built from the flags at ``t = 86`` and issued at
       ``t = 88``. That event's decisions are not to be used. A mask that leaves its engine after ``t = 84`` is
       applied to no event and is dropped when its tag's slot starts
       again.
   * - Two mask writes to one removal index for one event
     - The second mask replaces the first. Record bit 28 and ERRORS bit 2
       are set. Two engines that write the same index in the same cycle are
       flagged in the same way, and the higher-numbered engine's mask is
       kept.
   * - An EC0 (or a CONTROL clear) in the slot of an acquisition
     - The clear takes effect one core cycle after the EC0 toggle is seen
       in the core and wins over an acquisition in that same cycle. The
       first reduction after the clear that finds a good link acquires
       again, even within the same slot. A record already reduced keeps its
       acquired bit and event number.
   * - ERRORS write-one-to-clear in the cycle in which a new error is
       latched
     - The clear wins and that error is lost. The record bit of the event
       is still set.
   * - A counter read while a luminosity section ends
     - Reads return the previous complete section until the ended section
       has been drained into the counter blocks, about two output frames
       after its last frame. The readout bank then switches between two
       reads, and SECTIONS increments in the same cycle. A single read is
       one 32-bit value from one section, but the four counters of an
       algorithm can come from two sections. The host reads SECTIONS before
       and after a set of reads and repeats the set if it changed.
   * - A SLOT_PHASE write under traffic
     - The next slot marker comes at the new phase and restarts the slot
       counter off its count, which increments MARKER_ERRORS. Events around
       the change are disturbed. The event whose slot the marker cuts short
       loses its clean context or the turnaround objects of its last pass,
       so its record has bit 28 set and ERRORS bit 0 is set when it is
       reduced, and its decisions are not to be used. ``P`` is meant to be
       set before traffic (verification page, run sequence).
   * - A link CONTROL write while a sweep runs
     - The sweep starts again from setting 0. DELAYS then shows the
       settings as they are stepped.
   * - An access to a domain in reset or without a clock
     - Bounded ``err`` as in the access table above. A link without a
       clock is put in reset after 8 core cycles without a heartbeat edge,
       so no access waits for the 64-cycle timer unless a unit fails to
       answer.
   * - A spy read while the spy memory captures
     - The read returns the memory as it is. Events below COUNT never
       change until the next arm. A word of the event being captured can
       come from this packet, from a packet that was restarted, or from an
       earlier capture, and a word read in the very cycle in which it is
       written comes back old or new.
   * - An arm while a capture runs
     - The capture starts again: COUNT and done clear, ``N`` is taken
       from the write, an open packet is dropped and a status word that is
       still waiting is not written. The next header goes into event 0.
   * - A stop while a capture runs, and a trailer just before it
     - The capture ends at once and an open packet is dropped. A status
       word that is waiting for its 16 cycles is still written, so COUNT
       can rise by one after the stop.
   * - A playback load while playback runs
     - Allowed. Word ``w`` is read from the memory in slot cycle
       ``1 + 2w`` of the slot that plays it. A word written before that
       cycle is sent, a word written after it is sent the next time the
       event is played, and one written in that very cycle goes out old or
       new. The CRC flag is read in cycle 53.
   * - A PLAYBACK start while playback runs or is pending
     - The new ``N`` and mode apply at the first slot start two or more
       core cycles after the write, and playback starts again from event 0
       there. A pending stop is cancelled. The packet in progress is not
       cut.
   * - A PLAYBACK stop, or the end of a count, while a packet plays
     - The stream returns to live at the next slot start, after the played
       packet has finished at cycle 56, so no played packet is cut. A stop
       while a start is pending cancels the start.
   * - A switch between live and playback while a live packet is in
       progress
     - The live packet is cut at the slot start. Going into playback, the
       event read in that slot counts the link as late or without a trailer
       unless its trailer was already in. Coming back, a live packet whose
       header came before the switch is dropped and its event counts the
       link as late. ARRIVAL may show one wrong value until the next
       trailer, and every spy stamp is the packet's own (link page).
   * - A link reset or a loss of the link clock during playback
     - The stream, ``healthy`` and ARRIVAL carry on as before, live words
       are dropped, and STATUS shows the live link. If playback ends while
       the link is still in reset, the stream returns to live with the link
       not healthy.
   * - A link reset or a loss of the link clock during a capture
     - The open packet stays open until the next header after the link
       rejoins, which starts the event again. COUNT and the events below it
       are kept.
   * - A core reset
     - The stream returns to live and the capture stops. SPY and PLAYBACK
       read 0, so no spy event is valid. The memories, the status words and
       the CRC flags keep their contents. An access during the reset is
       answered as in Register access above.
   * - A PLAYBACK start while the slot counter is not running
     - The start stays pending until the first slot marker starts the
       counter, and event 0 is played in that first slot.
   * - A SLOT_PHASE write during playback
     - The marker restarts the slot counter, which cuts the packet being
       played. The next slot plays the following event, and the cut one is
       not repeated.
   * - A FLASH_COMMAND write (a read, say) while an erase or any other
       command runs
     - ``err``, refusal code 2, nothing reaches the flash. The running
       command goes on. The host waits for busy to clear and writes again.
   * - A PAGE access while a command runs
     - ``err``, the buffer is unchanged. FLASH_ADDRESS and the status
       registers can be accessed at any time.
   * - A REBOOT write while a program or erase runs
     - Accepted. The command runs to its end with its final poll. Every
       later FLASH_COMMAND write answers ``err`` with code 1. After 1 ms and
       once the master is idle, it polls until write in progress reads 0,
       and ``reconfig_n`` then falls.
   * - The watchdog expiring in the middle of an erase
     - As a REBOOT write, with FLASH_STATUS bit 18 set. The erase completes
       before ``reconfig_n`` falls.
   * - A CONFIRM write in the cycle in which the watchdog expires
     - The watchdog checks the confirmation first, so the write wins only
       if it is taken before the expiry cycle. In that cycle or later the
       request stands.
   * - Two reconfiguration requests, or a REBOOT write while one is pending
     - One request. The write is accepted and changes nothing.
   * - An Ethernet reset in the middle of a flash command
     - The command runs to its end (the master has no reset) and its busy
       and status byte are visible after the reset. FLASH_ADDRESS and the
       refusal code are cleared. A pending request is kept and goes ahead.
   * - An Ethernet reset in the middle of a management frame
     - The frame is cut, ``eth_mdc`` stays low and ``eth_mdio`` is
       released. ``eth_rst_n`` is low, and MDIO_STATUS is cleared.
   * - An MDIO_ACCESS write while a frame runs, or while ``eth_rst_n`` is
       low
     - ``err``, nothing starts. The running frame goes on.
   * - A PHY_RESET write during a management frame
     - The pulse starts at once and the frame goes on, so its read data are
       undefined.
