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

Every signal that leaves its clock domain is listed below with its
synchronizer and the bound on its routed delay. nextpnr does not honour false
paths and prints only the worst path of each pair of clocks, so
``scripts/crossing_check.py`` takes the figures from the routed run itself
(``crossing_check.py RUNDIR NETLIST``, with the synthesized netlist that the
run was given, because the routed one keeps only one name per net). It sums each path from the launching cell's clock pin through its
clock-to-out, the LUTs and the routing to the data pin of the capturing
cell, using the SDF's maximum delays for the largest figure and its minimum
delays for the smallest. The capture cell's setup and hold come from the same
SDF. ``scripts/crossings.txt`` holds the rows, with cells named by pattern.
The check fails on a row without a path, and on any path into another
domain that no row covers, so a crossing added to the RTL must be added here
too. Note that nextpnr's own hold analysis uses the maximum routing delay for
the earliest arrival, and its smallest figures are larger than the SDF's.

A bound is the time from the launching edge to the capturing edge that must
take the new value (largest), or to the edge that must not (smallest, 0 for
a coincident edge). The check takes the setup or hold of the capturing cell
off it and allows for the clock skew between the two flops, which is worked
out below. The write clock to read output of a LUT RAM has no arc in
nextpnr's SDF, so the check takes 0.82 ns for it from the Project Trellis
timing database (speed 7).

============================  ==================  ==========================  ====================
Crossing                      From, to            Synchronizer                Bound, largest and
                                                                              smallest
============================  ==================  ==========================  ====================
slot marker                   machine, core       related clocks, taken at    3.57 ns and 0,
                                                  the first core edge         one PLL (below)
                                                  (``object_store``, each
                                                  ``link_spy``)
EC0                           machine, core       toggle, three flops         one core period
arrival value                 machine, core       two flops, taken when two   one core period
                                                  samples agree
event result                  core, output frame  result register, read at    27.4 ns (below)
                                                  the end of frame cycle 0
``result_tg``                 core, output frame  first flop read directly    10.7 ns (below)
                                                  for the freshness
frame, dead time, START,      machine,            related clocks, sampled     8.33 ns and 0,
section end                   output frame        directly                    two PLLs
record sent, its bank         output frame, core  ``sent_tg``, three flops,   one core period
                                                  ``sent_bank`` beside it
register bridge request       core, machine or    four-phase, two flops       one far period
level (``out_reg_bridge``)    output frame
bridge access fields          core, machine or    held while the request      two far periods
                              output frame        level is high
bridge acknowledge level      machine or output   two flops                   one core period
                              frame, core
bridge answer data and err    machine or output   held with the acknowledge   two core periods
                              frame, core
far reset to the bridge       machine or output   two flops                   one core period
                              frame, core
frame to serializer           output frame,       related clocks, toggle      4.17 ns and 0,
                              serializer          and line byte sampled       one PLL
                                                  directly
link FIFO memory              link, core          LUT RAM read two core       28.6 ns (link page)
                                                  cycles after the pointer
FIFO write pointer            link, core          Gray code, two flops        one link period
FIFO read pointer             core, link          Gray code, two flops        one link period
heartbeat, ``aligned``,       link, core          two flops each, levels      one core period
running
link register request         core, link          toggle, two flops           one link period
link register fields          core, link          held for the whole access   two link periods
link register answer toggle   link, core          toggle, two flops           one core period
link register read data       link, core          held until the next         two core periods
                                                  access
link reset request            core, link          asynchronous assert,        one link period
                                                  two-flop release
heartbeat clear               core, link          core reset, asynchronous    one link period
                                                  clear of the heartbeat
link arrival stamp            link, machine       toggle (``trailer_seen``),  one machine period
                                                  three flops
playback arrival stamp        core, machine       ``play_toggle`` through     7.0 ns, one PLL
                                                  the ``toggle_select`` mux,  (link page)
                                                  the same three flops
stamp source select           core, machine       ``toggle_select``, one      one machine period
                                                  extra edge allowed
register bus request          Ethernet, core      toggle, two flops           one core period
register bus fields           Ethernet, core      held until the answer       two core periods
register bus answer toggle    core, Ethernet      toggle, two flops           one Ethernet period
register bus answer           core, Ethernet      held with the toggle        two Ethernet periods
RGMII frame toggle            RGMII, Ethernet     toggle, two flops           one Ethernet period
RGMII frame length            RGMII, Ethernet     held while the frame is     two Ethernet periods
                                                  held
RGMII buffer free             Ethernet, RGMII     toggle, two flops           one RGMII period
RGMII receive reset           Ethernet, RGMII     ``sync_reset``              one RGMII period
============================  ==================  ==========================  ====================

A level or toggle into a two-flop synchronizer is bounded by one period of
the capturing clock, so that it is seen within the cycle counts used
elsewhere. Held fields are read no earlier than two capturing edges after
the first edge that can see their level or toggle, hence two periods. The
Gray pointers are bounded by the faster of the two clocks, so that no two
successive pointer values can pass each other. Note that the write pointer's
routed delay also adds to the receiver latency that the schedule page counts
for word 24, whose margin there is 2 ns in the earliest core alignment, and
the check bounds it only by the Gray rule.

Three crossings have no fabric path to bound. The RGMII frame buffer is a
DP16KD written on the receive clock and read on the Ethernet clock, and its
frame toggle flips after the last write. The domain resets come from the
PLLs' LOCK outputs into ``sync_reset``. The 90 degree Ethernet clock drives
only the ODDRX1F of ``eth_txc``, whose inputs are constant.

Clock skew
~~~~~~~~~~

The skew at a crossing is the capture clock's edge at the capturing flop less
the launch clock's edge at the launching flop. A later capture edge gives
setup more time and hold less, so the largest bound moves by the earliest
skew and the smallest bound by the latest. The earliest skew takes the
minimum delays on the capture side and the maximum on the launch side, and
the latest the reverse. Unrelated clocks get no skew, because their bounds
only limit latency, and their rows say ``none``.

Two outputs of one PLL leave it together, so their skew is the route from
the capture clock's PLL output to the capturing flop less the route from the
launch clock's output to the launching flop. The output PLL lines up its
CLKFB edge with its CLKI edge, so its outputs lead the machine clock at its
CLKI by the route of its feedback. From the machine clock to the output
frame clock the skew is therefore

    d(``machine_clk`` to the output PLL's CLKI) − d(``out_feedback_clk`` to
    its CLKFB) + d(``out_frame_clk`` to the capturing flop) −
    d(``machine_clk`` to the launching flop)

where d is the routed delay from the PLL output. From the core clock the last
term is the core clock's own route, and from the frame clock back to the
machine or core clock the two sides swap. ``crossing_check.py`` finds these
terms itself. It follows the SDF's clock arcs back from each flop's clock pin
through its global buffer (DCCA) to a PLL output, and from a PLL whose CLKI
comes from another PLL on through that PLL's CLKI and CLKFB. Whatever both
sides share cancels, for example the output PLL's reference and feedback
between the frame clock and the serializer clock. The check fails when a
clock pin has no arc, when the two clocks do not meet in one PLL, and when a
row's ``one-pll`` or ``two-plls`` does not match the PLLs it finds.

nextpnr-ecp5 writes an SDF arc for every clock net, but it gives every net on
the global network a routed delay of zero (``Context::getNetinfoRouteDelay``
in its source returns zero for a global net), and the DCCA's own arc is zero
as well. A routed design of the two PLLs alone shows exactly that. What it
does route with real delays is the arc from a PLL output into its DCCA, the
feedback of each PLL into CLKFB, which runs on general routing, and any PLL
output that is not promoted to the global network. The detailed net timings
of ``report.json`` carry no clock net at all. The insertion of the global
network therefore cannot come from the routed files, and the check fails if a
global arc is ever nonzero, because the assumed figures below would then
count it twice. Note also that on a placement that was not routed, the SDF
holds nextpnr's estimates for the arcs into the DCCAs (several ns), so the
skew is only meaningful on a routed run.

What the routed files lack is assumed in ``scripts/crossings.txt``:

=========================================  ========  ==========================
Assumed figure                             Value     Source
=========================================  ========  ==========================
phase error between two outputs of one     0.15 ns   assumed, as on the I/O
PLL                                                  timing page
static phase error between a PLL's         0.15 ns   assumed, no ECP5 figure
reference and its feedback                           found, taken equal to the
                                                     one between outputs
skew between two sinks of the global       0.2 ns    assumed, as on the I/O
network                                              timing page
global network insertion that no           1.0 ns    assumed, no figure found
feedback route cancels
=========================================  ========  ==========================

They add to the routed skew as follows. An output adds one output phase
error where it differs from the output that its PLL is lined up by, which is
the feedback output or, on a PLL that both sides share, the other side's
output. Each PLL below the shared one adds one static phase error. Global
arcs on the two sides pair off, each pair within the global skew. Because
the output PLL's feedback runs on general routing, the frame clock's global
insertion into its flops is left over on crossings between the two PLLs. It
makes the frame clock's edges later by an amount that nextpnr does not give,
and is counted as 0 to 1.0 ns on that side.

=============================  ==============  ============  ======  ====================
Crossing kind                  Output phase    Static phase  Global  Uncancelled
                               errors          errors        pairs   insertion
=============================  ==============  ============  ======  ====================
machine and core, frame and    1               0             1       none
serializer
machine to output frame        1 (CLKOS and    1             1       capture edge later
                               CLKOS2)
core to output frame           2               1             1       capture edge later
output frame to core           2               1             1       launch edge later
=============================  ==============  ============  ======  ====================

For machine to output frame the latest skew is therefore the routed sum
above plus 1.5 ns, and the earliest is the routed sum less 0.5 ns. The
1.0 ns insertion rests on no derivation. The I/O timing page allows up to
2.5 ns from the ``ttc_clk`` pin edge to a machine flop, a figure that holds
the same kind of insertion, and with it the hold side of machine to output
frame would need up to about 1.5 ns more than the check asks.

Slot marker
~~~~~~~~~~~

The store and every link's spy copy take ``slot_marker_tg`` into
``marker_sync`` on the core clock, and synthesis merges the five first flops
into one. The store decodes the marker from the
first two flops directly, so the toggle must be taken at the first core edge
after its machine edge and never at the edge before. Otherwise the slot
starts one core cycle off in that alignment, and the spy's slot counter
disagrees with the store's. Only the machine edges that meet a core edge
are exposed. In the earliest alignment the first core edge comes 25/7 =
3.57 ns after the machine edge, which bounds the largest delay. In the
alignment where a core edge coincides with the machine edge, that edge must
not take the toggle, which bounds the smallest delay at the hold time plus
the skew. The path feeds logic straight from the first flop, so the bound is
what makes it safe.

Event result to the output
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core and output clocks are both locked to the machine clock, so the
crossing of the event result is bounded by counting edges. Take the slot
marker's machine edge as time 0. The core sees the marker toggle on its
first edge after it, 3.6 to 14.3 ns later depending on the PLL alignment,
and two edges later starts the slot. ``result`` is written and ``result_tg``
flips 96 core cycles after the slot start (the reduction context is
registered at cycle 27 of the next slot, the conditions four cycles later,
the result one cycle after that). The output frame starts at the machine
edge ``M``, ``OUT_OFFSET`` = 57 periods after the marker, at 1,425 ns.
``algo_unit`` forms the freshness from ``tg_sync[0]``, which samples
``result_tg`` at the output edge of ``M`` itself, and captures ``result`` at
the end of frame cycle 0, 16.7 ns after ``M``. A toggle that arrives after
``M`` is seen one frame late, and its record goes out empty.

==============================  ========  ========  ========  ========
Core alignment, by first edge   3.6 ns    7.1 ns    10.7 ns   14.3 ns
==============================  ========  ========  ========  ========
slot start                      32.1      35.7      39.3      42.9
``result_tg`` flips             1,403.6   1,407.1   1,410.7   1,414.3
margin of ``result_tg`` to      21.4      17.9      14.3      10.7
``M`` at 1,425.0
margin of ``result`` to         38.1      34.5      31.0      27.4
1,441.7
==============================  ========  ========  ========  ========

Times are in ns from the marker's machine edge. The bounds are the latest
alignment's, 10.7 ns for ``result_tg`` and 27.4 ns for ``result``, less the
setup and the skew between the two PLLs. The next result comes 63 core
cycles later, so neither has a hold-side bound. The testbench runs all four
alignments and measures the same latency in each.
