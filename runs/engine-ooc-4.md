# Pair engine out of context, run 4: area cut

The whole design did not place, and the four pair engines were the largest
part of it. One engine synthesized with `synth_ecp5 -nowidelut`, as in the
whole-design flow, took 9,304 TRELLIS_FF and 9,523 logic positions (LUT4 +
2 x CCU2C + 6 x TRELLIS_DPR16X4). The targets were at most 7,300 FF and
8,300 positions per engine, with at most 24 DP16KD, the same 24
multipliers, the same ports and schedule, and 93 MHz after routing.

## Where the area went

Most flip-flops were delay registers. Every lane kept the square of Δφ, the
key exponent and two flags for four or five stages (about 176 FF a lane),
and the engine edge registered all eight collections (400 FF) before
picking A and B. The logic was spread wider. The reduction took about
1,190 LUT4, because it masked all 720 pass bits in LUTs and read the
double-buffered op 0 matrix through a mux. The window compare and the
leg η cut were written with "less or equal", which yosys maps to a carry
chain plus a zero detect in LUTs (about 20 LUT4 per 29-bit compare). The
two table indices were a priority select of seven octaves (45 LUT4 each),
and the two 2-entry window arrays became 16 DPR16X4.

## What was changed

In the lane, stages 4 to 8 now live in one block RAM per lane used as a
delay line. Each cycle we write the Δφ square, the key exponent, the zero
flag and the pair qualifier (34 bits) at a write address counted by the
engine, and read the word written four cycles before, at the same address
with bit 2 inverted. The array is plain SystemVerilog with a synchronous
read and `ram_style = "block"`, and yosys maps it to a DP16KD in 512 x 36
mode (`mapping memory ... delay_line via $__PDPW16KD_`, twelve times). To
fit, the exponent is formed in stage 3: the engine streams 46 minus the B
shift, the lane subtracts its A shift in stage 1, and stage 3 adds the
larger table exponent with the product's top bit as carry. The stage 4
select now picks the leading entry from one compare, and an off entry
zeroes the second term through the shift-clear bit. The table index brings
the leading one to bit 7 in shift steps of 4, 2 and 1.

In the engine, A and B are picked before the edge register with a one-hot
copy of the op word's collection fields, read from LUT RAM with the
incoming bank and pass. The window is read from the descriptor when the
first column of an op enters stage 9, which removes the two window arrays
and the window copy in the latched descriptor. The leg η cut compares η
against both limits instead of taking the absolute value, and the pT
normalizer works in shift steps. In the reduction, op 0 is shifted into
its own line and copied with its last column, and the meta of ops 0 and 1
is copied at the op 2 transfer, so that neither needs a buffer mux. The B
masks clear the masked columns of the pass matrix through the flip-flops'
synchronous reset one cycle after the context arrives, and the A masks
reset the registered row OR, so the reduction is left with plain ORs.
The condition bits still leave at t = 92 and mask writes keep their cycle.

Both compares in the lane are now written as "greater or equal".

## Results

| Figure | Before | After |
|---|---|---|
| TRELLIS_FF | 9,304 | 6,669 |
| LUT4 | 6,663 | 5,451 |
| CCU2C | 1,244 | 1,213 |
| TRELLIS_DPR16X4 | 62 | 50 |
| Logic positions | 9,523 | 8,177 |
| DP16KD | 12 | 24 |
| MULT18X18D | 24 | 24 |
| Fmax after placement, seed 1 | 84.89 MHz | 105.46 MHz |
| Fmax after routing, seed 1 | 101.85 MHz | 110.10 MHz |
| Fmax after placement, seed 2 | not run | 103.47 MHz |
| Fmax after routing, seed 2 | not run | 112.91 MHz |

One lane alone is now 314 FF, 331 LUT4 and 97 CCU2C with one DP16KD
(489, 386 and 100 before). Both runs used `--placer static` at 93 MHz,
with the netlist from the Makefile's `ooc` target, which now synthesizes
with `-nowidelut`.

```
Info:     Total LUT4s:      8177/83640     9%
Info:      Total DFFs:      6669/83640     7%
Info: Max frequency for clock 'clk': 110.10 MHz (PASS at 93.00 MHz)   (seed 1)
Info: Max frequency for clock 'clk': 112.91 MHz (PASS at 93.00 MHz)   (seed 2)
```

The worst path has moved from the window compare of stage 9 (9.81 ns
before, 7.69 ns of it routing) to the delay line read. In seed 1 it runs
from DOB8 of the lane 11 block RAM through the ΔR² adder into `value_9`,
9.09 ns, of which 5.05 ns is the clock-to-output of the block RAM without
its output register. Seed 2 has the same path in lane 2 (8.86 ns).

## Checks

The unit test passes for seeds 1 to 3 with the broadcast 0, 1 and 2 cycles
late, and the netlist test passes. The netlist test now also synthesizes
with `-nowidelut`, and its DP16KD model gained the 512 x 36 mode, written
on port A with the four byte enables on ADA3 to ADA0 and read on port B.
The simulation logs of the new RTL and the previous one were compared byte
for byte, with pass rows, condition bits, mask writes with their cycle and
register answers. They are identical for seeds 1 to 3 and for seeds 5 to
10 at each of the three broadcast delays. One lane was also run against
the previous lane for 30 million random cycles with consistent modes per
pair, with no difference in the hit bit.

Lint with the project's `--timescale 1ps/1ps` is clean. Without it,
Verilator stops on TIMESCALEMOD for every module, as it did before this
change, because the multiplier model carries a `timescale` and the RTL
does not.

## Not checked

Hold was not looked at, seed 3 was not run, and the previous netlist was
routed with seed 1 only. Out of context the input ports are not timed, so
the broadcast path is unchecked. It now has a LUT RAM read and two LUT
levels behind the store's output register, and the whole-design run must
show it at 70 MHz. The top-level testbench, its smoke test and the
four-state run were not run for this change. Note that the delay line
counter is reset, so that a four-state simulation leaves no unknown
address behind.

The reduction now relies on the schedule in two places that the old buffers
did not: the op 0 copy and the meta copy at the op 2 transfer assume that
the next event's op 0 ends and its op 2 is latched after t = 88, and the
window read at stage 9 assumes that a running bank is never written.
