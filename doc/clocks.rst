Clocks and resets
=================

Three PLLs make every fabric clock except the link clocks. The timing
system's 40 MHz clock pair enters the upper-left PLL, which makes the 70 MHz
core clock and, as its feedback output, the 40 MHz machine clock. Because
both come from one VCO, 36 machine periods are exactly 63 core cycles and
the slot counter never slips against the machine frame. The output PLL in
the lower-left corner takes the machine clock from the global network and
feeds back on its own 40 MHz output, so the 120 MHz frame grid lands on
machine edges. The Ethernet PLL in the upper-right corner runs from the
local 25 MHz oscillator, so the host can reach the board while the machine
clock is absent.

PLL settings
------------

The ECP5 data sheet (sysCLOCK PLL timing) allows 8 to 400 MHz at CLKI,
3.125 to 400 MHz at the phase detector and at each output, and 400 to
800 MHz for the VCO. Every setting below is inside those ranges. The VCO runs
at the phase detector frequency times CLKFB_DIV times the divider of the
feedback output.

=========  =====  ========  ======  ==========  =========  ============================
PLL        Site   CLKI      PFD     Feedback    VCO        Outputs
=========  =====  ========  ======  ==========  =========  ============================
core       UL     40 MHz    40 MHz  CLKOS, /1   560 MHz    CLKOP /8 = 70 MHz (core),
                                                           CLKOS /14 = 40 MHz (machine)
output     LL     40 MHz    40 MHz  CLKOS2, /1  480 MHz    CLKOP /2 = 240 MHz (serializer),
                                                           CLKOS /4 = 120 MHz (frame),
                                                           CLKOS2 /12 = 40 MHz (feedback)
Ethernet   UR     25 MHz    25 MHz  CLKOP, /5   625 MHz    CLKOP /5 = 125 MHz,
                                                           CLKOS /5 = 125 MHz, 90 degrees
=========  =====  ========  ======  ==========  =========  ============================

CLKI_DIV is 1 everywhere. A zero phase is written as CPHASE = DIV - 1 and
FPHASE = 0. The 90 degree Ethernet copy is a quarter of 5 VCO ticks, so its
CPHASE is one tick more (5) and its FPHASE is 2 eighths. It is meant for the
RGMII transmit clock, so the PHY needs no internal delay on that path.

nextpnr places the core PLL at ``EHXPLL_UL`` because ``ttc_clk`` is on its
dedicated input (C2), the Ethernet PLL at ``EHXPLL_UR`` from its dedicated
input (A24), and the output PLL at ``EHXPLL_LL``. It accepts the machine
clock, a PLL output on the global network, as the CLKI of the output PLL.

Core alignment
~~~~~~~~~~~~~~

Only one machine edge in four meets a core edge (4 machine periods are 7
core cycles), and which one it is depends on how the core PLL's dividers
came out of lock. Every crossing between the machine and core domains must
work at all four alignments. The PLL model in ``sim/ecp5/EHXPLLL.v``
takes ``+core_align=K`` (0 to 3, default 0). With it, a core edge meets the
machine edges whose number, counted from the first edge the model makes, is
K modulo 4. The plusarg applies to every PLL output whose divider does not
divide the feedback divider, which here is only the core clock. The make
target ``clocks`` checks the periods, the alignment, a 100 ppm drift of the
machine clock, and the resets when the machine clock stops and returns.

Clock domains
-------------

==============  ===========  ==============================================
Domain          Frequency    Source
==============  ===========  ==============================================
link n (4)      120 MHz      CLKDIVF /2 of the link's 240 MHz edge clock
link n edge     240 MHz      forwarded clock, PCLK ball, ECLKSYNCB
machine         40 MHz       core PLL CLKOS
core            70 MHz       core PLL CLKOP
output frame    120 MHz      output PLL CLKOS
serializer      240 MHz      output PLL CLKOP
Ethernet        125 MHz      Ethernet PLL CLKOP, CLKOS at 90 degrees
RGMII receive   125 MHz      ``eth_rxc`` ball (PCLKT1_0)
==============  ===========  ==============================================

The constraints give ``FREQUENCY`` for the balls (``ttc_clk`` 40 MHz,
``link<n>_clk`` 240 MHz, ``osc25`` 25 MHz, ``eth_rxc`` 125 MHz). nextpnr
derives the PLL outputs and the CLKDIVF outputs from them, which the pin
check log shows as derived constraints. The flow fails unless the core,
machine, output frame, serializer, Ethernet and four link clocks all appear
in the nextpnr report and meet their targets.

Resets
------

Every domain has its own reset. It is asserted at once and released on the
third edge of its own clock (``sync_reset``). The reset flops start set, so a
domain is in reset from configuration until its PLL locks.

==============  =================================================
Reset           Held while
==============  =================================================
machine         core PLL unlocked
core            core PLL unlocked
output frame    core PLL or output PLL unlocked
serializer      core PLL or output PLL unlocked
Ethernet        Ethernet PLL unlocked
link n          link clock missing (inside ``link_rx``)
==============  =================================================

The output PLL waits for the core PLL as well because its reference is the
machine clock, and its LOCK may rise while that reference has only just
started. ``gt_clocks`` also has a ``reset_request`` input per domain (bits 0
to 4: machine, core, output frame, serializer, Ethernet) so that a
testbench can reset one domain alone. The top level ties it to zero.

Note that the register bus runs in the core domain. While the machine clock
is missing the core is in reset, so the host port must answer requests
itself until the core comes back.

Clock crossings
---------------

nextpnr does not honour false paths, so each crossing is bounded by its own
synchronizer and, where the clocks are related, by the routed delay of its
report line. This list grows as the units land.

=========================  ==================  =========================================
Crossing                   From, to            Synchronizer
=========================  ==================  =========================================
link words                 link, core          gray-pointer FIFO (``link_fifo``)
link health, alignment     link, core          two flops per level (``link_rx``)
link register access       core, link          toggle request and acknowledge
link arrival stamp         link, machine       toggle (``trailer_seen``), three flops
arrival value              machine, core       two flops, taken when two samples agree
slot marker, EC0           machine, core       toggle, three flops (``object_store``)
event result               core, output        result register, ``result_tg`` through
                                               two flops, read at frame cycle 0 at least
                                               8 ns after the latest write (below)
frame, dead time, START    machine, output     related clocks, sampled directly
record sent                output, core        ``sent_tg`` toggle, three flops
frame to serializer        output, serializer  related clocks, 2:1 stage at the pins
register bus               Ethernet, core      toggle handshake, three flops each way
                                               (``host_port``)
RGMII receive              RGMII, Ethernet     frame toggle, length held stable while
                                               the frame is held (``eth_rgmii_rx``)
domain resets              PLL lock, each      ``sync_reset``
heartbeat clear            core, link          core reset, asserted and released
                                               asynchronously (``link_rx``)
playback arrival stamp     core, machine       ``play_toggle`` takes the place of
                                               ``trailer_seen`` through a mux that the
                                               core's ``toggle_select`` selects, then
                                               the same three flops; a switch can add
                                               one edge (link page)
board control              none                flash master, watchdog and MDIO run on
                                               ``eth_clk`` and answer the host engine
                                               on its own bus (host page)
=========================  ==================  =========================================

Event result to the output
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core and output clocks are both locked to the machine clock, so the
crossing of the event result is bounded by counting edges. Take the slot
marker's machine edge as time 0. The core sees the marker toggle on its
first edge after it, 3.6 to 14.3 ns later depending on the PLL alignment,
and two edges later starts the slot. ``result_tg`` flips 96 core cycles after
the slot start (the reduction context is registered at cycle 27 of the next
slot, the conditions four cycles later, the result one cycle after that), so
at 1,414 ns in the latest alignment. The output frame starts at the machine
edge ``OUT_OFFSET`` = 57 periods after the marker, 1,425 ns, and the output
domain takes ``result_tg`` through two flops and reads it at the end of frame
cycle 0, 1,442 ns. The toggle must therefore reach the first output flop before
that flop's edge at 1,433 ns, which leaves 19 ns for its route in the latest
alignment and 30 ns in the earliest. The first core edge after the marker
steps by 25/7 ns from one alignment to the next, which gives these margins
(times in ns from the marker's machine edge).

==============================  ========  ========  ========  ========
Core alignment, by first edge   3.6 ns    7.1 ns    10.7 ns   14.3 ns
==============================  ========  ========  ========  ========
slot start                      32.1      35.7      39.3      42.9
``result_tg`` flips             1,403.6   1,407.1   1,410.7   1,414.3
margin to the first output      29.8      26.2      22.6      19.0
flop at 1,433.3
==============================  ========  ========  ========  ========

The testbench runs all four alignments and measures the same latency in
each.
