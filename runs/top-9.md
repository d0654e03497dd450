# Whole design, run 9: fewer cells, routing still not converged

Run 8 left router2 at 67,000 to 86,000 overused wires. This run took out
cells that nextpnr added or that the engines did not need, tried the cut
array in placement regions, and placed the design without its cut array
once to see how much of the shortage is the cut array's. No run finished
routing, so no clock is met and no critical path after routing exists.

All runs used nextpnr-ecp5 0.11.1 with the committed LPF, the floorplan of
`make floorplan`, the static placer unless noted, and router2 on the
written placement (`--no-pack --no-place --threads 2`).

## Netlists

| Netlist | Commit | LUT4 | CCU2C (packed) | TRELLIS_FF | TRELLIS_COMB after packing |
|---|---|---|---|---|---|
| run 8 (`head`) | `dff3394` | 44,898 | 9,457 (11,636) | 62,936 | 70,932 (84.8%) |
| carry chains rebuilt | `97e4a4d` | 44,898 | 9,457 (9,987) | 62,936 | 67,634 (80.9%) |
| engine flip-flops | `ffa8f36` | 44,862 | 9,457 (9,984) | 58,106 | 67,592 (80.8%) |
| broadcast copies | `1476394` | 44,825 | 9,447 (9,972) | 60,214 | 67,531 (80.7%) |

nextpnr put a CCU2C in front of every carry chain whose CIN had a net and
behind every chain whose last COUT had one, 2,179 cells in all, 852 of them
behind chains whose carry nothing reads. `scripts/carry_chains.py` now
rebuilds the chains before placement (`doc/floorplan.rst`). The engine
changes are in `runs/engine-ooc-5.md`. The broadcast copies give each
engine and the cut array its own register of the eight collections.

## Runs

| Run | Netlist | Wirelength | Overused after iterations 1 to 5 | Lowest |
|---|---|---|---|---|
| run 8, fp3 seed 1 | run 8 | 681,123 | 132,382 / 98,163 / 82,273 / 75,918 / 75,192 | 75,192 (5) |
| cc1, seed 1 | carry chains | 717,797 | 132,569 / 99,383 / 84,503 / 79,357 / 79,194 | 79,194 (5) |
| cc1, seed 2 | carry chains | 696,240 | 131,529 / 98,737 / 82,532 / 76,858 / 76,895 | 76,858 (4) |
| cc1, seed 3 | carry chains | 691,659 | 132,583 / 100,027 / 84,271 / 78,077 / 77,451 | 77,451 (5) |
| m1, seed 1 | engine flip-flops | 665,035 | 128,566 / 94,877 / 78,356 / 70,114 / 68,909 | 68,909 (5) |
| m1, seed 2 | engine flip-flops | 666,701 | 128,483 / 95,176 / 78,071 / 70,410 / 68,268 | 68,268 (5) |
| u1, seed 1 | broadcast copies | 692,231 | 129,955 / 96,155 / 79,089 / 70,561 / 69,440 | |
| nocut1, seed 1 | carry chains, cut array replaced | 381,517 | 76,888 / 45,374 / 27,707 / 16,852 / 11,423 | 2,486 (17) |
| nocut2, seed 1 | broadcast copies, cut array replaced | 389,466 | 75,805 / 44,250 / 26,323 / 15,335 / 9,648 | 138 (54) |

Wirelength is the static placer's last figure. The m1 runs rose again at
iteration 6 (69,754 and 69,277) and were stopped there. The spanning-tree estimate
of `scripts/wire_estimate.py` fell from 823,927 tiles (cc1, seed 3) to
792,209 (m1, seed 1), 292,028 of it in the engines against 326,643.

The rebuilt carry chains took 3,300 logic positions out of the packed
design but did not change the overuse, so the router is short of wires,
not of logic sites. The engine flip-flops took 4,830 registers out and the
overuse after iteration 5 fell by about 10%. The broadcast copies left it
where it was.

## The design without its cut array

For `nocut1` and `nocut2` the cut array was replaced in a scratch copy by
a 64-bit LFSR that keeps its ports, so the design had 42,061 flip-flops and
54,128 logic positions (65%) in `nocut1`. This is a diagnostic only, it is
not a result of the design, and only the engines were fixed by the
floorplan (`--engines-only`). Router2 went down to 2,486 overused wires after 17 iterations and
then rose again, to 5,963 at iteration 44, when it was stopped:

```
Info:     iter=17 wires=1074647 overused=2486 overuse=2511 archfail=NA
Info:     iter=44 wires=1115162 overused=5963 overuse=6027 archfail=NA
```

Its congestion map after iteration 20 put the remaining overuse in the
middle of the die (X 59 to 71, Y 35 to 47), on the broadcast register
`unit_obj` (926 of 4,688), the engines' pick multiplexers `pick_a_0` and
`pick_b_0` (1,112) and the store's read data. That register fed the pick
multiplexers of all four engines from one place, which is why the
broadcast now has a copy per consumer. With the copies and the engine
changes (`nocut2`, 38,967 flip-flops) router2 came down to 138 overused
wires after 54 iterations, then rose again to 904 by iteration 110 and was
stopped:

```
Info:     iter=54 wires=1049540 overused=138 overuse=138 archfail=NA
Info:     iter=110 wires=1064923 overused=904 overuse=906 archfail=NA
```

A second router2 run on the same placement, with the congestion map on,
came down to 11 overused wires at iteration 144 and then rose to 510 by
iteration 293, when it was stopped. Its last overused wires were again in
the middle of the die (X 60 to 73, Y 36 to 54). So the rest of the design
is close to routable, and the cut array is the main part of the shortage. The copies do not change the full design's
overuse, which the cut array dominates.

## Where the cut array goes

The cut array is 30,280 of the placed cells, and with it the placer's
wirelength on the same netlist is 691,659 to 717,797 (cc1) instead of
381,517. In the placement of cc1, seed 3,
the middle 90% of the cut array's cells span X 4 to 123 and Y 26 to 85, and
even one unit (`g_group[0].g_unit[0]`, 476 cells) spans X 6 to 54 and Y 17
to 57. On m1, seed 1, the largest families of the estimate are the object line
`line_stage` (60,054 tiles, 432 nets of 139 tiles each), the set data
(29,931), the combiner and set memory outputs (41,341) and the units
themselves (82,666).

We tried to hold each group of eight units in a rectangle of the middle
band, with its three memories on row Y46 inside it and the store's memories
on the free sites of that row nearest the centre:

| Attempt | Regions | Result |
|---|---|---|
| static, m1 | 13 x 32 tiles a group | strict legalisation still running after 45 minutes, stopped |
| heap, u1 | 13 x 32 tiles a group | no legal site for a `g_multi.count` flip-flop after 10,001 attempts |
| heap, u1 | 25 x 39 tiles a group, overlapping | no legal site for a `working` flip-flop after 10,001 attempts |
| static, u1 | 25 x 39 tiles a group, overlapping | strict legalisation still running after 55 minutes, stopped |
| heap, u1 | 15 or 16 x 39 tiles a group, tiling the band | no legal site for a `vector_coll` flip-flop after 10,001 attempts |
| static, u1 (u1c1) | 25 x 39 tiles a group, overlapping, logic cells only | placed in 31 minutes, wirelength 673,021, overuse lower (below) |

With only the groups' logic cells (LUTs and carry chains) held in the
regions and their flip-flops left free (`scripts/cut_regions.py` on the
netlist of `make floorplan`, then nextpnr with `--pre-place` on the script
it writes; not yet part of `make floorplan`), the static placer legalised, and
router2 went lower than on any other full run:

| Run | Overused after iterations 1 to 5 |
|---|---|
| u1, seed 1, no regions | 129,955 / 96,155 / 79,089 / 70,561 / 69,440 |
| u1c1, seed 1, logic cells in regions | 127,426 / 91,209 / 72,768 / 64,441 / 61,809 |

Its lowest was 61,664 after iteration 6, and it rose to 64,583 at
iteration 7, when it was stopped. The groups then stay in their boxes (group 0 at X 7 to 29, group 7 at X 97
to 120), but a unit's flip-flops still spread over its group's box and
beyond (unit 0 of group 0 spans Y 17 to 71).

![Placement of u1c1, seed 1, with the cut groups' logic in regions](top-9-regions.png)

In u1c1 the cut array (blue) stays in the middle band between the engines,
across the full width of the die.

The smaller box has 3,100 flip-flop sites for a group's 2,300 flip-flops
and the larger one more than twice as many, but a unit's flip-flops use many
clock enables and resets (set loads, copy, count clear), and a slice's two
flip-flops share one clock enable and a tile's eight one reset, so the
legalisers find too few sites.

![Placement of m1, seed 1, by unit](top-9.png)

The picture shows m1, seed 1: engines 0 and 1 (red, orange) at the top,
engines 2 and 3 (yellow, purple) at the bottom, the algorithm unit (brown)
at the bottom left, and the cut array (blue) spread over the middle band
and the right side.

## Cause and next fix

Without its cut array the design nearly routes, and with it router2 stops
near 68,000 overused wires. The cut array needs fewer wires across the
die. Its units are smeared over most of the die, because every unit takes
both of its collections from one 432-bit object line and its thresholds
from block RAMs on one row, and their flip-flops need many control sets.
The next steps:

1. Hold each cut group in a region of the middle band, as in u1c1, and
   bring the units' control sets (a unit has 296 flip-flops on 27 clock
   enable and 3 reset nets) down to what a region can legalise with the
   flip-flops inside it too. The regions then go into `make floorplan`.
2. Feed the object line to the units group by group through a register
   copy per group inside its region, once the groups hold together.
3. Then route the floorplanned design and read its critical paths; the
   placer's estimate for the core clock is 40.3 MHz (m1, seed 1) against
   70 MHz, 55.1 MHz without the cut array.

Not run: routing to completion, timing after routing, hold, and any seed of
the region runs beyond the one listed.
