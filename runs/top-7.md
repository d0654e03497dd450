# Whole design, netlist 3: placed, routing not finished

Netlist 3 of run 6 (commit `5200b5f`, `make synth`) places with the static
placer on every seed tried. Its strict legalisation now takes 8 to 20
minutes instead of hours, and a whole placement about 45 minutes. Routing
did not finish in this session: router1 was too slow to be useful and
router2 stopped removing overused wires after a few iterations. So
no clock is met on the device yet, and the figures below are the placer's
estimates, not routed timing.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 70,866 | 83,640 | 85% |
| TRELLIS_FF | 62,936 | 83,640 | 75% |
| TRELLIS_RAMW | 460 | 10,455 | 4% |
| DP16KD | 185 | 208 | 89% |
| MULT18X18D | 97 | 156 | 62% |
| EHXPLLL | 3 | 4 | |

![Device utilisation](top-7-utilization.png)

## Placement

| Seed | Strict legalisation | Annealing refinement | Router |
|---|---|---|---|
| 1 | about 8 min | 1,477 s | router1 |
| 2 | about 20 min | 1,213 s | router2 |
| 3 | about 20 min | 1,129 s | router2 |
| 4 | under 10 min | | router2, stopped at iteration 2 |
| 5 | under 10 min | 1,119 s | router2 |

The placer's timing estimate after placement, seed 2:

| Clock | Target MHz | Estimate MHz |
|---|---|---|
| core_clk | 70.00 | 40.92 |
| out_frame_clk | 120.00 | 62.82 |
| link 0 to 3 | 120.02 | 86.30 to 108.54 |
| eth_clk | 125.00 | 71.81 |
| eth_rxc | 125.00 | 169.43 |
| machine_clk | 40.00 | 80.88 |
| out_serial_clk | 240.04 | 371.75 |

Seed 1 gave much the same (core 40.10 MHz). The estimate of a placement is
usually pessimistic against the routed result, but the core clock is far
below its target. The critical paths are only printed after routing, so
their start and end points are not known yet.

![Placement of seed 1, by unit](top-7.png)

The picture shows the placement of seed 1 (a run with `--no-route` and
the same settings). Red, orange, yellow and purple are engines 0 to 3,
blue the cut array, teal the object store, brown the algorithm unit and
output link, green the link receivers, pink the host port and grey the
rest of the core. The full-width blocks are block RAMs and multipliers.
The engines take the left half around the multiplier rows, and the cut
array spreads over most of the right half.

## Routing

Router1 (the default, used on seed 1) had 334,223 arcs to route and after
23 minutes still had 280,311 of them left, so it was stopped. Router2 works
on all nets at once and reports the wires that more than one net uses:

```
Info:     iter=1 wires=1456035 overused=147276 overuse=182686 archfail=NA
Info:     iter=2 wires=1531649 overused=123151 overuse=138749 archfail=NA
Info:     iter=3 wires=1572442 overused=115396 overuse=125779 archfail=NA
Info:     iter=4 wires=1609001 overused=117804 overuse=127690 archfail=NA
Info:     iter=5 wires=1636884 overused=124966 overuse=135193 archfail=NA
```

Each iteration took 5 to 6 minutes. The overuse fell by about a tenth per
iteration for three iterations and then rose again on seeds 2, 3 and 5
alike (115,000 to 125,000 overused wires at iteration 5), so the routing is
heavily congested and may not close with the placement as it is. The likely sources are the
broadcast of all eight collections from the object store to the four
engines and the cut array, where 64 units each take the objects of two
collections, and the engines' lane inputs around their block RAM rows.

The same placement was then routed on its own with router2 on 12 threads
and its congestion maps written (`--router2-heatmap`). The overuse per
net after iteration 2, summed by unit:

| Unit | Overuse | Share |
|---|---|---|
| Pair engines | 132,118 | 42% |
| Cut array units | 44,575 | 14% |
| Cut array object line | 24,519 | 8% |
| Algorithm lanes | 16,027 | 5% |
| Everything else | 95,521 | 31% |

The worst single nets are the constant nets of the packer (792 and 561),
each engine's `transfer` (679, the load enable of every lane's A object),
the store's `current_slot` (528 and 462), `core_rst` (400) and the cut
array's group `copy` enables (up to 336). So most of the congestion is in
the engines, around the control nets that reach all twelve lanes.

## Next

1. Route one of these placements to the end with router2 and read the
   critical paths and the congestion map (`--router2-heatmap`).
2. Give each engine lane its own copy of the wide controls (`transfer`,
   the stage controls) and register the broadcast once more at the cut
   array's unit groups and at each engine, then check what the core
   clock's worst path is once a run is routed.
3. Region constraints for the engines around their block RAM and
   multiplier rows.

Not run: routing to completion, timing of any clock after routing, hold.
