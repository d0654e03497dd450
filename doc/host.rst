Host port and configuration flash
=================================

The host reaches the board over gigabit Ethernet (RGMII on the top banks) with
a UDP register protocol. The Ethernet domain runs from the local 25 MHz
oscillator, so the host can read status, update the configuration flash,
reboot the board and manage the PHY while the machine clock is absent. The
host port (``host_port``) carries the register protocol, and its board
control unit (``board_ctrl``) holds the flash master, the reconfiguration
request, the confirmation watchdog and the PHY management in the Ethernet
domain.

How the port works
------------------

Received frames go through a 2 KB buffer in block RAM. The receiver writes a
frame there in the PHY's clock domain and checks its FCS. A good frame is
handed to the protocol engine in the Ethernet domain, which answers ARP,
checks the IPv4 and UDP headers and runs the register protocol. Each register
access crosses into the core domain, and the reply is built in a second 2 KB
buffer and sent by the transmitter. Only one frame is handled at a time.
Frames that arrive while the engine still holds the receive buffer are
dropped, and the host's resend covers them.

==================  ==========  ===============================================
Module              Domain      Job
==================  ==========  ===============================================
``eth_rgmii_rx``    RGMII RX    IDDRX1F capture, preamble and SFD, FCS check,
                                receive buffer
``host_engine``     Ethernet    ARP, IPv4, UDP, register protocol, transmit
                                buffer, Ethernet side of the bus crossing
``eth_rgmii_tx``    Ethernet    preamble, padding, FCS, ODDRX1F output
``host_port``       core        core side of the bus crossing (``bus_req``)
``board_ctrl``      Ethernet    board registers, reconfiguration request,
                                confirmation watchdog, PHY reset
``spi_flash``       Ethernet    SPI flash master on ``USRMCLK``, status polls
``mdio_master``     Ethernet    clause 22 management frames on ``eth_mdc``
                                and ``eth_mdio``
``eth_crc32``       any         CRC-32 of one byte
==================  ==========  ===============================================

RGMII
~~~~~

Both directions run at 125 MHz with one byte per clock, the low nibble on
the rising edge. On receive, ``eth_rxc`` (PCLKT1_0) clocks five IDDRX1F
cells directly, and each of ``eth_rxd`` and ``eth_rx_ctl`` reaches its cell
through a DELAYG in SCLK_CENTERED mode, which makes up for the clock tree.
We rely on the PHY's internal receive delay to centre the data on the
clock, so the PHY must be strapped with its RX delay on. On
transmit, data and ``eth_tx_ctl`` leave through ODDRX1F cells on ``eth_clk``,
and ``eth_txc`` comes from an ODDRX1F on ``eth_clk90``, the Ethernet PLL's
copy a quarter period (2 ns) later. The PHY's internal TX delay must
therefore be off. The PHY management pins and ``eth_rst_n`` belong to the
board control unit (below).

A received frame is kept when it has a good FCS, no receive error, at least
64 bytes including the FCS, and fits the 2047-byte buffer. The transmitter
pads every frame to 60 bytes before the FCS and leaves 12 idle bytes after
it.

Addresses
~~~~~~~~~

The board's addresses are parameters of ``host_port``. A real board would
take them from a register or from switches.

===========  =====================  ===================
Parameter    Value                  Meaning
===========  =====================  ===================
BOARD_MAC    ``02:00:00:47:54:01``  locally administered
BOARD_IP     ``192.168.10.2``
BOARD_PORT   18260 (``0x4754``)     UDP port
===========  =====================  ===================

The board answers an ARP request (broadcast or to its MAC) whose target is
its IP address. It accepts an IPv4 frame to its MAC and IP only with a
20-byte header, a good header checksum, no fragmentation, protocol UDP, its
port as destination, and lengths that agree with each other and with the
frame. The UDP checksum is not checked, and replies carry none (zero), which
IPv4 allows. Every other frame is dropped without an answer. A reply goes to
the MAC, IP and port that the request came from.

Register protocol
-----------------

Packet format
~~~~~~~~~~~~~

Every field is big-endian. A request is the UDP payload below, followed by
its accesses.

======  =====  ===========================================================
Offset  Bytes  Request field
======  =====  ===========================================================
0       2      session
2       2      sequence number
4       2      number of accesses ``n``, 0 to 128
6       2      zero
8       8 n    accesses
======  =====  ===========================================================

=================  =====  =================================================
Access word        Bits   Meaning
=================  =====  =================================================
first word         31     write
first word         19:0   register word address
second word        31:0   write data, ignored for a read
=================  =====  =================================================

A request whose payload is shorter than 8 + 8n bytes, or whose ``n`` is
above 128, is dropped without an answer. Bytes after the ``n`` accesses are
ignored, and so are the zero field and bits 30:20 of an access's first
word.

A reply has a 12-byte header and one 8-byte record per access, in request
order.

======  =====  ===========================================================
Offset  Bytes  Reply field
======  =====  ===========================================================
0       2      the board's session
2       2      the board's last sequence number
4       2      session of the request, echoed
6       2      sequence number of the request, echoed
8       1      status (below)
9       1      zero
10      2      number of records, ``n`` for done and timed out, 0 otherwise
12      8 n    records
======  =====  ===========================================================

=================  =====  =================================================
Record word        Bits   Meaning
=================  =====  =================================================
first word         31     error: the bus answered ``err``, or the access
                          timed out
first word         30     timed out (the bus did not answer, or the access
                          was never issued)
first word         29     write, echoed
first word         19:0   address, echoed
second word        31:0   read data, zero for a write or an error
=================  =====  =================================================

======  ============  ==================================================
Status  Name          Sent when
======  ============  ==================================================
0       done          every access was answered by the bus
1       timed out     the request's timer ran out
2       rejected      the sequence number is neither the last nor the
                      last plus one
3       new session   the request carries another session
======  ============  ==================================================

For example, a request in session ``0x1bfa`` with sequence number 5 that
writes ``0x66666666`` to word ``0x015`` and then reads word ``0x016``
carries the payload ``1bfa 0005 0002 0000 8000 0015 6666 6666 0000 0016 0000
0000``. Its reply starts ``1bfa 0005 1bfa 0005 00 00 0002`` and holds the
records ``2000 0015 0000 0000`` and ``0000 0016`` followed by the read value.

Sequence rules
~~~~~~~~~~~~~~

The board keeps one request in flight and one stored reply.

=============================================  ================================
Request                                        Board action
=============================================  ================================
current session, last executed plus one        carried out, reply stored and
                                               sent
current session, equal to the last executed    stored reply sent again, not
                                               carried out again
current session, 0 (the last) before anything  rejected reply, not carried out
has been carried out in it
current session, any other number              rejected reply, not carried out
another session                                new-session reply, not carried
                                               out
=============================================  ================================

The error replies carry the board's session and last sequence number and
echo the request's own session and sequence number. "Anything else is new"
is not allowed. With a single stored reply it would carry out a late
duplicate of an old request, for example a bank swap, a second time.
Sequence numbers wrap from 65535 to 0. A copy of the request in flight that
arrives while its accesses are still running is dropped with the rest of the
traffic, which the model's rule "nothing while its access is still open"
allows.

A reset of the Ethernet domain sets the last sequence number to 0, clears
the stored reply, and takes a new session number from a 16-bit counter on
``eth_clk`` that is never reset. The counter value at the last cycle of the
reset is used, and a value of 0 is replaced by 1, so a host can use session
0 for its first request and learn the session from the new-session reply. A
host adopts a new session only from a new-session reply that echoes its own
current session and sequence number, and then goes on from the board's last
number plus one. After power-up the draw depends only on when the Ethernet
PLL locks, so two power cycles can give the same session. No message of the
earlier session is still in the network by then.

Register accesses
~~~~~~~~~~~~~~~~~

The accesses of a request run one at a time, in request order. Word
addresses 0x07000 to 0x070FF belong to the board control unit, and the
engine answers them itself on a local bus in the Ethernet domain, with the
bus protocol of the register map page. They never reach the core, so they
work while the core has no clock. Every other access goes to the register
bus of the core domain. For those, the engine sets the address, direction and data and
flips a request toggle. The core side sees the toggle after two flops, copies
the access into ``bus_req`` and holds it until the bus acknowledges (the bus
protocol of the register map page). It then stores ``rdata`` and ``err`` and
flips an answer toggle back. Both toggles and the core side's copy of the
request toggle are never reset, so a reset on either side cannot start an
access of its own. The engine issues a new access only when the two toggles
agree, which means that the previous access has finished.

While the core is in reset, the core side answers in place of the bus. The
outcomes, with the core clock running or stopped, are on the interface page
(register access).

Accesses to a stopped domain
----------------------------

A register access is carried into the unit's own clock domain. When that
domain has no clock or is in reset, the access cannot complete. The register
decoder therefore ends every access after 64 core cycles with an error, and
the host port ends every request after 1 ms of Ethernet time (125,000
cycles, counted from the request's first access) with an error for each
access that was not answered. Those records have both the error and the
timed-out bits set, the open access as well as the ones after it, which are
never issued. The reply status is then timed out.

The host port cancels the open access by leaving the waiting state before it
answers. A completion that arrives later only brings the two toggles back
into agreement, and its data are never read. The next access waits for that,
so a late answer can never be taken for the answer to a newer access. A write
that was cancelled may still have been carried out in the unit, which the
timed-out bit states. The host reads the register back to find out.

Timing and size
---------------

The port was synthesized alone (``make synth`` in ``tests/unit/host/``) and
placed on its real pins with the two PLLs and a 16-word register file on the
bus (``make timing``), with every clock constrained a third over its
frequency. The figures are of commit ``4141a16`` and include the board
control unit and the buffers with output registers. Seed 2 was not run on
that commit. Before the two were combined, the port reached 156.4 and
156.5 MHz without the board control unit (``runs/host-2.md``) and 148.0
and 147.4 MHz with it but without the buffer changes (``runs/host-1.md``).

======================  =========
Resource                host_port
======================  =========
LUT4                    1,916
CCU2C (carry, 2 LUTs)   258
flip-flops              1,910
DP16KD                  2
TRELLIS_DPR16X4         32
IDDRX1F, ODDRX1F        5, 6
DELAYG                  5
======================  =========

=========  =========  ============  ===========  ===========
Clock      Frequency  Target        Seed 1       Seed 2
=========  =========  ============  ===========  ===========

The Ethernet clock meets 125 MHz but not the third over it. Its slowest paths
are the transmitter's byte count (6.8 ns on seed 1), the flash master's byte
index into its byte mux (6.8 ns on seed 2, most of it routing), the mux that
picks a reply header byte and the block RAM reads, whose clock-to-output is
5.05 ns because Yosys maps the buffers with ``REGMODE = NOREG``. The page
buffer of the board control unit sits in LUT RAM with a registered port for
the same reason. Instantiating DP16KD with its output register, and
splitting the header mux over two cycles, are the next steps. The
crossings between ``eth_rxc``, ``eth_clk`` and ``core_clk`` go through the
toggles above, with the data held stable while the toggle travels, and nextpnr
reports them at 4.3 ns or less.
=======
eth_clk    125 MHz    166.7 MHz     157.2 MHz    not run
eth_rxc    125 MHz    166.7 MHz     196.9 MHz    not run
core_clk   70 MHz     93.3 MHz      271.5 MHz    not run
=========  =========  ============  ===========  ===========

The page buffer of the board control unit sits in LUT RAM with a registered
port, and both frame buffers are DP16KD cells instantiated with the read port's
output register (``byte_buffer``), because Yosys maps an inferred buffer
with ``REGMODE = NOREG`` and its clock-to-output of 5.05 ns then takes most
of a cycle. A byte still arrives two cycles after its address. The reply
header byte is picked in two register stages, first one byte in each group
of eight and then the group, and the IP header checksum is folded in a
stage of its own before the compare.

The Ethernet clock meets 125 MHz but not the third over it. Its slowest
paths are now spread over the transmitter's byte counter, the clock enables
of the bus request (``xfer_req``) and the length check, each about 6.4 ns.
The crossings between ``eth_rxc``, ``eth_clk`` and ``core_clk`` go through
the toggles above, with the data held stable while the toggle travels, and
nextpnr reports them at 4.3 ns or less.

Verification
------------

``make test`` in ``tests/unit/host/`` runs the testbench ``tb_host_port``
in Verilator. Its host model builds frames from this page, sends them on
``eth_rxd`` and ``eth_rx_ctl`` with a receive clock 125 ppm off the board's,
and receives the replies on ``eth_txd`` and ``eth_txc``, checking preamble,
FCS, the IPv4 header checksum and every length. A register responder on
``reg_req`` answers after 0 to 4 cycles, keeps plain registers at words
``0x000`` to ``0x0FF``, never answers word ``0x100`` until the test releases
it, answers word ``0x101`` after 300 cycles, and answers ``err`` elsewhere.
It also flags any change of ``reg_req`` before its acknowledge.

=============================  =========================================  ======
Case                           Expected                                   Result
=============================  =========================================  ======
ARP request for the board      reply with the board's MAC, none for       pass
                               another IP
first request, session 0       new session, last 0, not carried out       pass
writes and reads               data read back, ``err`` for an unmapped    pass
                               word
lost reply, resend twice       identical stored reply, one write          pass
out of sequence, old number    rejected, board session and last number,   pass
                               not carried out
bad FCS                        no reply, not carried out, the good copy   pass
                               then carried out
responder never answers        timed-out reply 1.0026 ms after the        pass
                               request, the next access not issued
late answer after timeout      the next request reads correct data        pass
core reset during an access    ``err`` for the open access, the next      pass
                               request correct
Ethernet reset                 new session differs, old request not       pass
                               carried out
=============================  =========================================  ======

``make fail-demo`` runs the same test with one planted wrong read value and
passes only when the test reports it. Not covered here: a request that
reaches the bus in the first core cycle after a core reset, the top-level
testbench driving the port through its pins, and a real PHY.

``make bringup`` in the same folder drives ``board_ctrl`` alone on its local
bus, with short timers and a plain flash responder that reports write in
progress for three polls after each erase or program. It checks one erase,
an 8-byte program, a 6-byte read, the five refusal codes, a management read
without a PHY, the PHY reset pulse, a REBOOT request and the watchdog of an
unconfirmed and a confirmed unit. It is a bring-up check, not the unit's
testbench. That testbench, with a flash model whose erase and program take
time and an MDIO PHY model, and the top-level cases for the board control
range are still to be written from the configuration flash section below.
The check was seen failing once on a program that sent each page word's
first byte one word late.

Configuration flash
-------------------

The flash is a 128 Mbit SPI NOR part with 64 KB erase blocks and 256-byte
pages. It follows the dual-boot layout of the technical note "LatticeECP3,
LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot Feature", as
``ecpmulti`` writes it with ``--golden`` and ``--goldenaddr``.

=====================  ====================  =====================================
Region                 Bytes                 Contents
=====================  ====================  =====================================
update                 0x000000-0x3FFFFF     update image, written in the field
golden                 0x400000-0xFEFFFF     golden image, written once at
                                             installation
jump block             0xFF0000-0xFFFFFF     jump command at 0xFFFF00
=====================  ====================  =====================================

``ecpmulti`` starts each image 256 bytes into its region, after a pad of
0xFF bytes, so the update image's bit file begins at 0x000100 and the golden
image's at 0x400100. ``ecpmulti`` writes the images uncompressed, and an
uncompressed LFE5U-85 bit file takes 1,927,721 bytes whatever the design, so
the 4 MB update region holds one with 2.2 MB to spare.

=================  =============  ==================================================
Parameter          Value          Meaning
=================  =============  ==================================================
GOLDEN_ADDRESS     0x400000       first byte of the golden region, a multiple of
                                  64 KB because the boot address counts 64 KB
                                  blocks. Every byte from here to the top of the
                                  flash is protected.
=================  =============  ==================================================

At configuration the device loads the image at address 0. When that image
fails its CRC or is erased, the configuration logic follows the jump command
and loads the golden image. ``ecppack --bootaddr`` alone only sets the address
that the next reconfiguration request loads and gives no fallback, so we use
it only for that. ``ecpmulti`` writes the update image with the golden
address as its boot address, so a reconfiguration request from a running
update image loads the golden image, and the golden image with boot address
0, so a request from the golden image loads the update again.

Board control unit
~~~~~~~~~~~~~~~~~~

``board_ctrl`` answers the local bus of the engine and holds the page
buffer, the flash master (``spi_flash``), the reconfiguration request, the
watchdog, the PHY reset and the management master (``mdio_master``). The
registers are on the register map page. A typical update goes like this:

#. Write FLASH_ADDRESS with the first block of the update region and
   FLASH_COMMAND with opcode 0xD8, then read FLASH_STATUS until busy is
   clear. Repeat for every block of the new image.
#. For each 256-byte page, write the 64 words of PAGE, then FLASH_ADDRESS,
   then FLASH_COMMAND with opcode 0x02 and count 256, and wait for busy to
   clear.
#. Read the image back page by page with opcode 0x03 and compare it.
#. Write REBOOT. The board loads the new image about 1 ms later, and the
   host confirms it through CONFIRM once it answers.

SPI master
~~~~~~~~~~

The master drives the flash clock through ``USRMCLK`` onto the MCLK ball in
SPI mode 0, most significant bit first, at ``eth_clk`` divided by 8. The
clock is high for four ``eth_clk`` cycles per bit and low for at least four.
Before the first bit of each byte the low half lasts ten cycles while the
master fetches the byte, so a byte takes 70 cycles (560 ns) and the clock
averages 14.3 MHz. ``flash_mosi`` changes when the clock falls, except for
the first bit of each byte, which changes four cycles (32 ns) before the
byte's first rising edge, inside the low phase before it. The master
registers ``flash_miso`` one ``eth_clk`` cycle before the clock falls, at
least 56 ns after the falling edge on which the flash shifted the bit out.
``flash_cs_n`` falls 104 ns before the first rising edge, rises 40 ns after
the last falling edge, and stays high for at least 16 cycles (128 ns)
between two commands. ``flash_wp_n`` and ``flash_hold_n`` are always high.
The addresses are three bytes.

A command written to FLASH_COMMAND becomes one of these sequences. A poll
reads the status register (0x05 and one byte in) again and again until its
bit 0, write in progress, reads 0. Every sequence but a status read starts
with a poll, because a flash that is still erasing ignores other commands,
for example after an Ethernet reset of the host side.

=======  ============  =========================================================
Opcode   Command       SPI sequence
=======  ============  =========================================================
0x03     read          poll, then 0x03, address, ``count`` bytes into PAGE
0x02     page program  poll, 0x06 (write enable), then 0x02, address, ``count``
                       bytes from PAGE, then poll until the program has ended
0xD8     block erase   poll, 0x06, then 0xD8 and address, then poll until the
                       64 KB block is erased
0x05     status read   0x05, one byte in, no poll
=======  ============  =========================================================

Busy is set from the write of FLASH_COMMAND until 128 ns after
``flash_cs_n`` has risen at the end of the sequence, so a program or erase
stays busy until the flash itself has finished. The status byte of the last
poll or status read is kept in FLASH_STATUS. A read fills PAGE from byte 0,
with the byte at the lowest flash address in bits 31:24 of word 0. Bytes of
the last word beyond ``count`` read as 0, and the words after it are
unchanged. A program takes its bytes from PAGE in the same order.

Refusals
~~~~~~~~

A FLASH_COMMAND write that is refused answers ``err``, sends nothing to the
flash and records its reason in FLASH_STATUS. Where several reasons apply,
the first in the table is recorded.

====  ===================  =====================================================
Code  Reason               Refused when
====  ===================  =====================================================
1     request pending      a reconfiguration request is pending (any opcode)
2     busy                 the previous command is still running
3     opcode               the opcode is none of 0x03, 0x02, 0xD8 and 0x05.
                           Chip erase (0xC7, 0x60), status register writes
                           (0x01, 0x31, 0x11), 4 KB erase (0x20) and a bare
                           write enable (0x06) are all refused this way.
4     protected            a program or erase whose address is at or above
                           GOLDEN_ADDRESS, which covers the golden image and
                           the jump block
5     page crossing        a program whose bytes do not all fall in one
                           256-byte page (the low address byte plus ``count``
                           is above 256)
====  ===================  =====================================================

Because the golden address and the jump block are 64 KB aligned, checking
the address alone decides whether an erased block or a programmed page
touches them. Reads are never refused for their address.

Reconfiguration requests
~~~~~~~~~~~~~~~~~~~~~~~~

A reconfiguration request (the ``reconfig_n`` pin, driving PROGRAMN) comes
from a REBOOT write or from the watchdog. It is held until the SPI master
has read the flash status register as idle (write in progress cleared).
A flash in the middle of a block erase ignores reads for up to seconds, so
a request sent at once could leave the configuration logic with neither the
golden image nor the jump command, and the board unconfigured in a crate
that nobody can reach.

A request is pending from the cycle in which it is made. From then on every
FLASH_COMMAND write is refused (code 1), so no further erase or program
starts. A command that is already running ends as usual, including its
final poll. REBOOT_DELAY_CYCLES (125,000, 1 ms) after the request, and once
the master is idle, the master polls the status register until write in
progress reads 0, and ``reconfig_n`` then falls and stays low. The delay lets
the reply to the REBOOT write leave the board first. The device then clears
its fabric, which releases the pin to the board's pull-up on PROGRAMN, and
loads the image at the running image's boot address.

A pending request cannot be withdrawn. A second request, from either source,
changes nothing. A flash whose write in progress bit never clears holds the
request for ever, and the board keeps its running image. We prefer that to
reconfiguring from a flash in an unknown state.

Confirmation watchdog
~~~~~~~~~~~~~~~~~~~~~

A new image that configures but never hears from the host is caught by a
watchdog that counts ``eth_clk`` cycles, which the Ethernet PLL derives from
the local oscillator. It starts at configuration and makes a reconfiguration
request after WATCHDOG_CYCLES (7,500,000,000, 60 s) unless the host has
written CONFIRM before then. A confirmed image is never requested to reboot
by the watchdog. The request goes through the same hold as a REBOOT write.
The parameter is there so that testbenches can shorten the time.

The watchdog runs in every image. In the update image the request loads the
golden image. In the golden image it loads the update image again, so a
board that nobody confirms alternates between the two every 60 s or so, and
the host can confirm whichever answers. Which steps of this sequence need a
real board (the fallback on a corrupted image, the jump, the erase timing of
the flash) is stated in the known issues. None of them has been run here.

PHY management and reset
~~~~~~~~~~~~~~~~~~~~~~~~

The management master sends clause 22 frames of IEEE 802.3 on ``eth_mdc``
and ``eth_mdio``. A frame is 32 preamble ones, start 01, opcode (01 write, 10
read), PHY address, register address, turnaround and 16 data bits, most
significant bit first. ``eth_mdc`` runs only during a frame, at 1.953 MHz
(``eth_clk`` divided by 64, 32 cycles low and 32 high), and idles low. The
master drives ``eth_mdio`` when the clock falls and takes the PHY's bits in
the last cycle before the clock rises, 504 ns after the previous rising edge.
It drives its own bits push-pull and releases the pin from the first
turnaround bit of a read to the end of the frame, and between frames. The
pin has a pull-up. A read whose second turnaround bit reads 1 (no PHY drove
it) sets the no-answer flag.

``eth_rst_n`` is low during the Ethernet reset and for PHY_RESET_CYCLES
(1,250,000, 10 ms) after it ends, and for the same time after a PHY_RESET
write. A PHY_RESET write while the pulse runs starts the time again.
MDIO_ACCESS writes are refused while ``eth_rst_n`` is low. Note that a PHY
reset drops the link, so the reply to the PHY_RESET write is usually lost.
The host resends the request and gets the stored reply, and the write is not
carried out twice.

Resets
~~~~~~

The flash master, the reconfiguration request and the watchdog have no
reset. They start at configuration and run through an Ethernet reset, so
that an update image that resets its own Ethernet domain for ever still falls
back to the golden image. The register side and the management master are
cleared by the Ethernet reset.

====================================  =============================================
Part                                  Ethernet reset
====================================  =============================================
erase, program or read that is        runs to its end, including its poll. Busy
running                               and the status byte show it after the reset.
pending reconfiguration request       kept. Its poll and ``reconfig_n`` go ahead
                                      even while the reset lasts.
watchdog count and confirmation       kept
FLASH_ADDRESS, refusal code           cleared
PAGE                                  kept (memory without reset)
management frame that is running      cut. ``eth_mdc`` low, ``eth_mdio``
                                      released, MDIO_STATUS cleared. The PHY
                                      drops the partial frame and finds the
                                      next one by its preamble.
``eth_rst_n``                         low, then 10 ms more after the reset ends
====================================  =============================================

Building the flash layout
~~~~~~~~~~~~~~~~~~~~~~~~~

``make flash`` writes ``build/flash/layout.bin``, the full 16 MB of the
flash, from two bit files (``UPDATE`` and ``GOLDEN``, by default two images
packed from the pin check design with USERCODE 0x00000001 and 0x00000002).
The ``ecpmulti`` of the installed Trellis insists on one ``--address`` per
image besides the golden one, so it cannot write the layout in one call.
We call it twice:

#. ``--input UPDATE --input GOLDEN --address 0x400000`` places the two
   images and sets their boot addresses (0x40 blocks for the update, 0 for
   the golden image).
#. The same two images with ``--golden GOLDEN --goldenaddr 0x400000`` and a
   third copy at 0x800000 give the jump command at 0xFFFF00.

The layout is the first output, padded with 0xFF, followed by the jump
command from the second. ``scripts/check_flash_layout.py`` then checks it:

* the file is 16 MB, and every byte outside the two images and the jump
  command is 0xFF,
* each image starts 256 bytes into its region, with the bit file header and
  the preamble ``FF FF BD B3``, and ends inside its region,
* the boot address that ``ecpunpack`` reads from the update image is the
  golden address, and the golden image's is 0,
* the jump command at 0xFFFF00 carries the preamble and a jump (0x7E
  followed by 0x03 and a 24-bit address) to the golden address.

``make flash-bad`` writes two broken copies (the golden image moved by
64 KB, and a jump to 0x410000) and passes only when the check rejects both.
