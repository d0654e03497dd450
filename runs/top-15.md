# Whole design, run 15: the cut array without its shadow set, and the algorithm unit beside the output pins

Two placements of the same netlist, with and without the new floorplan of
the algorithm unit, on one seed. They show what the cut array change and
the floorplan do to the placement before any routing.

Netlist: the RTL of `66ad52b` (cut array without the shadow set, spy stamp
select), 71,108 logic positions (85.0%), 57,442 flip-flops (68.7%), 201
DP16KD (`make ci-pack`). `p15a` has the floorplan of `66ad52b`, `p15b` adds
the algorithm unit's 39 block RAMs beside the output pins (`aee88d7`,
`scripts/floorplan.py`, 265 cells fixed). Placement only:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/gt.lpf \
  --seed 1 --json gt_top_fp.json --placer heap --no-route --write placed.json
```

| Figure | run 14, p14a (old netlist) | p15a | p15b, algorithm unit fixed |
|---|---|---|---|
| HeAP time | 859 s | 606 s | 274 s |
| wirelength after refinement | 824,959 | 804,402 | 705,775 |
| core (70 MHz) | 54.79 | 52.34 | 66.67 |
| output frame (120) | 74.95 | 88.87 | 93.72 |
| Ethernet (125) | 93.20 | 83.77 | 91.98 |
| link 0 / 1 / 2 / 3 (120.02) | 124.25 / 141.18 / 101.18 / 156.15 | 136.20 / 167.42 / 144.80 / 151.95 | 180.12 / 147.84 / 121.29 / 143.33 |
| machine (40) | 161.63 | 126.04 | 149.84 |
| output serial (240.04) | 601.68 | 589.62 | 428.27 |

All figures are the placer's estimates at the end of placement, MHz.

With the algorithm unit next to the pins the placement needs 12% less wire
and took less than half the time, and every link clock is estimated above
its target. The output frame estimate rose only from 88.87 to 93.72 MHz,
so its limit is not only where the blocks sit. Its failing paths need a
routed report, which placement does not give. The core's estimate moved
from 52.34 to 66.67 MHz, but one seed of HeAP has spread by 12 MHz or more
on one netlist (runs 13 and 14), so this is not a measured gain of the
floorplan.

`runs/top-15.png` is the placement of `p15b`.

Not run: other seeds, routing of these placements (run 16 routes `p15b`'s
netlist), hold.
