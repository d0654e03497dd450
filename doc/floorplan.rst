Floorplan
=========

The block RAMs and multipliers of the pair engines, the cut array, the
object store and the host port are fixed on their sites by
``scripts/floorplan.py``, which the place and route targets run on the
synthesized netlist. The logic is left to the placer, which pulls it
towards the fixed blocks. The pins, the PLLs and the edge clocks are set by
the pin plan. The placement of the latest whole-design run is shown in its
run record (``runs/top-24.md``).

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

The design uses 201 of the 208 block RAMs and 96 of the 156 multipliers.
The LFE5U-85F has its multipliers in three rows (Y10, Y34 and Y58) and its
block RAMs in four (Y22, Y46, Y70 and Y82), 52 sites each.

======================  =======  ===========  ===================================
Unit                    DP16KD   MULT18X18D   Sites
======================  =======  ===========  ===================================
Pair engine 0           18       24           Y10 and Y22, left half
Pair engine 1           18       24           Y10 and Y22, right half
Pair engine 2           18       24           Y58 and Y70, left half
Pair engine 3           18       24           Y58 and Y70, right half
Cut array               40       0            Y46, outer quarters, and
                                              four sites of Y70 (X4, X6,
                                              X111 and X120)
Object store            16       0            Y46, centre
Host port               2        0            Y22, X64 and X75, beside the
                                              RGMII pins (column 71)
Algorithm unit          39       0            Y82, X4 to X75, and seven
                                              free sites of Y70 (X8 to X55)
Link spy and playback   32       0            the free sites nearest each
                                              link's pins, Y22 first
======================  =======  ===========  ===================================

An engine takes the 24 multiplier sites of its half row nearest the centre
of the die, and lane k takes sites 2k and 2k+1 counted from the left, so
that the lanes run in order along the row. Lanes 2t and 2t+1 share three
block RAMs (delay line t, table tc t and table td t), which take the first
three of the four block RAM sites above or below their multipliers. The
fourth site of each group is left free, 24 sites in rows Y22 and Y70 in
all, of which the host port takes two in Y22 and the cut array two in Y70.
The placer puts most of the lane logic in the twelve rows between the
multiplier row and the block RAM row. The cut array's memories of group g
(set memories 4g to 4g+3 and combiner memory g) sit next to each other,
groups 0 to 3 on the left and 4 to 7 on the right of the store, whose
memories take the centre of the row, where the broadcast starts. The store
and the array need 56 sites and the row has 52, so two set memories of each
end group sit in row Y70 below the end of the row. Set memories 2 and 3
(group 0) take X4 and X6, where the engines use no site, and set memories
30 and 31 (group 7) take the free engine sites X111 and X120. A set memory
drives only the working registers of its own two units.

The algorithm unit runs on the output frame clock, and its outputs go to
the output pins at rows 71 to 77 of the left edge. Run 13's placer spread
its 39 blocks over the whole width of the die, and the output frame clock
was estimated at 74 to 78 MHz against 120 in every whole-design placement.
Its blocks now sit next to the pins: lane k takes sites 4k to 4k+3 of row
Y82 from the left (its two setting blocks, its literal block and its counter
block), and the three pre-count blocks and four accumulator blocks take the
free sites of row Y70 left of the centre. The spy and playback memories
(eight per link) take the 39 sites that are left, the fourteen of Y22, five
of Y70 and twenty of Y82 right of X75. Block by block, each link in turn
takes the free site nearest the middle of its pins (row 30 of its edge), so
every link gets sites of Y22 first. Left to the placer, the memories of one
link were spread over the whole die (link 2 had a block at X10), and their
address registers were placed up to 96 tiles from the memories. With the
fixed sites the placement of the netlist of ``c402855`` had 2.0 to 2.5% less
wire on seeds 4 and 5, and every link clock was above its target on both
(``runs/top-23.md``).

The host port's buffers moved from the left end of row Y22 to two free
engine sites either side of the RGMII pins, because the HeAP placement of
run 13 put the port at the left end and estimated the Ethernet clock at
62.30 MHz.

The host port's logic is also held in a region beside the RGMII pins, X56
to X92 and Y1 to Y14, by ``scripts/place_regions.py``, which nextpnr runs
before placement. The flash master stays out of it, since the flash pins
are at the bottom edge. Left to the placer, the port was pushed aside by
the lanes of engines 0 and 1, which fill rows Y10 to Y22 on both sides of
the centre: the RGMII transmitter sat at X113 to X122, 40 tiles from its
pins, and Ethernet was estimated at 84 to 94 MHz against 125 on every
seed. With the region it was estimated at 125.69 to 136.91 MHz, with less wire
and a higher core estimate on the same seeds (``runs/top-24.md``). The
script stops nextpnr when it finds fewer than 2,000 host port cells, which
would mean a renamed hierarchy, and it was seen failing on a copy that
looked for ``u_hostX``.

Two more regions come from the same script. The link domain of links 2 and
3 (alignment, deframer, FIFO and the retrain flag, about 2,200 cells per
link) is held in X102 to X124, Y12 to Y52, beside their pins in rows 17 to
44 of the right edge. Left free, the deframer and the FIFO followed the spy
memories to rows 70 to 90 while the alignment stayed by the pins, so the
link clock crossed 70 rows between them and links 2 and 3 were estimated at
101.86 to 123.33 MHz against 120.02. Machine timing (without its register
bridge and the command flip-flop) and the three registers of the
algorithm unit that sample its frame markers are held in X2 to X30, Y70 to
Y82, beside the flush and record logic at the left end of the lanes. Left
free, machine timing sat near X100 and the markers between it and the
lanes. With both regions the output frame was estimated at 117.37 to 123.26
MHz and links 2 and 3 at 151.13 to 173.46 on seeds 1 to 4
(``runs/top-25.md``). Routed, the output frame reaches 146.65 to 150.99 MHz
and links 2 and 3 137.80 to 165.92, and every clock meets its target on
the four seeds (``runs/top-26.md``).

Other regions were tried and left out. The whole algorithm unit in X2 to
X80, Y66 to Y93 gave the output frame up to 119.36 MHz, but the strict
legaliser did not finish on about half of the seeds, and a single
flip-flop held beside its pin stopped it on seed 2. Those runs were stopped
after 13 to 40 minutes, where the legaliser takes about one minute
otherwise. The analytic placer does not see regions, and the legaliser
searches at random around each cell's analytic position, so a small or
distant region makes it slow.
The store's removal masks, held at the store, cost 2.7% more wire in the
cut array band. ``scripts/check_regions.py`` runs the region script on the
synthesized netlist in ``make ci-pack``, so a renamed hierarchy fails in CI,
and it is seen failing there on a copy with machine timing renamed.

The 64 cut units sit in slots, eight to a group, in the order of the
slot table that ``scripts/cut_slots.py`` writes into ``rtl/cut_array.sv``.
The table groups the units so that each group reads only four of the eight
collections, and each group takes its own copy of the last stage of the
object line for those four. The register port maps a unit number to its
slot, so the register map and the model keep the unit numbers of the
processing page. The copies carry ``(* keep *)``, because Yosys
would otherwise merge the copies of one collection back into one register.

With the engines fixed, the placer's wirelength estimate of the whole
design fell by a quarter (``runs/top-8.md``). The multiplier outputs, whose
nets measured 33 to 36 tiles on average as placed before (a spanning tree
over the placed pins), now measure 12 to 15.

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

Yosys still gives many small registers a synchronous reset of their own
when a branch sets them to zero, and before ``scripts/synth.tcl`` handled
it the netlist had 142 LSR nets with one or two flip-flops. The legaliser
put such flip-flops far from their loads when no tile nearby had its LSR
free. The algorithm unit's ``round_done`` sat 85 tiles from its drain
logic on one placement, and that loop set the output frame estimate to
59.90 MHz (``runs/top-23.md``). Synthesis now runs ``dfflegalize
-minsrst 8`` before the flip-flops are mapped, so a synchronous reset of
fewer than eight flip-flops is built into their LUTs. That leaves 225 LSR
nets with a synchronous reset, 12 of them with fewer than eight
flip-flops, which the pass left as they were for reasons not traced, and
costs 177 LUT4 on the whole design. On seeds 4 and 5 the placements had
1.3 and 2.4% less wire and the core was estimated at 70.05 and 76.16 MHz,
against 67.71 and 67.04 without it (``runs/top-23.md``).

A reset or clear shared by flip-flops of different units also ties those
units together. Each pair engine's pass matrix had a clear per column, so
the twelve flip-flops of one column, one in each lane, shared an LSR net
and had to sit in one or two tiles, which pulled the lanes' rows across the
engine. The engine now masks the removed columns as it reduces the rows
(``rtl/pair_engine.sv``), and the placer's wirelength of the whole design
fell by 14 to 16% and its legalisation step added less than half as much
wire as before
(``runs/top-11.md``).

The design is placed and routed in one nextpnr run (``scripts/pnr_run.sh``)
with timing weights in the placer and in router1. The placer is the static
placer. At 85% of the logic positions its final legalisation did not
finish (``runs/top-13.md``), so HeAP placed the design from run 13 to run
19. At 79.6% the static placer legalises in seven to nine minutes with 5%
less wire than HeAP, and router1 leaves fewer arcs unrouted at the same
time on its placements (``runs/top-20.md``). An earlier flow
placed and routed in two runs, and the routing run of the placed netlist
lost the clock constraints that packing derives, so every clock was analysed
against nextpnr's 12 MHz default. ``scripts/pnr_report.py`` now fails a
report in which a clock has that default target.

Registers kept apart
--------------------

Yosys merges registers that have the same inputs. The four pair engines
take the broadcast and the reduction context from the same registers, so
their first registers (``bc_1`` and ``red_1``), and the registers behind
them that see nothing else, would be one copy with its loads in all four
engines across the die. The processes that load ``bc_1`` and ``red_1``
therefore carry ``(* keep *)``. Without it 130 register bits are shared,
55 of them in ``red_1``, 27 in the control pipeline and 11 in ``bc_1``.

``make synth`` runs ``scripts/check_engine_registers.py`` on the netlist.
It fails when the output of a flip-flop carries RTL names from two engines.
The engine inputs themselves are left out, because they come from registers
outside the engines that feed all four.

The broadcast register in ``gt_core`` (``g_unit``) is kept in five copies,
one for each engine and one for the cut array. With one copy, the router
left its last overused wires around that register and the engines' pick
multiplexers in the middle of the die (``runs/top-9.md``).

Keep on one register alone is not enough, because ``opt_merge`` folds a
register without the attribute into its kept twin. Before ``b0335bd`` the
seven register bus stages of the core shared one copy of the request (53 of
its 54 bits), and the output frame's ``record_marker`` was ``marker``. Both
copies of each now carry ``(* keep *)``, and the check also fails when the
core's stage copies, the two frame markers or the host port's two Ethernet
resets share a register bit. It was seen failing on the netlist of
``c0a99ba`` for the stage copies.

The store registers each engine's mask write at its own edge (``mask_in``
in ``object_store``, event slot schedule, Masks and the hold rule). Its
input is the engine's ``mask_wr`` register, so Yosys has nothing to merge it
with and it needs no keep. The check fails when the netlist holds fewer
than 76 flip-flop bits of ``mask_in`` (19 used bits per engine) or shares
one with an engine's ``mask_wr``. It was seen failing on the netlist of the
RTL before the register (no such net) and on a copy of the new netlist with
engine 0's slice tied to its ``mask_wr`` (19 bits shared).

The algorithm unit keeps one set of evaluation registers for each half of
its lanes (``doc/output.rst``). The marker copies of the two halves join
the frame marker group of the check (four copies), and the halves' group
counters (``valid`` and ``group``) form a group of their own, since they
take the same inputs and would otherwise be merged. The condition, bank,
dead-time and clear copies of a half load with that half's own marker, so
opt_merge leaves them apart without keep.

Carry chains
------------

nextpnr-ecp5 adds a whole CCU2C in front of every carry chain whose CIN has
a net, even a constant one, and another behind every chain whose last COUT
has a net, even one that nothing reads. The Yosys map gives every chain
both, so the synthesized design of 9,457 CCU2C took 11,636 after packing,
and 1,041 of the added cells hung on the constant nets.

``scripts/carry_chains.py`` rebuilds each chain of the netlist before it
goes to nextpnr. The chain gets a first half that makes the carry in from
its A input (LUT4 = 0 and LUT2 = A, with B, C and D tied high), the halves
above the last sum that is read are dropped, and a carry that is read
leaves through a last half with LUT4 = 0, whose S is then the carry. A carry
read in the middle of a chain comes out on the S of a half that passes it
on (LUT4 = 1), so it is inverted, and the LUTs that read it get that input
inverted in their INIT. The rebuilt chain has neither a CIN nor a last COUT
net. For example, the 9-bit compare ``c >= d`` takes four CCU2C from Yosys
and two feed cells from nextpnr, and five CCU2C after the rebuild.

Each rebuilt chain is simulated against the original with 258 input vectors
before it replaces it, and the script stops on any difference. ``make -C
tests/unit/carry test`` synthesizes a set of adders and compares
(``tests/cases/carry_cases.sv``) and the cut unit's chain, rebuilds them
and proves each rebuilt netlist equal to the synthesized one with the Yosys
SAT solver, over every value of the inputs that the rebuild leaves without
a net. ``test-bad`` makes the carry-in halves pass their CIN on and must
see the proof fail. ``test`` also synthesizes the cut unit's three chains
with the logic that reads their results (``tests/cases/cut_stages.sv``) and
proves the netlist equal to the RTL, because ``synth_ecp5`` once tied the
result of the φ chain's second compare to 0 when the chain's pad half sat
behind it. On the whole design the rebuild brings the packed CCU2C from
11,636 to 9,987 and the logic use from 84.8% to 80.9%.