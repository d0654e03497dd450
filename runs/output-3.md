# Output unit area and timing, run 3

The whole design needed 94% of the logic positions, and the algorithm unit
held 432 TRELLIS_DPR16X4 of it, about 2,600 positions. They came from the
prescale accumulators (36 by 50 bits per lane, read asynchronously) and the
pre-counters (72 by 12 bits per lane). This run moves both into block RAM and
takes the types and prescales out of the twice-registered algorithm word.
The target for the unit alone was at most 7,000 logic positions, counted as
LUT4 + 2 CCU2C + 6 DPR16X4, with no more flip-flops than before and at most
16 more DP16KD.

## Changes

The accumulators of all eight lanes now sit in one memory of 36 rows by 400
bits, which Yosys maps to 12 DP16KD. A row is latched in stage B, registered
beside the block in R and cleared in C, so `count_d` is formed in the same
cycle as before. The write in stage F always lands before the next frame's
read because markers are at least six output cycles apart.

The pre-counters of all lanes sit in one memory of 72 rows by 96 bits (3
DP16KD). An entry is latched two cycles before stage E or a fetch uses it and
registered once beside the block. The block address is therefore formed from
the next values of the fetch address and the live set, and the section and
drain ends that move them are registered a cycle ahead for it. The two writes
that the block output does not show yet are compared with the address, and a
lane takes the written value (the stage F update or the zero of a fetch)
instead.

The algorithm word is split at bit 36. The literals are read in stage A as
before, and the types and prescales (bits 98 to 36) are read two cycles later
from a block of their own, so they are no longer carried through B and R.
Every lane still uses three DP16KD for its words.

## Result

Synthesis of `algo_unit` alone with `synth_ecp5 -nowidelut`:

| Cell | Before | After |
|---|---|---|
| LUT4 | 5,816 | 4,974 |
| CCU2C | 602 | 602 |
| TRELLIS_DPR16X4 | 432 | 0 |
| DP16KD | 32 | 47 |
| TRELLIS_FF | 6,249 | 5,965 |
| Logic positions | 9,612 | 6,178 |

`make -C tests/unit/output timing`, `algo_unit` with `out_link`, seeds 1 to 3
side by side. The before column was placed again from the run 2 RTL for this
table and gave the run 2 figures.

| Clock | Target | Seed | Before | After |
|---|---|---|---|---|
| `out_clk` | 160 MHz | 1 | 141.6 | 143.1 |
| | | 2 | 140.4 | 138.7 |
| | | 3 | 148.3 | 143.8 |
| `out_clk2x` | 320 MHz | 1 | 642.7 | 654.9 |
| | | 2 | 630.1 | 630.1 |
| | | 3 | 630.1 | 643.9 |
| `core_clk` | 93.3 MHz | 1 | 183.2 | 192.3 |
| | | 2 | 208.6 | 229.5 |
| | | 3 | 210.9 | 218.2 |

| Resource | Before | After | Device |
|---|---|---|---|
| TRELLIS_COMB | 9,979 | 6,480 | 83,640 |
| TRELLIS_FF | 6,286 | 6,002 | 83,640 |
| TRELLIS_RAMW | 432 | 0 | 10,455 |
| DP16KD | 32 | 47 | 208 |

```
seed 1: Max frequency for clock   'out_clk': 143.08 MHz (FAIL at 160.00 MHz)
Info:   clk-to-q  5.05  5.05 Source algorithms.accumulator_mem.0.3.DOB11
Info:    routing  1.94  6.99 Net algorithms.accumulator_read[137] (28,22) -> (28,8)
seed 2: Max frequency for clock   'out_clk': 138.66 MHz (FAIL at 160.00 MHz)
Info:   clk-to-q  5.05  5.05 Source algorithms.pre_mem.0.1.DOB15
Info:    routing  2.17  7.21 Net algorithms.pre_latched[69] (19,22) -> (19,3)
seed 3: Max frequency for clock   'out_clk': 143.82 MHz (FAIL at 160.00 MHz)
Info:   clk-to-q  5.05  5.05 Source algorithms.lane[4].datapath.setting_mem.0.0.DOB12
Info:    routing  1.91  6.95 Net algorithms.lane[4].datapath.setting_read[30] (46,22) -> (46,13)
```

![placement of seed 3, block RAM tiles in red](output-3.png)

The frame clock stays at 139-144 MHz, against 140-148 MHz before. The best
seed lost 4.5 MHz and the worst seed gained 1.5 MHz. As before, every worst
path starts at a block RAM output without its output register, and 47 blocks
fill the block RAM row beside the logic and part of the next one, about 24
rows away.

Earlier placements in this run were slower. With the pre-counters latched
only one cycle ahead, their block output went straight into `pre_f` and
`flush_value` across the die (124-136 MHz). With the block address formed
from the marker, the drain state and the entry increment in the same cycle,
that logic and its route to the block held the worst seed to 115-132 MHz in
three placements. The registered section end, drain end and next entry,
added one at a time, took these paths out.

## Checks

`make -C tests/unit/output test` passes (799 records), and `make -C
tests/unit/output break` fails all 20 planted expectations. Each of the four
write-bypass flags of the pre-counters was also tied to zero by hand in a
copy of the unit, and the counter check failed each time. In another copy the
registered section and drain ends were compared with the originals on every
cycle of the testbench, with no difference in 86,619 cycles (3 section ends
and 3 drain ends). The lint command of the unit is clean.

## Not checked

The 160 MHz target is still missed on every seed. The ODDRX1F was not placed
and hold was not analysed. The argument that markers are at least six output
cycles apart, which the accumulator read relies on, comes from the machine
domain's `out_frame` register and is not exercised by a testbench with short
frames. The full design was not placed again with the smaller unit.
