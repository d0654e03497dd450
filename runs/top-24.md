# Whole design, run 24: the netlist of this round's unit changes, with the host port region

This run places the netlist of `03f8624`, which takes in every change since
run 21 that kept its place: the store's mask register
(`runs/mask-register-1.md`), the shared alignment scorer of the links and its
shorter RECORD update (`runs/link-area-1.md`), the cut array changes
(`runs/cuts-area-2.md`), the algorithm unit's evaluation copies
(`runs/output-5.md`), the link memories beside their links and the small
synchronous resets built into LUTs (`runs/top-23.md`). The engine column
reduction was taken out again (`runs/engine-area-2.md`).

`make ci-pack` on this netlist:

```
TRELLIS_COMB     63721 /  83640   76.2%
TRELLIS_FF       55981 /  83640   66.9%
TRELLIS_RAMW       719 /  10455    6.9%
DP16KD             201 /    208   96.6%
MULT18X18D          96 /    156   61.5%
TRELLIS_COMB at 76.2% is ABOVE the working limit of 72%
TRELLIS_FF at 66.9% is ABOVE the working limit of 65%
```

That is 2,823 logic positions and 474 flip-flops fewer than at `c402855`
(79.6% and 67.5%), still 3,500 positions and 1,600 flip-flops above the
working limits.

## Placement

Static placer with timing weights, `--no-route`, seeds 1 to 4, once as
before and once with the host port held beside the RGMII pins
(`scripts/place_regions.py`, X56 to X92 and Y1 to Y14, every host port cell
except the flash master's, 4,132 cells). Estimates in MHz:

| Seed | Host region | Wirelength | Core (70) | Output frame (120) | Ethernet (125) | Link 0 / 1 / 2 / 3 (120.02) |
|---|---|---|---|---|---|---|
| 1 | no | 652,654 | 71.11 | 81.99 | 91.94 | 109.36 / 165.18 / 105.01 / 119.96 |
| 2 | no | 653,981 | 71.97 | 81.99 | 89.03 | 125.13 / 147.73 / 96.10 / 102.50 |
| 3 | no | 652,730 | 69.15 | 79.22 | 93.15 | 142.84 / 161.66 / 101.65 / 129.99 |
| 4 | no | 647,280 | 74.47 | 79.67 | 90.75 | 136.48 / 168.15 / 105.01 / 129.99 |
| 1 | yes | 648,422 | **76.96** | 92.18 | **136.91** | 144.28 / 146.20 / 121.21 / 113.40 |
| 2 | yes | 649,921 | **76.41** | 91.85 | **135.17** | 142.71 / 137.53 / 118.16 / 109.93 |
| 3 | yes | 647,570 | **75.85** | 88.14 | **135.26** | 136.39 / 149.16 / 123.33 / 101.86 |
| 4 | yes | 650,980 | **75.04** | 95.90 | **125.69** | 144.18 / 141.78 / 110.73 / 104.12 |

The machine clock (40 MHz, 93.82 to 106.01), the output serial clock (240.04
MHz, 471 to 590) and the Ethernet receive clock (125 MHz, 132 to 187) are
above target on every placement.

On this netlist the region lifts the Ethernet estimate above its target on
all four seeds (125.69 to 136.91 MHz against 89.03 to 93.15), and the core
estimate too, from 69.15 to 74.47 MHz to 75.04 to 76.96, with slightly less
wire. On the netlist of `a71d99d` the same region had cost the core 3 to 10
MHz (`runs/top-23.md`); that netlist still had the alignment's long RECORD
path and the store without its mask register, and the two seeds there do
not say which of them made the difference. `scripts/pnr_run.sh` now runs
the region script, which stops nextpnr when it finds fewer than 2,000 host
port cells (seen failing on a copy that looked for `u_hostX`).

![Placement of 03f8624 with the host port region, seed 1](top-24.png)

## What misses

- The output frame clock, 88.14 to 95.90 MHz against 120 on every seed.
  `runs/output-5.md` found that the placer puts the registers that sample
  the frame marker beside the machine timing unit, up to 92 tiles from the
  lanes that they were copied for.
- Links 2 and 3 on the right edge, 101.86 to 123.33 MHz against 120.02. On
  the placement of `a71d99d` the link logic of link 2 spread over 40 rows
  (Y21 to Y61) beside its pins, and the walk still names the alignment
  scorer, under names that synthesis gave its registers.
- The device fill, above both working limits.

These are estimates before routing, which nextpnr's router changes.

## Routing

Two routes in `make pnr`'s configuration (`scripts/pnr_run.sh`: static
placer, host port region, router1, timing weights) were started on seeds 1
and 2 late in the session and stopped at the landing. Arcs left, from
router1's progress lines, against the best runs of `runs/top-20.md` (netlist
of `b0335bd`, 79.6% of the logic):

| Run | about 1,900 s | 2,900 s | 3,550 s | 4,150 s | 4,700 s |
|---|---|---|---|---|---|
| seed 1 | 118,089 | 92,847 | 81,184 | 71,443 | 63,648 |
| seed 2 | 114,210 | 83,054 | 72,075 | 63,227 | 55,975 |
| p20t1 (timing weights), run 20 | | 109,161 at 2,500 s | 89,581 at 3,700 s | | 76,679 at 5,000 s |
| p20s2 (no timing weights), run 20 | | 92,098 at 2,500 s | 79,310 at 3,700 s | | 70,898 at 5,000 s |

With timing weights, seed 2 had 55,975 arcs left after 4,700 s, where the
best run of run 20 had 70,898 after 5,000 s, and it was still falling by 10
to 15 arcs a second.
At run 20's rate of slowing that is still several hours from the end, so no
route finished, and there is no routed figure and no hold result.
