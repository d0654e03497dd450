# Whole design, run 11: the pass matrix clear, router1, the whole design routed once

Run 10 left router2 near 64,000 overused wires. This run read router2's
congestion maps for the first time (`scripts/route_heatmap.py`), found
that the pair engines' pass matrix tied the twelve lanes of an engine
together through its clears, removed that, and moved the place and route
flow to router1 without timing weights, which keeps reducing the arcs left
where router2 stops. One run, placement e2 on the netlist of `844bf90`,
finished routing after 3 h 54 min, the first whole-design route of the
project. No clock but the machine clock and the Ethernet receive clock
meets its target.

All runs used nextpnr-ecp5 0.11.1 with the committed LPF on the netlist of
`make floorplan`, the static placer unless noted, and routed the written
placement in a second run (`--no-pack --no-place`). "No timing weights"
means `--no-tmdriv` at placement and `timing_driven` = 0 in the placed
netlist at routing (`scripts/route_settings.py`).

## Netlists

| Netlist | Commit | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 |
|---|---|---|---|---|---|
| run 10 | `04f1a6a` | 44,976 | 9,446 | 61,507 | 460 |
| pass matrix without clears | `844bf90` | 45,922 | 9,447 | 61,747 | 460 |
| cut shadow shift, select copies | `916aebb` | 45,982 | 9,447 | 61,931 | 460 |

DP16KD 185, MULT18X18D 97, EHXPLLL 3 and 51 I/O in all three.

## What router2's maps show

On run 10's netlist (static placer, seed 1, placement s1), after iteration
3 of router2 (`route_heatmap.py .../h 3`), the overused wires were the
short general wires and the tile-internal ones, and no wire type stood out:

| Wire type | Wires | Used | Overused |
|---|---|---|---|
| NONE (tile-internal) | 1,349,704 | 31.7% | 22,789 (1.7%) |
| V02 | 192,000 | 71.0% | 18,014 (9.4%) |
| H06 | 95,504 | 55.8% | 8,730 (9.1%) |
| H01 | 68,604 | 51.2% | 6,425 (9.4%) |
| H02 | 191,008 | 70.1% | 6,228 (3.3%) |
| H00 | 47,000 | 65.4% | 4,871 (10.4%) |
| V01 | 47,500 | 63.0% | 4,234 (8.9%) |

The overuse by net name was 35% in the pair engines, 30% in the cut array
and its memories, 10% in the algorithm unit and 5% in the links. Over the
die it was spread everywhere, with 1,500 to 2,000 overused wires per block
of 8 x 8 tiles around the store in the middle against 200 to 1,000
elsewhere. So the design wants more short wire than the device has almost
everywhere, not in a few hot spots.

Three router2 settings were tried because their effect could be read in
nextpnr's source:

- Router2 scales the present-congestion cost of an arc by (1 - crit²),
  so an arc on a critical path ignores other nets on its wires. With the
  core clock at 45 MHz against 70 many arcs are critical. Routing without
  timing weights (s1nt) lowered the best overuse only from 63,431 to
  62,085.
- Router2 keeps an arc within its bounding box plus 3 tiles. With a margin
  of 8 (e1bb) its best fell from 44,125 to 41,090, and it rose again from
  iteration 8 on, as every router2 run has.
- Router2 raises the present-congestion weight by 2 each iteration, and
  each rise came with longer routes (1.50 million wires used at iteration
  5, 1.60 million at 12 on e1bb). With the box of 8 and a step of 0.5
  (f1slow on f1, e1slow on e1) or 0.25 (f1slow2 on f1) it came down to
  37,131 (iteration 14), 35,492 (14) and 35,323 (20), and rose again
  after that.

A higher history weight (histCongWeight 3, s1hist) was worse after three
iterations (82,581 against 70,949) and was stopped.

## The pass matrix clear

`scripts/wire_estimate.py` put 12% of the spanning-tree estimate of run
10's placement in the engines' pass matrix: the rows, their clears and the
row reduction. Each engine cleared the columns of its pass matrix that a
removal mask took out, one clear per column of twelve flip-flops, one in
each lane. Yosys made each clear an LSR net, and since the eight
flip-flops of a tile share one LSR, the twelve flip-flops of a column had
to sit together, which pulled every lane's rows towards every other lane.
The engine now keeps the rows without a clear and masks the removed
columns as it reduces the rows, on the same cycle as before
(`rtl/pair_engine.sv`, commit `844bf90`). The engine testbench (three
seeds) and the smoke, cleaned and reference cases of the top-level
testbench pass, with 946 more LUT4 and 240 more flip-flops.

| Placement | Netlist | Placer | Wirelength | Added by legalisation | Spanning-tree estimate | Router2 lowest overuse |
|---|---|---|---|---|---|---|
| s1 | run 10 | static, timing weights | 704,996 | 244,401 | not measured | 63,431 (iteration 5) |
| snt | run 10 | static, no timing weights | 706,807 | 308,973 | 807,871 | 55,992 (5) |
| e1 | `844bf90` | static, no timing weights, seed 1 | 596,764 | 139,924 | 696,973 | 44,125 (6) |
| e2 | `844bf90` | same, seed 2 | 610,781 | 141,036 | | 47,591 (6) |
| rg1 | `844bf90` | seed 1, cut groups' logic in regions | 626,389 | 120,747 | | 51,052 (5) |
| he1 | `844bf90` | heap, no timing weights | 765,745 | | | 139,748 (1), stopped |
| h1 | run 10 | heap, timing weights | 789,534 | | | 82,029 (4, no timing weights at routing) |

The engines' share of the spanning-tree estimate fell from 329,181 to
244,209. After the change the cut array holds the largest share of the
overuse (40% against the engines' 29%), and its units are still smeared:
the middle 80% of a cut unit's 473 cells spans a median of 1,148 tiles in
e1, against 107 tiles for the 681 cells of an engine lane. The two smaller
cut unit changes of `916aebb` (the shadow set loaded as a shift, so each
set memory bit drives one flip-flop per unit instead of three, and the
collection select in four copies along the chain) did not change the
placer's wirelength beyond the spread of seeds (618,119, 617,123 and
621,268 on seeds 1 to 3).

## Router1

Router1 without timing weights routed more of the design in its first hour
than with them on the same placement (r1s1: 104,653 arcs left, against
139,741 in run 10), and it keeps reducing the arcs left where router2
turns back:

| Run | Placement | Netlist | Arcs left after 1 h | after 2 h | Last reading |
|---|---|---|---|---|---|
| r1s1 | s1 | run 10 | 104,653 | | 84,981 after 85 min, stopped |
| r1h1 | h1 (heap) | run 10 | | | 197,789 after 38 min, stopped |
| r1snt | snt | run 10 | 65,789 | | 64,111 after 70 min, stopped |
| r1e1 | e1 | `844bf90` | 40,554 | 23,979 | 3,904 after 255 min, stopped |
| r1e2 | e2 | `844bf90` | 41,832 | 23,296 | **routed** after 234 min (router1 time 14,061 s) |
| e5 | seed 5 | `844bf90` | 42,531 | 27,286 | 15,325 after 233 min, stopped |
| r1f1 | f1 (= `make pnr`, seed 1) | `916aebb` | 44,323 | 31,131 | 26,213 after 203 min, stopped |
| r1f2 | f2, seed 2 | `916aebb` | 39,255 | 28,547 | 14,371 after 212 min, stopped |
| f3 | seed 3 | `916aebb` | 41,338 | 23,770 | 876 after 214 min, stopped |

r1s1, r1h1 and r1snt were stopped once the placements of `844bf90` did
better; the other runs marked stopped were stopped after r1e2 had
finished, to free the machine for the final checks.
Each run routes 329,640 arcs (329,901 at `916aebb`). Router1's progress falls
from hundreds of arcs a second in its first minutes to 2 to 4 a second
after two hours, and it moves in bursts: r1e2 stood between 23,000 and
24,600 for about 17 minutes before it fell again.

`make pnr` at `76436d3` (seed 1 on the netlist of `916aebb`) placed the
design with the same wirelength as f1 (618,119), so the placement is
reproduced by the committed target; its routing was stopped with 15,503
arcs left after 189 min.

## The routed run (r1e2)

Placement e2 (static placer, seed 2, no timing weights) of the netlist of
`844bf90`, routed by router1 with seed 2 and no timing weights. The
netlist of `make floorplan` at `844bf90` was synthesized again at the end
of the run and is byte for byte the one routed; the RTL at the head of
this record's commit is that of `844bf90` again (the cut unit changes of
`916aebb` were taken out). `make pnr` (seed 2) runs the same two nextpnr
commands; it was run for seed 1 and gave the same placement as f1, and was
not run for seed 2. `ecppack --compress` packed the routed configuration
into a bitstream of 1,927,009 bytes.

The routing run reads a placed netlist without packing, so it loses the
clock constraints that packing derives from the LPF and the PLLs and
reports every clock against 12 MHz. The targets below are those of the
placement run's log (`pnr_report.py --targets`, `make pnr` does the same).
Its hold analysis ran with the 12 MHz constraints: same-clock hold does not
depend on them, the cross-domain paths were not analysed against the real
clocks.

```
Info: Routing complete.
Info: Router1 time 14060.56s
```

| Clock | Target (MHz) | Fmax routed (MHz) | Critical path start | Critical path end | Logic / routing (ns) |
|---|---|---|---|---|---|
| core | 70.00 | 40.32 | `u_decode.held` | `u_core.removal_on[1]` (CE) | 5.37 / 19.43 |
| output frame | 120.00 | 65.80 | `u_algo.cycle` | `u_algo.rec_byte` | 1.92 / 13.28 |
| output serial | 240.04 | 219.44 | `u_out.second_bit` | `out_data[1]` ODDRX1F | 0.56 / 4.00 |
| machine | 40.00 | 114.82 | `u_timing.code` | `u_timing.out_start` (LSR) | 2.27 / 6.44 |
| Ethernet | 125.00 | 85.84 | `eth_rst` | `u_host.u_engine.header` (CE) | 1.08 / 10.56 |
| Ethernet receive | 125.00 | 127.21 | `u_host.u_rx.rx_byte` | `u_host.u_rx.count` (CE) | 1.50 / 6.36 |
| link 0 | 120.02 | 98.38 | `g_link[0].u_link.held_set` | `align.state` | 1.50 / 8.66 |
| link 1 | 120.02 | 118.23 | `deframe.beat` | `deframe.trailer_flag` (CE) | 1.50 / 6.96 |
| link 2 | 120.02 | 107.71 | `g_link[2].u_link.held_set` | `align.setting_kept` (CE) | 1.08 / 8.20 |
| link 3 | 120.02 | 117.15 | `link3_data[1]` IDDRX2F | `align.rotation_now` | 1.54 / 7.00 |

nextpnr's final timing report lists no hold violation. Use as routed:
TRELLIS_COMB 68,632 (82.1%), TRELLIS_FF 61,747 (73.8%), DP16KD 185 (88.9%),
MULT18X18D 97 (62.2%), EHXPLLL 3 of 4, CLKDIVF 4 of 4, ECLKSYNCB 4,
TRELLIS_IO 51, IOLOGIC 23, SIOLOGIC 11, DCCA 11.

Routing takes three to five times the delay of the logic on every
critical path. The core clock's worst path runs from the register decode
through an address compare that Yosys put into the 97th multiplier, across
the die (2.23 + 5.51 + 2.71 + 6.15 ns of routing), to a clock enable of the
removal op registers. The placement had no timing weights, and the placer's
estimates of it were lower still (core 35.2 MHz, output frame 65.2 MHz).

The other runs, on placements of the same netlists, were stopped before
they finished (table above); f3 had 876 arcs left.

Cells as placed in e2 (`844bf90`, the routed run):

| Unit | Logic positions | Flip-flops |
|---|---|---|
| Pair engines 0 to 3 | 8,515 / 8,504 / 8,445 / 8,462 | 5,418 each |
| Cut array | 13,275 | 22,140 |
| Algorithm unit | 6,243 | 5,953 |
| Object store | 4,649 | 2,289 |
| Links 0 to 3 | 2,035 / 2,024 / 2,069 / 2,037 | 1,321 to 1,331 |
| Host port | 1,633 | 1,241 |


![Routed placement of e2](top-11.png)

The picture shows the routed placement of e2: engines 0 and 1 at the top (red,
orange), engines 2 and 3 below the middle (yellow, purple), the cut array
(blue) in bands between and among them, the store (teal) in the middle,
the links (green) along the top and in the middle band, the host port
(pink) on the left and the algorithm unit (brown) at the bottom.

## Cause and next fix

The whole design routes, once, after four hours of router1 on a placement
without timing weights, and misses every clock target but two. The design
asks for nearly all the short wire the device has over most of the die. Removing the pass matrix clears took a sixth off the placer's
wirelength and a fifth off router2's lowest overuse, and let router1
without timing weights finish on one of six placements. The cut array now holds about 40% of router2's overuse, and
the middle 80% of each unit's 473 cells spans a median of 1,148 tiles,
where about 30 tiles would hold them. The units are flip-flop heavy (1.7
flip-flops per logic position, against 0.64 for an engine), and the placer
spreads flip-flops and logic separately, which is a likely cause; it was
not tested here. The design is 82% full where the requirements' estimates come to about 65%;
the diagnostic of run 9 without the cut array (65%) nearly routed. The
next fixes, in order:

1. Keep e2 as the reference placement, and bring timing weights back into
   the placement step once the design routes with a margin, since the
   routed clocks are 1.5% to 45% below their targets. The register decode
   path of the core clock wants a pipeline stage or a multicycle proof.
2. Fewer flip-flops in the cut array and the engines: the engines' B line
   and its first stages (about 2,500 flip-flops over the four engines) are
   a plain twelve-cycle delay that fits LUT RAM, and the cut units' shadow
   and working sets (192 flip-flops a unit) are the largest share.
3. A placement that keeps each cut unit together, for example regions per
   group of eight sized for their flip-flops, now that each unit's shadow
   has one clock enable instead of three.

Not run: `make pnr` for seed 2, cross-domain hold against the real clocks,
the smoke case on the routed netlist, router2 with timing
weights on the netlists of `844bf90` and `916aebb`, a heap placement of
`916aebb`, and the flip-flop reductions named above.
