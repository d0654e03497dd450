# Whole design after the area work: placement

Run 5 did not place, at 94% of the logic and 90% of the flip-flops. Since
then the pair engines, the algorithm unit and the cut array were cut down
(`runs/engine-ooc-4.md`, `runs/output-3.md`, and the cut units' pass bits
moved to LUT RAM), and three netlists of the whole design were placed with
nextpnr-ecp5 0.11.1 (`--placer static` and `--placer heap`, seed 1, the
committed LPF, router1). Each netlist was synthesized with `make synth`.

| Figure | Run 5 | Netlist 1 | Netlist 2 | Netlist 3 |
|---|---|---|---|---|
| Commit | before this session's changes | `e2686c6` | `1a583e5` | `5200b5f` |
| LUT4 | 50,749 | 45,070 | 44,692 | 44,862 |
| CCU2C | 9,629 | 9,504 | 9,494 | 9,446 |
| TRELLIS_DPR16X4 | 768 | 352 | 460 | 460 |
| TRELLIS_COMB after packing | 79,140 (94%) | 70,546 (84%) | 70,792 (85%) | 70,866 (85%) |
| TRELLIS_FF | 75,484 (90%) | 63,341 (75%) | 62,936 (75%) | 62,936 (75%) |
| DP16KD | 134 | 197 (95%) | 185 (89%) | 185 (89%) |
| MULT18X18D | 97 | 97 | 97 | 97 |
| LSR groups under 8 flip-flops | | 463 | 463 | 131 |

## What the placers spend their time on

Both placers now find room, but legalisation takes most of the time. The
heap placer on netlist 1 ran twelve iterations in 6,854 s, 6,563 s of them
in strict legalisation, and then went on to its annealing refinement. The
static placer spent 11 minutes on its analytic steps and then stayed in its
single strict legalisation of 92,116 cells for more than two hours.

```
Info:     at iteration #1, type ALL: wirelen solved = 38321, spread = 2311434, legal = 3669385; time = 1110.18s
Info:     at iteration #12, type ALL: wirelen solved = 488046, spread = 879656, legal = 1333267; time = 260.66s
Info: HeAP Placer Time: 6854.29s
Info:   of which strict legalisation: 6562.95s
```

Two causes were found in the netlist and the placer.

Block RAM was 95% used. The static placer legalises block RAMs and
multipliers first, and on netlist 1 that step alone moved the placement
wirelength from 271,000 to 867,000. The cut array's object line is 16 rows
deep and held twelve block RAMs, so it went to LUT RAM (netlist 2, 185
blocks), and the same step then added 414,000 instead of 596,000.

nextpnr-ecp5 requires every flip-flop of a logic tile (eight of them) to
share one clock and one LSR net, and the two flip-flops of a slice one
clock enable. Yosys turns any register written as `cond ? 0 : x` into a
synchronous reset on LSR, and in the engines that gave 336 flip-flops an LSR
net of their own (the reduction's A-mask gate and the top bits of two lane
registers). Each of them needs a tile with no other flip-flop, and the
legaliser finds such tiles only by random search once the device is three
quarters full. Written as plain AND and OR terms (netlist 3), the design
keeps 131 LSR groups under eight flip-flops instead of 463, and needs 8,106
tiles for its clock and LSR groups instead of 8,401, out of 10,455.

The clock enables remain: 1,897 distinct CE nets, which need 31,957 of the
41,820 slices when each is packed two to a slice.

## Not checked

Seeds other than 1 were not run to the end, and no placement here was timed
or routed; the routing runs follow in run 7.
