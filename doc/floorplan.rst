Floorplan
=========

The design is placed without region constraints. The fixed parts of the
floorplan are the pins, the PLLs and the edge clocks, which the pin plan
sets, and the block RAM and multiplier rows of the LFE5U-85F, which decide
where the RAM-heavy units land. Everything else is left to the placer, and
the placement of the routed run is shown in the run record of the whole
design (``runs/top-7.md``).

Fixed resources
---------------

==========================  ===========================  ===================================
Resource                    Site                         Used by
==========================  ===========================  ===================================
PLL, upper left             ``X1/Y4/EHXPLL_UL``          core and machine clocks
PLL, upper right            ``X125/Y4/EHXPLL_UR``        Ethernet clocks
PLL, lower left             ``X2/Y94/EHXPLL_LL``         output frame and serial clocks
Bank 7 edge clocks 0 and 1  left side                    links 0 and 1
Bank 2 edge clocks 0 and 1  right side                   links 2 and 3
==========================  ===========================  ===================================

Links 0 and 1 sit on the left side and links 2 and 3 on the right, each
with its five data pairs and forwarded clock in the bank of its edge clock.
The output link (bank 6) and the timing-system pairs are on the left, and the RGMII
port on the top (``doc/pins.rst``).

Block RAM and multipliers
-------------------------

The design uses 185 of the 208 block RAMs and 97 of the 156 multipliers,
so the units that hold them are drawn towards the RAM and DSP rows.

======================  =======  ===========  =========================================
Unit                    DP16KD   MULT18X18D   Contents
======================  =======  ===========  =========================================
Pair engines (4)        96       96           lane tables, lane delay lines
Algorithm unit          47       0            algorithm words, accumulators,
                                              pre-counters, rate counters
Cut array               24       1            threshold sets, combiner words
Object store            16       0            event slots of the eight collections
Host port               2        0            receive and transmit buffers
======================  =======  ===========  =========================================

Each engine lane has its own delay-line block and shares a table block with
its neighbour, so an engine is placed around the 24 blocks and 24
multipliers it owns. The engines read the broadcast from the object store
and send their conditions and masks back to it, so the store and the cut
array end up between them.

Packing rules that shape the placement
--------------------------------------

nextpnr-ecp5 places flip-flops under two rules of the ECP5 logic tile. The
eight flip-flops of a tile share one clock and one LSR (set or reset) net,
and the two flip-flops of a slice share one clock enable. A register that
Yosys gives a synchronous reset of its own therefore takes a whole tile's
flip-flop sites. The design keeps such registers rare, because the
placer's legalisation slows down sharply once few tiles are free of
flip-flops (``runs/top-6.md``). In the RTL this means writing a masked
register as an AND term rather than as ``cond ? 0 : x``.
