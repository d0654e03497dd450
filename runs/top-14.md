# Whole design, run 14: the complete design in make pnr's configuration, routes not finished

Run 13 placed the complete design with HeAP but did not route it. This run
let `make pnr`'s configuration (HeAP and router1, both with timing weights,
in one run, so the real clocks stay in force) go as far as it could on two
seeds, with one run without timing weights beside them to see whether the
router converges at all at 85% of the logic. None finished routing, so no
clock of the complete design has a routed figure.

Netlist: `make floorplan` of the RTL of `19a6ad8` with the host buffers of
`fe6eced` (tree of `5a0b00b`), 71,446 logic positions (85.4%), 63,731
flip-flops (76.2%), 185 DP16KD. nextpnr-ecp5 0.11.1, the committed LPF:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/gt.lpf \
  --seed S --json gt_top_fp.json --placer heap --router router1 [--no-tmdriv] \
  --report report.json --write routed.json --textcfg gt_top.config
```

## Placement

The placer's estimate at the end of placement (MHz):

| Clock | Target | p14a, seed 1 | p14b, seed 3 | p14c, seed 1, no weights |
|---|---|---|---|---|
| core | 70 | 54.79 | 62.31 | 46.91 |
| output frame | 120 | 74.95 | 94.30 | 73.77 |
| Ethernet | 125 | 93.20 | 87.44 | 55.22 |
| link 0 / 1 / 2 / 3 | 120.02 | 124.25 / 141.18 / 101.18 / 156.15 | 87.83 / 77.33 / 138.31 / 163.40 | 90.79 / 106.43 / 100.46 / 151.01 |
| machine | 40 | 161.63 | 174.03 | 108.17 |
| output serial | 240.04 | 601.68 | 544.07 | 487.57 |
| wirelength after refinement | | 824,959 | 830,392 | 845,346 |
| HeAP time | | 859 s | 2,041 s | 1,551 s |

Together with run 13 (72.52 and 60.69), HeAP's core estimate for this
netlist spreads from 54.79 to 72.52 MHz over four placements. The output
frame estimate stays at 74 to 95 MHz in every placement, because the
placer spreads the algorithm unit's 39 block RAMs over the whole width of
the die (run 13's placement has them from X4 to X111). Run 15 fixes them
next to the output pins.

## Routing

Router1, arcs left to route:

| Run | Router time | Arcs left | Fall over the last 1,000 s |
|---|---|---|---|
| p14a | 13,298 s | 167,116 | about 3,200 |
| p14b | 11,398 s | 197,266 | about 2,000 |
| p14c | 11,534 s | 191,065 | about 2,000 |

```
p14a  Info:    1184000 |   402821     780699 |  412   588 |    167116|      10.93   13298.00|
p14c  Info:     663000 |   192170     470765 |  467   533 |    191065|     103.09   11534.41|
```

At about two arcs a second every run would have needed close to another
day, unless the router speeds up near the end, so all three were stopped
at the figures above, p14a to make room for run 16. The run without timing weights is no
faster, so the router is short of wires, not slowed by the weights. Run
11 (82.1% of the logic, 73.8% of the flip-flops, no weights, static
placement) routed in 3 h 54 min; this netlist is at 85.4% and 76.2%.

## What it decided

- The complete design does not route in a session at this fill with
  router1, with or without timing weights. Area stays the first limit.
- The cut array's shadow set (6,144 flip-flops) went out after this run
  (`runs/cuts-ooc-7.md`), which brings the flip-flops to 68.7%. Logic
  stays at 85.0%.
- The algorithm unit is now fixed next to the output pins (run 15).

No timing report, no hold figure and no placement picture came out of
these runs, because nextpnr writes them only after routing.
