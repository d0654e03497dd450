I/O timing
==========

The board has five external interfaces with timing of their own. The input
and output links are source-synchronous LVDS at 480 Mb/s, the timing system
is a clock with one command bit per period, RGMII is source-synchronous DDR
at 125 MHz, and the configuration flash is a slow SPI bus. The constraints
give only the clock frequencies, so no tool checks pad-to-register or
register-to-pad timing against a budget. Each budget below is arithmetic
from the data sheets and from figures that we assume, and every assumed
figure is marked.

===============  =========  ==================================  =============  ==========
Interface        Rate       Capture                             Margin         Status
===============  =========  ==================================  =============  ==========
input links      480 Mb/s   DELAYF trained per pair, IDDRX2F    458 ps of eye  built
timing system    40 Mb/s    fabric flop on the machine clock    3.3 ns setup,  built
                                                                0.5 ns hold
output link      480 Mb/s   ODDRX1F, edge-aligned clock         1.38 ns eye    built
                                                                left for the
                                                                receiver
RGMII            125 MHz    PHY delays RX, FPGA delays TX       0.4 ns TX,     built
                 DDR        clock by 90 degrees                 0.6 ns RX
SPI flash        15.6 MHz   fabric flops, clock via USRMCLK     29.8 ns read   built
===============  =========  ==================================  =============  ==========

Input links
-----------

Each link has five data pairs and a forwarded 240 MHz clock, edge-aligned to
the data at the transmitter, so the unit interval is 2.083 ns. The clock
drives the edge clock directly and no PLL shifts it. Each data pair passes a
DELAYF of 128 settings of 25 ps (3.2 ns, 1.54 UI) before its IDDRX2F, and
the alignment sweep puts every pair in the middle of its own eye (link
page). The static phase between clock and data, and the skew between pairs,
therefore cost nothing as long as the eye is wide enough. What the budget
must cover is what the training cannot see: jitter, the receiver's own
window and the drift after training.

==============================================  =======  ===========================
Item                                            ps       Source
==============================================  =======  ===========================
unit interval                                   2,083    480 Mb/s
transmitter jitter, peak to peak                300      assumed
interconnect ISI and crosstalk                  200      assumed
forwarded clock duty-cycle error                100      assumed
receiver sampling window (setup plus hold)      688      technical note, see below
DELAYF step (centring to within one setting)    25       link page
drift of data against clock after training      312      assumed, 0.15 UI
eye left around the sampling point              458      ±229 ps
==============================================  =======  ===========================

The receiver window is taken from the "ECP5 and ECP5-5G High-Speed I/O
Interface" technical note, section Receive Aligned Interface, whose example
for a GDDRX2 aligned receiver at 400 MHz requires data valid from 0.281 ns to
0.969 ns after the clock edge. That example is for the fastest interface
speed. We assume that speed grade 7 at a 240 MHz edge clock needs no wider a
window, and we have not confirmed the grade-7 entry of the external switching
characteristics table of the "ECP5 and ECP5-5G Family Data Sheet". The
window also holds the static clock-tree uncertainty, which the training
removes, so the figure is pessimistic. The drift of 0.15 UI is the figure
that the link unit testbench applies. The receiver does not re-centre while
it is aligned, so drift must stay inside the margin.

Skew between the pairs of one link is absorbed by each pair's delay and bit
phase and, at the word boundary, by a one-cycle delay of early pairs. The
receiver is built for up to one bit time of pair-to-pair skew at the pins
(link page). The top-level testbench uses up to 0.3 UI per pair and the link
unit testbench up to one bit time. The 25 ps step is the link page's figure
and was not checked against the data sheet.

Timing-system clock and command
-------------------------------

``ttc_clk`` drives the core PLL, whose feedback output is the machine clock
on the global network. The PLL lines the machine clock up with its reference
at CLKFB, so the machine clock at a flop follows the ``ttc_clk`` edge at the
pins by the input buffer and the route to CLKI, less what the feedback route
cancels. ``ttc_cmd`` is captured by a fabric flop on the machine clock one
period after the sender launched it.

=============================================  ==================  =======
Item                                           Value               Source
=============================================  ==================  =======
period                                         25 ns               40 MHz
machine clock at the flop, from the pin edge   -0.5 to +2.5 ns     assumed
pad to flop, ``ttc_cmd``                       1.0 to 6.0 ns       assumed
flop setup, hold                               0.2 ns, 0 ns        assumed
=============================================  ==================  =======

With ``x`` the time after the ``ttc_clk`` rising edge at which the command
bit changes at the pins, setup at the next edge needs
``x + 6.0 + 0.2 <= 25 - 0.5``, so ``x <= 18.3`` ns, and hold at the edge that
launched it needs ``x + 1.0 >= 2.5``, so ``x >= 1.5`` ns. We ask the timing
system to change the command bit between 2 ns and 15 ns after the rising
edge of ``ttc_clk`` at our pins, cable skew between the two pairs included.
That leaves 0.5 ns of hold margin and 3.3 ns of setup margin. The testbench
changes it 5 ns after the edge.

Routed, nextpnr's final report gives 4.23 to 5.03 ns from the ``ttc_cmd``
input cell to the command flip-flop on the routed seeds of run record 26,
all of it routing, since the flip-flop sits with machine timing in the
lower left (X12 to X17, Y71 to Y80) and the pin at X0, Y14. nextpnr starts
the path at the input cell's output and has no delay for the LVDS input
buffer itself, so the assumed 6.0 ns holds only if the buffer takes at most
0.97 ns, which was not read from the data sheet. With a 2 ns buffer the
setup margin would fall from 3.3 ns to 2.3 ns, and the hold side, whose
1.0 ns lower end nextpnr does not report, would only gain.

Output link
-----------

Both data pairs and the forwarded clock leave through ``ODDRX1F`` on the
240 MHz serializer clock, in bank 6 on true LVDS drivers. The clock register
sends 1 then 0, so the clock rises at the start of every even bit and is
edge-aligned with the data at the pins, as on the input links. The receiver
at the far end must centre its own sampling point, as ours does.

=============================================  =======  =======================
Item                                           ps       Source
=============================================  =======  =======================
unit interval                                  2,083    480 Mb/s
clock-to-data skew at the pins, ±200           400      assumed
PLL output jitter, peak to peak                150      assumed
duty-cycle and edge-rate distortion            100      assumed
board mismatch between the pairs               50       assumed
eye left at the far receiver's pins            1,383
=============================================  =======  =======================

The skew is assumed a little wider than the ±160 ps that the High-Speed I/O
Interface technical note, section DDR Clock to Out Constraints for Transmit
Interfaces, gives as its example for a GDDRX2 aligned transmitter at
400 MHz. The data sheet's own GDDRX1 figures were not found: the public
documentation that we could search holds the technical note, whose
examples give only the X2 interfaces at their 400 MHz maximum, but not the
data sheet's switching tables. The same holds
for the DDRX1 output rating of speed grade 7, which we assume to be 500 Mb/s
(250 MHz). The link runs at 480 Mb/s, 96% of that, so this assumed rating
must be confirmed from the data sheet's external switching characteristics
before a release.

Inside the device the 120 MHz frame logic feeds the 240 MHz stage in front of
the ``ODDRX1F`` through a related-clock path of half a frame cycle (4.17 ns),
which nextpnr checks as part of the serializer clock. The run record "First
flow run of gt_top, without the core" reports 414.77 MHz for that clock
against 240 MHz.

RGMII
-----

The host port follows this budget (``eth_rgmii_rx``, ``eth_rgmii_tx``).
The Ethernet PLL makes the 125 MHz clock and a copy delayed by 90 degrees
(2 ns). Transmit data and ``eth_tx_ctl`` leave from DDR output registers on
the first, and ``eth_txc`` from an ``ODDRX1F`` on the copy, so the clock sits
in the middle of the data at our pins and the PHY's transmit delay must be
off. A PHY that keeps its own delay on would move the clock onto the next
data edge. On receive the PHY adds its delay (RGMII-ID), so ``eth_rxc``
arrives centred, and the data are captured by DDR input registers on the
``eth_rxc`` primary clock. Each data input and ``eth_rx_ctl`` passes a DELAYG
in SCLK_CENTERED mode on its way to the register, which makes up for the
insertion delay of the clock tree, and ``make synth`` fails a netlist in
which one of them does not (``scripts/check_rgmii_capture.py``). nextpnr
writes the mode as the fixed setting 39 of the input delay (``DEL_VALUE``
0100111 in the configuration, about 1 ns at the nominal step of 25 ps). The figures required at each end are those of the RGMII
specification, version 2.0, timing parameters table: TsetupT and TholdT of at
least 1.2 ns at a transmitter with internal delay, TsetupR and TholdR of at
least 1.0 ns at a receiver, a clock period of 7.2 to 8.8 ns and a duty cycle
of 45% to 55%.

=============================================  ================  ===========
Transmit, at the PHY pins                      Setup and hold    Source
=============================================  ================  ===========
quarter period                                 2.0 ns each       8 ns
PLL phase error between the two outputs        -0.15 ns          assumed
skew between the two global clocks at the IO   -0.2 ns           assumed
output buffer mismatch                         -0.15 ns          assumed
board mismatch                                 -0.1 ns           assumed
left                                           1.4 ns            PHY needs 1.0
=============================================  ================  ===========

=============================================  ================  ===========
Receive, at the FPGA registers                 Setup and hold    Source
=============================================  ================  ===========
from the PHY with internal delay               1.2 ns each       RGMII 2.0
board mismatch                                 -0.1 ns           assumed
clock tree insertion left by the DELAYG        0 ns              assumed
register window of the centred DDR input       0.5 ns each       assumed
margin                                         0.6 ns each
=============================================  ================  ===========

The receive window of a centred GDDRX1 input and what the SCLK_CENTERED
delay leaves of the clock insertion were not read from the data sheet.
nextpnr does not time this path. The receive clock crosses into the Ethernet clock in the host port.

SPI flash
---------

The flash sits on the configuration balls of bank 8 at 3.3 V, and its clock
reaches the MCLK ball through ``USRMCLK``. The SPI master (host page) runs
SPI mode 0 from the Ethernet clock divided by 8, a 64 ns bit, with clock,
chip select and data launched by Ethernet-domain flops. It registers read
data 56 ns after the launch of a falling clock edge, one Ethernet cycle
before the next falling edge, and the flash holds its output until after
that edge. The delay through ``USRMCLK`` is not reported by nextpnr,
and the flash part is not chosen, so the figures below are assumed.

=============================================  ===========  =======
Read, from the falling edge launch             Value        Source
=============================================  ===========  =======
flop to MCLK ball through ``USRMCLK``          2 to 10 ns   assumed
flash clock to output valid (tCLQV)            8 ns         assumed
``flash_miso`` ball to flop                    1 to 5 ns    assumed
flop setup                                     0.2 ns       assumed
sum, worst case                                23.2 ns
sample point                                   56 ns
margin                                         32.8 ns
=============================================  ===========  =======

With these figures the read would also work at twice the clock. On write,
``flash_mosi`` leaves 2 to 5 ns after its launch (assumed). Every bit but
the first of a byte is launched with the falling clock edge, so at the pins
it changes between 8 ns before and 3 ns after that edge. That gives 29 ns of
setup before the next rising edge and 24 ns of hold after the previous one.
The first bit of each byte is launched 32 ns before the byte's first rising
edge, inside the ten-cycle low phase, which gives the same 29 ns of setup
and at least 72 ns of hold. The assumed flash requirement is 2 ns setup and
3 ns hold. Chip select has the same half
period of margin. These figures must be checked against the flash that the
board carries.

Routed (run record 26), the largest delay from any input cell into the
Ethernet domain is ``flash_miso``'s, 7.12 to 7.97 ns, above the assumed 5 ns,
because the flash master sits with the host port at the top edge and its
pins are on bank 8 at the bottom. That makes the worst-case sum 26.17 ns and
leaves 29.8 ns before the sample point, less the input buffer, which nextpnr
does not model. The largest delay from an Ethernet-domain flop to an output
cell is ``flash_cs_n`` or ``flash_mosi``, 8.48 to 9.24 ns, so at the pins
``flash_mosi`` changes up to 7.24 ns after the falling clock edge, which
leaves 24.8 ns of setup before the next rising edge (the first bit of a
byte keeps the same setup); the hold side keeps its
24 ns, since nextpnr does not report the shortest delays.
