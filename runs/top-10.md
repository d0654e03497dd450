# Whole design, run 10: cut units grouped by collection

Run 9 found that every cut group read all eight collections from one
432-bit object line, which tied all 64 units together and spread them over
most of the die. At commit `89221c7` the units sit in slots from a table
(`scripts/cut_slots.py`) so that each group of eight reads only four
collections, and each group keeps its own copy of the line's last stage for
those four (`doc/floorplan.rst`). The register map and the model are
unchanged. No run finished routing, so no clock is met and no critical path
after routing exists.

All runs used nextpnr-ecp5 0.11.1 on the netlist of `make floorplan` at
`89221c7`, with the committed LPF and no regions, and were then routed on
the written placement (`--no-pack --no-place`).

## Netlist

| Figure | run 9 (`1476394`) | run 10 (`89221c7`) |
|---|---|---|
| LUT4 | 44,825 | 44,976 |
| CCU2C | 9,447 | 9,446 |
| TRELLIS_FF | 60,214 | 61,507 (73%) |
| TRELLIS_COMB after packing | 67,531 (80.7%) | 67,688 (80%) |
| DP16KD, MULT18X18D, EHXPLLL, I/O | 185, 97, 3, 51 | 185, 97, 3, 51 |

```
Info: 	          TRELLIS_FF:   61507/  83640    73%
Info: 	        TRELLIS_COMB:   67688/  83640    80%
Info: 	              DP16KD:     185/    208    88%
```

By unit, the placed cells are: engines 32,935 logic and 21,432 flip-flops,
cut array 13,281 and 22,140, links 8,120 and 5,313, algorithm unit 6,266
and 5,953, store 4,615 and 2,289, host port 1,620 and 1,241.

## Placement

| Run | Placer | Wirelength (placer) | Spanning-tree estimate | Core clock estimate | Unit box, median (tiles) |
|---|---|---|---|---|---|
| m1, seed 1 (run 9) | static | 665,035 | 792,209 | 40.3 MHz | not measured |
| v1s1 | static, seed 1 | 704,996 | 813,745 | 44.88 MHz | 861 |
| v1s2 | static, seed 2 | 731,047 | 842,971 | 46.66 MHz | 840 |
| v1h1 | heap, seed 1 | 789,534 | 901,973 | 63.57 MHz | 425 |

The unit box is the 10th to 90th percentile of a unit's cells in X times
the same in Y. With the static placer the groups still spread in streaks
(group 0 at X 3 to 95, Y 33 to 54 in v1s1), and the cut array's share of
the estimate stayed where it was (about 215,000 tiles with the line, set
data and memory outputs). With the heap placer each group now holds
together (group 0 at X 3 to 18, Y 60 to 92, group 4 at X 83 to 99, Y 44 to
66), and the placer's estimate for the core clock rose to 63.6 MHz, but the
algorithm unit spread out (187,463 tiles of the estimate against 96,316)
and the store's object nets doubled.

![Placement of v1s1](top-10.png)

The picture shows v1s1: engines 0 and 1 at the top (red, orange), engines
2 and 3 at the bottom (yellow, purple), the algorithm unit (brown) at the
bottom left and the cut array (blue) filling the space between them.

## Routing

| Run | Router | Result when this record was written |
|---|---|---|
| v1s1 | router2, 4 threads | overused 129,687 / 93,023 / 75,027 / 66,267 / 63,665 after iterations 1 to 5, then 64,059 and 66,414, stopped after 7 |
| v1s1 | router1 | 139,741 arcs of 327,973 left after 60 minutes, 109,304 after 94 |
| v1s2 | router1 | 149,813 arcs left after 61 minutes, stopped |
| v1h1 | router2, 4 threads | overused 104,142 / 88,745 / 83,560 after iterations 2, 3 and 5, 86,182 after 6, stopped |

For comparison, run 9's u1 netlist without regions stood at 70,561 after
iteration 4 and 69,440 after 5, and u1c1 (logic cells in regions) at 64,441
and 61,809. So v1s1 stops near the same level as u1c1, and it rose again at
iteration 6, as every earlier run did. The heap placement routes worse in
its first iterations than the static one.

## Cause and next fix

Grouping the units by collection does not by itself shorten the wires with
the static placer, which still smears the groups, but it lets the heap
placer keep each group together, and the core clock estimate rises from
40-47 MHz to 63.6 MHz. The design is still 80% full, and router2 stops at the
level of run 9. This run's congestion maps were not read. The next steps:

1. Let router1 run on v1s1 to the end, to see whether it converges where
   router2 does not.
2. Give the algorithm unit and the store a floorplan as well, since the
   heap placer spread them once the cut groups held together.
3. Reduce the engines' logic (8,234 logic cells each against the
   estimate of 5,500 LUTs), the largest share of the wire estimate (35-38%).

Not run: routing to completion, timing after routing, hold, any second seed
of the heap placement, and regions for the grouped units.
