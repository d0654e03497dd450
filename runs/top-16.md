# Whole design, run 16: routing the lighter netlist, stopped at the landing

Run 15 placed the netlist of the RTL of `66ad52b` with the algorithm unit
fixed beside the output pins (`aee88d7`) in 274 s with 706,000 of wire.
This run routes it in `make pnr`'s configuration (HeAP and router1 with
timing weights, one run) on seeds 1 and 2, and with router2 on seed 1.
None had finished when the work landed, so no clock has a routed figure.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/gt.lpf \
  --seed S --json gt_top_fp.json --placer heap --router router1|router2 \
  --report report.json --write routed.json --textcfg gt_top.config
```

| Run | Placement (core / output frame estimate) | Router time | Arcs left or overuse |
|---|---|---|---|
| p16a, seed 1, router1 | 66.67 / 93.72 MHz, wire 713,661 | 4,425 s | 144,493 arcs |
| p16b, seed 2, router1 | wire 705,875 | 4,353 s | 127,504 arcs |
| p16c, seed 1, router2 | 66.67 / 93.72 MHz | iteration 10 | 96,290 wires overused |

```
p16a  Info:     755000 |   248665     503916 |  375   625 |    144493|       8.10    4425.34|
p16b  Info:     832000 |   272858     555378 |  499   501 |    127504|       6.72    4353.27|
```

Against run 14 on the netlist of `19a6ad8`, router1 is much further at the
same time: run 14's p14a still had 167,116 arcs left after 13,298 s, while
p16b is at 127,504 after 4,353 s. Router2 again rises after its first
iterations, as in runs 8 to 10. The lighter cut array and the fixed
algorithm unit therefore help the router, but whether router1 finishes,
and at what frequencies, is not known.

Not run: the end of routing, timing and hold reports, the bitstream, other
seeds.
