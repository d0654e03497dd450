# Cut array area, run 2: fewer logic positions and flip-flops

The array keeps its 64 units, five sets per unit and bank, three compare
stages, four legs and every width and capacity, and its conditions still
appear 23 cycles after the clean context. We looked again at what the
mapper makes of the unit and at what the array registers where, and seven
changes take logic and flip-flops out without moving a result to another
cycle:

- `6a18505`: each group copies only the controls that it reads. The units
  use the combiner load strobes of steps 0 and 1 only, and a group needs
  the link flags of its own four collections, not of all eight. The copies
  carry `(* keep *)`, so the unused bits had stayed.
- `07aff67`: the register port reads a unit's slot from a table built at
  elaboration. The old function compared the unit number with all 64 slots
  and cost 104 LUT4.
- `78fa68c`: the set memories take the low 30 bits of a set word and both
  write addresses straight from the request registers, which hold until the
  write because no request is taken in an ack cycle. Only the enables, the
  combiner word and the two top bits of a set word (which carry the φ wrap
  flag) keep their second register.
- `f55a321`: the quality lookup of stage T is built from ten instantiated
  LUT4 cells, 4-to-1 steps of two LUTs each in which the first LUT passes
  select bit 0 on when bit 1 is set. The mapper built it from 2-to-1
  multiplexers. `scripts/lut4_box.sv` gives read_slang the ports, and
  `sim/ecp5/LUT4.v` is the simulation model.
- `2fe4e04`: stages 2 to 11 of the broadcast control and of the `red.start`
  delay sit in one 12-bit LUT RAM, read ten cycles after it is written.
  The RAM has no reset, so stage 12 takes zero until ten cycles after a
  reset, as the shift registers did.
- `637edc7`: each group clears its units' conditions on a reset or on an
  update without a clean context through one signal, so `red_ok` leaves
  the AND of the subsets in every unit.
- `d687a56`: the register port writes each leg as a code (sets 0 to 3 as
  they are, set 4 as 5, no set as 4), and a unit picks the leg's set in
  three instantiated LUT4 cells instead of four. The memories have no read
  on the bus, so the code is never seen.

Cells are Yosys's stat of the array alone (`tests/unit/cuts/ooc.ys`,
`synth_ecp5 -nowidelut`), each row on the RTL of its commit. A logic
position is LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4.

| Array | LUT4 | CCU2C | DPR16X4 | Positions | TRELLIS_FF |
|---|---|---|---|---|---|
| before (`ea1d923`) | 5,621 | 2,699 | 172 | 11,707 | 15,252 |
| group copies trimmed (`6a18505`) | 5,619 | 2,699 | 172 | 11,705 | 15,076 |
| slot table (`07aff67`) | 5,555 | 2,699 | 172 | 11,641 | 15,076 |
| write stage (`78fa68c`) | 5,556 | 2,699 | 172 | 11,642 | 15,037 |
| quality lookup (`f55a321`) | 5,416 | 2,699 | 172 | 11,502 | 15,037 |
| control stages in LUT RAM (`2fe4e04`) | 5,430 | 2,699 | 175 | 11,528 | 14,929 |
| condition clear (`637edc7`) | 5,374 | 2,699 | 175 | 11,472 | 14,929 |
| leg codes (`d687a56`) | 5,132 | 2,699 | 175 | 11,230 | 14,929 |

That is 477 positions (4.1%) and 323 flip-flops (2.1%) fewer. The 64 units
now take 10,376 positions (4,744 LUT4, 2,688 CCU2C, 64 LUT RAMs) against
10,836 before, and one unit synthesized alone falls from 85 to 76 LUT4 (42
CCU2C, 193 flip-flops and one LUT RAM before and after). DP16KD stays at
40, in the same sites, so the floorplan does not change.

The array is still far from the 7,000 LUTs of the estimate. Its compare
chains (2,688 CCU2C, 5,376 positions) and working registers (5,888
flip-flops) are set by the thresholds' widths, and what is left of a unit's
74 LUT4 is the quality lookup (15), the leg picks (12), the subset counters
with their enables and the final AND (about 28), the member and keep bits
(10) and stage P (8).

## Checks

The unit testbench traces of seeds 1, 2 and 3 are byte-identical to those
of `ea1d923` (254 events, 14,085 checks, 0 errors on each seed), and so are
the netlist traces of `make -C tests/unit/cuts netlist` on all three seeds.
`fail-demo` still fails as it must, and the outputs of `check-demo` are the
same as before (writes in cycles 13, 66 and 26 caught, 12, 67 and 24 to 25
let through, the held combiner output caught). The schedule check reads the
write bank from `wr_bank` now, since the write address registers are gone.
`make -C tests/unit/carry test` passes. All of these were run on `f55a321`
and again on `d687a56`, each against the logs of the same targets on
`ea1d923`, which differ only in the build commands.

One file changed on `d687a56`. The held copy of `check-demo` fails on the
same cycle and memory as before, but its message prints the combiner word,
and word 0 now holds the legs as codes:

```
ea1d923  [219775000] ... cut schedule: combiner memory 1 reads f7c980073 while a subset counter can take a hit
d687a56  [219775000] ... cut schedule: combiner memory 1 reads f65b00073 while a subset counter can take a hit
```

The unit testbench resets only at its start, and the control stages in LUT
RAM change what happens after a reset, so we added
`make -C tests/unit/cuts equal`. It runs the array beside the array of
`ea1d923` on random traffic with random resets and compares the conditions,
the register answers, `ctl[12]` to `ctl[16]` and `red_delay[21:12]` every
cycle. `equal-bad` lets stage 12 through one cycle early after a reset.

```
equal      1000000 cycles, 336 resets, 173742 requests, 22746 cycles with a condition met, 0 differences
equal-bad  cycle 3361: ctl[12] 5dd, reference 000
equal-bad  200000 cycles, 59 resets, 34602 requests, 2405 cycles with a condition met, 300 differences
```

The comparison of the outputs alone did not catch that fault in 200,000
cycles, because a wrong stage right after a reset seldom reaches a
condition. That is why the stages are compared too. `make lint` gives no
warning.

## Out of context

`make -C tests/unit/cuts ooc RUN=10 SEED=1` on `ea1d923` and on
`d687a56` (nextpnr-ecp5 0.11.1, `--placer static --router router1
--threads 1`, 93 MHz), each beside other jobs on the machine:

```
ea1d923  Info: Max frequency for clock 'clk': 115.19 MHz (PASS at 93.00 MHz)
ea1d923  Info: Router1 time 1013.57s
ea1d923  Info: Max frequency for clock 'clk': 128.75 MHz (PASS at 93.00 MHz)
d687a56  Info: Max frequency for clock 'clk': 92.01 MHz (FAIL at 93.00 MHz)
d687a56  Info: Router1 time 4346.47s
d687a56  Info: Max frequency for clock 'clk': 107.91 MHz (PASS at 93.00 MHz)
```

| Figure | `ea1d923` | `d687a56` |
|---|---|---|
| TRELLIS_COMB placed | 12,833 | 12,362 |
| TRELLIS_FF placed | 15,252 | 14,929 |
| TRELLIS_RAMW placed | 172 | 175 |
| Arcs to route | 75,846 | 74,079 |
| Wirelength after placement | 95,817 | 107,809 |
| Fmax after placement | 115.19 MHz | 92.01 MHz |
| Router1 time | 1,014 s | 4,346 s |
| Fmax after routing | 128.75 MHz | 107.91 MHz |

The smaller array still meets the 93 MHz target after routing, but this
placement is worse than the one before. Its wirelength is 12.5% higher and
router1 took four times as long. Both worst paths run from a set memory's
output to a working register (5.05 ns of it is the block's clock-to-output).
On `d687a56` the net `set_data[349]` runs from set memory 9 at (55,46) to
unit 3 of group 2 at (116,43), 4.22 ns, because the placer put that memory
61 columns from its units. Out of context the block RAMs are not fixed to
their sites, so this says more about the static placer on this netlist than
about the floorplanned design, but one seed cannot separate a change of
ours from the placer's spread. We therefore placed both netlists once more
on seed 2 without routing (the same nextpnr options with `--seed 2
--no-route`):

| Seed 2, placed only | `ea1d923` | `d687a56` |
|---|---|---|
| Wirelength after placement | 93,053 | 88,039 |
| Fmax after placement | 118.29 MHz | 123.15 MHz |

There the new netlist places with 5.4% less wire and a higher estimate, so
the seed 1 result looks like the placer's spread. Seed 2 was not routed.

![Placement of d687a56 on seed 1](cuts-area-2.png)

## Top-level testbench

`make -C tests/tb build` on `d687a56` (15 min 53 s with `VJOBS=2`, beside
an out-of-context run), then the cases below through `run_cases.py`, one or
two runs at a time instead of `make -C tests/tb full JOBS=3`, with the
engine and cut array schedule checks bound. No assertion fired.

| Run | Result | L | Records compared | Time |
|---|---|---|---|---|
| `smoke` | pass | 78 | 20, 0 mismatches | 179 s |
| `smoke_swap` | pass | 78 | 24, 0 mismatches | 324 s |
| `smoke_linkerrors` | pass | 78 | 60, 0 mismatches | 183 s |
| `smoke_align3` | pass | 78 | 20, 0 mismatches | 178 s |
| `reference` | pass | 78 | 1000, 0 mismatches | 268 s |
| `lowmass` | pass | 78 | 143, 0 mismatches | 199 s |
| `nonnested` | pass | 78 | 159, 0 mismatches | 197 s |
| `cleaned` | pass | 78 | 100, 0 mismatches | 196 s |
| `swap` | pass | 78 | 200, 0 mismatches | 384 s |
| `linkerrors` | pass | 78 | 200, 0 mismatches | 204 s |
| `phase_sweep_0` | pass | 78 | 40, 0 mismatches | 169 s |
| `phase_sweep_1` | pass | 78 | 40, 0 mismatches | 198 s |
| `phase_sweep_2` | pass | 78 | 40, 0 mismatches | 198 s |
| `phase_sweep_3` | pass | 78 | 40, 0 mismatches | 177 s |
| `phase_sweep_4` | pass | 78 | 40, 0 mismatches | 207 s |
| `core_align_0` | pass | 78 | 40, 0 mismatches | 199 s |
| `core_align_1` | pass | 78 | 40, 0 mismatches | 210 s |
| `core_align_2` | pass | 78 | 40, 0 mismatches | 185 s |
| `core_align_3` | pass | 78 | 40, 0 mismatches | 187 s |
| `reset_machine` | pass | 78 | 298, 0 mismatches | 221 s |
| `reset_core` | pass | 78 | 298, 0 mismatches | 365 s |
| `reset_out_frame` | pass | 78 | 298, 0 mismatches | 243 s |
| `reset_out_serial` | pass | 78 | 298, 0 mismatches | 226 s |
| `reset_eth` | pass | 78 | 298, 0 mismatches | 244 s |
| `reset_link0` | pass | 78 | 298, 0 mismatches | 259 s |
| `reset_link2` | pass | 78 | 298, 0 mismatches | 233 s |
| `board` | pass | not measured | 0, 0 mismatches | 93 s |
| `board_no_machine_clock` | pass | not measured | 0, 0 mismatches | 174 s |
| `board_eth_reset` | pass | not measured | 0, 0 mismatches | 35 s |
| `playback` | pass | 78 | 40, 0 mismatches | 472 s |
| `playback_outcomes` | pass | 78 | 40, 0 mismatches | 193 s |
| `playback_noclock` | pass | 78 | 32, 0 mismatches | 190 s |
| `playback_core_reset` | pass | 78 | 48, 0 mismatches | 313 s |
| `spy` | pass | 78 | 40, 0 mismatches | 182 s |
| `phase_write` | pass | 78 | 79, 0 mismatches | 74 s |
| `host` | pass | 78 | 20, 0 mismatches | 186 s |

All 36 runs above pass. `L` was 78 in every run that measures it (the
board runs do not). The four smoke runs are the CI set, and the other 32
are the runs of `make -C tests/tb full`. `reset_core` was also run once on
its own before, with the same result.

## What was not run

The complete design was not synthesized, packed or placed with these
changes, so the device fit of `make ci-pack` (79.6% of the logic
positions and 67.5% of the flip-flops at `c402855`) and the router2
congestion by net were not measured again. The array's share of that fit
should fall by about the figures above, which is far short of the 6,300
positions and 2,100 flip-flops that the design is over its working limits.
Only seed 1 was routed out of context. The netlist smoke case, the
coverage build, the four-state run and the planted-fault runs were not run.
`equal` and `equal-bad` are not part of `make units`, so CI does not run
them. The full testbench was run one or two cases at a time, not as
`make -C tests/tb full JOBS=3`.

The quality lookup and the leg picks are instantiated LUT4 cells, so the
mapper no longer sees that logic, and a later change to those functions
must keep the INIT values right by hand. The unit testbench, its netlist
run and `equal` cover them. The set and combiner memories still rely on the
bank rule of the register port (`no_rw_check`), as before.
