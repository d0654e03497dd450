# Whole design with a floorplan: placed, routing not converged

Run 7 placed the whole design but router2 stopped near 120,000 overused
wires. This run fixed the block RAMs and multipliers on planned sites
(`scripts/floorplan.py`, `doc/floorplan.rst`), tried a grouping of the cut
units by collections, and tried the router's and placer's options on the
result. The estimated wirelength fell by a quarter and the overuse by about
40%, but router2 still stops improving at 67,000 to 86,000 overused wires
on every placement, so no run finished routing and no clock is met.

The floorplan "engines" below is `scripts/floorplan.py --engines-only`, and
"engines, cut, store" is the default that `make floorplan` writes. All runs
used nextpnr-ecp5 0.11.1 with the committed LPF, the static placer
unless noted, and router2 on the written placement (`--no-pack --no-place`).

| Netlist | Commit | LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 3 (run 7) | `5200b5f` | 44,862 | 9,446 | 62,936 | 185 | 97 |
| head | `61c39d2` | 44,898 | 9,457 | 62,936 | 185 | 97 |
| 4 | `c891c25`, reverted | 44,985 | 9,447 | 64,335 | 185 | 97 |

## What the router is short of

A placement can be measured before routing by a spanning tree over each
net's placed pins (`scripts/wire_estimate.py`). On the run 7 placement that sum was 1,072,000 tiles, 48%
of it in the pair engines, whose multiplier outputs measured 33 to 36 tiles
per net, because the placer had spread each engine's 24 multipliers over
all three multiplier rows and its block RAMs over three block RAM rows.

| Share of the estimate | Run 7 placement | Engines fixed (seed 1) |
|---|---|---|
| Whole design | 1,071,601 | 822,378 |
| Pair engines | 515,842 | 325,204 |
| Algorithm unit | 134,315 | 103,799 |
| Cut units | 97,629 | 85,102 |
| Cut array object line | 57,816 | 55,868 |
| Multiplier outputs (`product_3`, `product_8`) | 110,060 | 43,322 |

The router2 congestion map of the floorplanned placement, after its third
iteration, puts a third of the overuse in the cut array (units 17%, the
object line 11%, the set memory outputs 4%), a third in the engines and 11%
in the algorithm unit. Its hottest part is the cut array, but the overuse is
spread over the whole die. Counted in blocks of 4 x 4 tiles (`scripts/wire_estimate.py
--heatmap`), blocks whose
logic is 50 to 60% full still carry 8 to 11 overused wires per tile, and
blocks at 90 to 100% carry 16:

| Block logic use | Blocks | Overused wires per tile |
|---|---|---|
| 0.5 | 16 | 7.9 |
| 0.6 | 75 | 11.3 |
| 0.7 | 155 | 15.1 |
| 0.8 | 177 | 14.8 |
| 0.9 | 187 | 16.0 |
| 1.0 | 102 | 16.0 |

So the shortage is not in a few packed tiles but in the wires that cross
the die, and 7,552 of the 10,455 logic tiles hold seven or eight LUTs.

## Runs

| Run | Netlist | Floorplan | Placer, router | Wirelength | Overused after iteration 2 | Lowest |
|---|---|---|---|---|---|---|
| run 7, seed 2 | 3 | none | static, router2 | 914,116 | 123,151 | 115,396 (3) |
| fp1, seed 1 | 3 | engines | static, router2 | 682,806 | 98,163 | 75,192 (5) |
| fp1, seed 1 | 3 | engines | same placement, `--router2-alt-weights` | 682,806 | 86,410 | 66,937 (14) |
| fp1, seed 2 | 3 | engines | static, router2 | 725,176 | 100,792 | 79,290 (5) |
| fp2, seed 1 | head | engines | static, router2 | 747,090 | 103,989 | 85,708 (4) |
| fp2, seed 3 | head | engines | static, router2 | 678,320 | 97,052 | 72,492 (5) |
| fp2, heap | head | engines | heap, `--placer-heap-beta 0.8`, router2 | 796,365 | stopped | 141,680 (1) |
| fp3, seed 1 | head | engines, cut, store | static, router2 | 681,123 | 99,166 | 76,997 (4) |
| fp3, seed 2 | head | engines, cut, store | static, router2 | 691,872 | 99,438 | 76,705 (4) |
| fp3, seed 1 | head | engines, cut, store | static with `--parallel-refine`, router2 alternate weights | 681,123 | 86,170 | |
| fp4, seed 1 | 4 | engines, cut, store | static, router2 | 742,476 | 100,532 | |
| fp4, seed 3 | 4 | engines, cut, store | static, router2 | 730,346 | 99,433 | |

Wirelength is the static placer's figure after its last refinement
iteration, and the lowest overuse is given with its iteration. With
`--parallel-refine` the static placer ended on the same wirelength as
without it, 681,123. Runs marked
without a lowest figure were stopped after the iterations shown, when they
matched the runs before them.

Netlist 4 placed the cut units in groups of eight that cover four or five
collections each, and gave each group its own register copy of those
collections, so that the 432-bit object line no longer reaches all 64
units. It added 1,399 flip-flops, raised the wirelength estimate by 9%, and
left the overuse after two iterations where it was (99,433 and 100,532
against 99,166 and 99,438), so it was reverted.

Each router2 iteration took 2 to 10 minutes. After the lowest point the
overuse of the default weights rose again, and the alternate weights kept
falling by about 1% an iteration. Router1 on the fp1 seed 1
placement still had 253,472 of its 334,056 arcs to route after 40 minutes
and was stopped, as in run 7.

The placer's timing estimate of the core clock on these placements is 40 to
46 MHz with the static placer and 53.5 MHz with the heap placer, against
70 MHz. The critical paths are only reported after routing.

![Placement of fp3, seed 1, by unit](top-8.png)

The picture shows fp3, seed 1: engines 0 and 1 (red, orange) along the
multiplier row at Y10, engines 2 and 3 (yellow, purple) along Y58, the cut
array (blue) across the middle band and the right edge, the object store
(teal) in the middle, the algorithm unit (brown) at the bottom left and the
link receivers (green) at the sides.

## Cause and next fix

The engine floorplan removed the long multiplier nets and a quarter of the
wire, and spreading the cut array or changing the router's weights moved
the overuse by a few per cent only. The design asks for more wires across
the die than the device has with 85% of its logic in use. The next
steps, in order of the wire they save:

1. Bring the pair engine towards the customer's estimate (8,177 logic
   positions against 5,500), in particular its lane arithmetic, its mass
   window (`lo_9`, `hi_9`, 12 loads a bit) and its object lines (`line_a`,
   `line_b`, `rows`).
2. Reduce the cut array's 21,300 flip-flops, two thirds of which are the
   working and shadow threshold registers, and its 432-bit object line.
3. Give each engine its own input registers. Synthesis of the whole
   design merges the registers that the four engines load from the same
   broadcast (in the netlist `bc_1` and `red_1` exist only under engine 3),
   so one register drives all four engines, which the floorplan puts at the
   top and the bottom of the die. This is a timing fix and costs a few
   hundred flip-flops, not a wire saving.
4. Move the constant nets (`$PACKER_VCC_NET` drives 2,111 pins from one
   LUT, including 96 multipliers' clock enables and sign inputs) and the
   core reset to local drivers or the global network.

Not run: routing to completion, timing of any clock after routing, hold.
The spanning-tree estimate and the block table were computed from the
placements written by nextpnr, not from routed wires.
