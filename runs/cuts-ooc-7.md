# Cut array out of context, run 7: set words loaded straight from block RAM

Until this run every cut unit kept its threshold set twice, a 96-bit working
register for the compare and a 96-bit shadow that 16 set block RAMs of four
units each filled during the pass before and that was copied at each pass
boundary. The shadow is gone. The compare now runs in three stages one cycle
apart, P (word 2, φ window, charge, collection, enable), T (word 0, pT and
quality) and E (word 1, η and isolation). A word is due one cycle after the
previous one, so a set block RAM that serves only two units can load all six
words of its units on six consecutive cycles straight into the working
registers. The array has 32 set memories instead of 16 (201 of the 208
DP16KD in the design). The object line is split by stage into three LUT RAMs
read at three depths, so each field reaches its stage in its own cycle with
the same flip-flops and LUT RAM as before.

The unit of an odd slot runs three objects behind the unit beside it,
because its memory's three reads come after those of the even slot. Its set
4 window ends with objects 0 to 2 that the store sends again in the
turnaround (`read_cycle` 60 to 62, pass 5, not active), and the array
registers all 64 conditions 23 cycles after the clean context instead of
20. The core samples them at `t = 92`, so the latency is unchanged.

Two problems came up on the way:

* `synth_ecp5` removed the second compare of the φ chain and tied its
  result (φ above the window) to 0. The φ chain has an odd number of halves,
  and the spacer that padded it sat behind the last result. The pad now sits
  in front, and `make -C tests/unit/carry test` proves the unit's three
  chains with the logic that reads them equal to the RTL after `synth_ecp5`.
  On the chain with the pad behind, that proof fails. The Verilator unit test
  cannot see this, because it runs the RTL.
* Yosys put its read-write bypass on every set memory, 32 LUTs each, 1,024
  in all. The register port writes only a bank that no event reads, so the
  memories carry `no_rw_check`.

The flow is `make -C tests/unit/cuts ooc RUN=7 SEED=1` (`ooc.ys`,
nextpnr-ecp5 0.11.1 with `--out-of-context --freq 93 --placer static
--router router2 --threads 1`).

```
Info: 	              DP16KD:      40/    208    19%
Info: 	          TRELLIS_FF:   15869/  83640    18%
Info: 	        TRELLIS_COMB:   13723/  83640    16%
Info: 	        TRELLIS_RAMW:     172/  10455     1%
Info: Max frequency for clock 'clk': 82.38 MHz (FAIL at 93.00 MHz)
Info:     iter=10 wires=350025 overused=7675 overuse=7838 archfail=NA
Info:     iter=28 wires=394905 overused=12732 overuse=13021 archfail=NA
```

The placer's estimate is 82.38 MHz against 93. Router2 did not converge. Its
overuse fell to 7,838 at iteration 10 and rose to 13,021 by iteration 28,
where the run was stopped after 25 minutes. It behaved the same on the
array before run 6 (`runs/cuts-ooc-6.md`). An earlier placement of the netlist that still had the bypass logic gave 91.32
MHz and behaved the same in router2 (8,158 at iteration 10, 11,124 at
iteration 19).

## Before and after

Cells of the cut array are counted in the synthesized whole design
(`make synth`, cells whose names begin with `u_core.u_cuts`). Before is
`8e0f4a9`, after is `dfa43d6`. The device fit is `make ci-pack`.

| Figure | Before | After |
|---|---|---|
| LUT4 | 6,955 | 6,450 |
| CCU2C | 2,644 | 2,713 |
| TRELLIS_FF | 22,140 | 15,847 |
| TRELLIS_DPR16X4 | 172 | 172 |
| DP16KD | 24 | 40 |
| Whole design TRELLIS_COMB packed | 71,446 (85.4%) | 71,082 (85.0%) |
| Whole design TRELLIS_FF packed | 63,731 (76.2%) | 57,438 (68.7%) |
| Whole design DP16KD | 185 | 201 |
| Out of context, seed 1 | 74.11 MHz placed, not routed (`3567546`, run 6) | 82.38 MHz placed, not routed |

The flip-flops fall by 6,293, mostly the 6,080 bits of the shadow and 3 per
unit in the compare pipeline. Each unit gains one CCU2C, because three chains
need a spacer at each end where one chain needed two in all.

The unit test passes (254 events, 0 errors) and its fail-demo fails as it
must. The top-level testbench passes reference, cleaned, nonnested, swap and
the five phase_sweep runs, with `L = 78` on every event.

## What is not met and what was not run

The array does not meet 93 MHz out of context. The placed estimate is below
the target and router2 did not route it. The critical path of this
placement was not reported, because nextpnr prints it only after routing.
The whole design is still above the working limits of 72% logic and 65%
flip-flops. The four set memories on row Y70 were not placed or timed with
the rest of the design.

Not run: seed 2, router1 out of context, the whole design through `make
pnr`, the netlist smoke case, and the unit test on the cut array's own
netlist, which would catch a synthesis fault such as the one above in the
whole array rather than in the chains alone.
