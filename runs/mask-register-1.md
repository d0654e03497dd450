# Mask register 1: the removal masks registered at the store

The placed-path walk of run 21 named the removal masks as the core's next
long paths: 423 endpoints from every engine's `mask_wr` to the store's mask
flags and to `red_now` and `clean_now`, because `context_of` also took a
mask written in the same cycle into the context. The store's context logic
sat up to 138 tiles from engine 0.

The store now registers each engine's mask write at its own edge
(`mask_in`), writes its flags from that register a cycle later and builds
both contexts from the flags alone (`c99f5fc`). We worked the cycles out
from the RTL first, to see whether the reduction point had to move. It did
not. Op 4's mask leaves its engine at `t = 83`, and the reduction context
built at `t = 86` takes every mask that leaves by `t = 84`, so one cycle of
the three that the bypass gave is left. The clean context takes masks that
leave by `t = 56`, and op 1's leaves at `t = 47`. `L` stays 78.

| Point, `t` as the engines see it | Before | After |
|---|---|---|
| op `p` mask leaves its engine | `12p + 35` | `12p + 35` |
| op `p` mask in the store's flags | `12p + 36` | `12p + 37` |
| latest mask for the clean context (built at 58) | 58 | 56 |
| latest mask for the reduction context (built at 86) | 86 | 84 |
| op 1 to the clean context | 11 cycles spare | 9 cycles spare |
| op 4 to the reduction context | 3 cycles spare | 1 cycle spare |
| `red_start`, `result_tg`, `L` | 88, slot start + 96, 78 | the same |

The same-cycle bypass also held the only check for two engines writing one
removal index in the same cycle. That check is now part of the flag update,
so such a pair is always flagged, as the model assumes.

## Checks

The engine unit test now counts the mask deadline in the engine's own
cycles, from the broadcast delay that the testbench logs:

```
seed 1, delay 0:
checked 172800 pass bits, 240 condition vectors, 396 removal masks (last at t = 83), 780 register answers
seed 3, delay 2:
checked 172800 pass bits, 240 condition vectors, 443 removal masks (last at t = 83), 780 register answers
mask deadline: one cycle late in time (t = 84), two cycles late caught (t = 85)
FAIL: event 0: mask write at t = 85, later than 84
```

The slot control model checks the flags at `t = 86` now, with the masks
in the flags at `t = 37` and `t = 85`:

```
slot_control: pass, 112614 states, 631815 rules fired in 8s. (8 s wall)
slot_control_mask_deadline: pass, 112614 states, 631815 rules fired in 8s. (8 s wall)
slot_control_late_mask: caught "mask not ready at the reduction" after 150 steps, 7691 states, 35887 rules fired in 0s.
```

The store unit test (`tests/unit/store`) drives the mask writes itself,
on engine cycles around both deadlines, and reads the contexts:

```
18 events, 54 checks, 0 errors
PASS
store mask check failed with +red_last=85, as planted
FAIL: cycle 610: event 8, mask at t = 85: reduction context has it 0, expected 1
```

Its `before` target runs the store of `ea1d923`, which passes against the
old deadlines (58 and 86, a same-cycle pair not flagged) and fails seven
checks against the new ones, among them
`event 9, mask at t = 86: reduction context has it 1, expected 0`.

`make synth` checks that `mask_in` reaches the netlist on 76 flip-flop bits
of its own, and fails on the netlist of the RTL before (`FAIL: no net
u_core.u_store.mask_in`) and on a copy with engine 0's slice tied to its
`mask_wr` (`shares 19 bits`).

## Synthesis

| Cell | `ea1d923` | `c99f5fc` |
|---|---|---|
| LUT4 | 42,445 | 42,072 |
| TRELLIS_FF | 56,455 | 56,523 |
| CCU2C | 9,427 | 9,428 |

The bypass multiplexers went and the 76 register bits came. `make
ci-pack` packs 66,161 logic positions (79.1%, 66,544 before) and 56,523
flip-flops (67.6%), still above the working limits of 72% and 65%.

## Testbench

`make -C tests/tb full JOBS=3`: 32 passed, 0 failed, 38 min 28 s, `L = 78`
on every run that measures it (the three `board` runs compare no records).
The smoke set passes too (4 of 4). No assertion of the bound schedule
checks fired, and no record had bit 28 set outside the setup and disturbed
records. Every one of the 36 run logs is the same, line for line apart
from file paths, as the log of that run in the coverage run of the RTL of
`c402855` (the 93.5% line coverage figure), notes on mask-not-ready
records in setup and disturbed slots included. So the change moved no
record, no latency and no note of any case.

`make units` from a clean clone of `1f94af3` passes in 10 min 21 s, with
`test-mask-late` and the store unit test in it.

```
pass reference                250.7 s  L=78  2638 records, 1000 compared, 0 mismatches, 0 CRC errors, 4 other
pass cleaned                  175.5 s  L=78  1738 records, 100 compared, 0 mismatches, 0 CRC errors, 4 other
pass core_align_3             183.0 s  L=78  1682 records, 40 compared, 0 mismatches, 0 CRC errors, 4 other
32 passed, 0 failed
```

## Placement

Static placer with timing weights and `--no-route` on seeds 1 to 3, one
run at a time (seed 2 on one thread in 843 s, seeds 1 and 3 on two in 926
and 964 s), against run 21's figures for `c402855`. nextpnr's estimates in MHz after placement:

| Seed | Core, `c402855` / `c99f5fc` | Output frame | Ethernet | Worst link |
|---|---|---|---|---|
| 1 | 62.57 / **67.65** | 73.30 / 81.79 | 92.10 / 105.06 | 109.73 / 126.66 |
| 2 | 58.91 / **65.48** | 68.66 / 89.52 | 103.62 / 103.62 | 84.16 / 122.04 |
| 3 | 63.75 / **63.42** | 93.07 / 86.22 | 95.13 / 105.16 | 122.10 / 133.71 |

Wirelength was 681,506, 671,970 and 669,019. The core gains 5.1 and 6.6
MHz on seeds 1 and 2 and loses 0.3 on seed 3, and no seed reaches 70. The
other clocks moved on every seed, which a change of the store alone does
not explain, so we read their figures as placement noise.

```
python3 scripts/placed_paths.py placed.json core_clk 25 14.0
```

In run 21 the walk put the removal mask paths of `c402855` at 22.09 to
23.24 ns, the worst core path on seed 2, with 554 endpoints above 14 ns
there.
Now the worst core paths are the store's slot counter into the link
verdict registers (`cycle` to `crc_ok`, `trailer` and `complete`, 20.10 to
21.57 ns) and the link spy memories' host side (19.03 to 21.23 ns). The
masks come next at 17.05 to 18.93 ns, with 297, 207 and 263 endpoints above
14 ns, all of them from `mask_in` to the store's flags
(`mask_bits`, `mask_coll`, `mask_valid` and `mask_twice`):

```
18.93 ns  u_core.u_store.mask_in.Q -> u_core.u_store.mask_valid[1].LSR  (4 cells)
17.05 ns  u_core.u_store.mask_in.Q -> u_core.u_store.mask_bits[2].DI  (4 cells)
```

The placer did not put every `mask_in` beside the store. The flags and
`red_now` sit around X104 Y87 on all three seeds, and so do the mask
registers of two engines and their `mask_in`. For the other two engines,
whose mask registers sit at Y6 to Y26, the `mask_in` flip-flops that we
could trace lie between Y17 and Y54, so the long wire now runs from
`mask_in` to the flags. Keeping it beside the flags would need a placement
constraint, which the flow does not have for logic cells.

## Not run

No placement was routed, so every clock figure above is an estimate before
routing, and the walk is not nextpnr's analysis. Seeds 4 to 6 were not
placed. No simulation puts an engine and the store together on an op 4
removal: the top-level cases place removals in op 1, the engine unit test
has no store, and the store unit test drives the mask writes itself. The
change has had no schedule review.
