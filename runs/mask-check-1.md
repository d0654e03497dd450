# Mask check 1: the engines' mask writes checked at the store

The schedule review of the store's mask register (design review page, Store
mask register) found that no check looked at the boundary between the
engines and the store. Op 4's mask reaches the store with one cycle to
spare, and two register stages added on the engines' broadcast would have
made it miss the reduction context with every test passing, because the
top-level cases only had removals in op 1.

We bound `store_mask_check.sv` into `gt_core` for the top-level testbench.
It checks every mask write at the store's port against the clean and
reduction context points of its event, read from the store's own counter,
and prints the smallest margin it saw. We also added the `late_removals`
case, whose image puts the removals of engines 0 to 3 in ops 4, 3, 2 and 1,
and made the store unit test compare the mask bits and collection that
reach both contexts.

## The rule

A write seen at the store's port in cycle `c` is in `mask_in` at `c + 1`
and in the flags at `c + 2`. The clean context is registered from the flags
in store cycle 61 and taken at 62 (`CLEAN_CYCLE`), the reduction context
from the flags in cycle 26 of the next slot and taken at 27 (`RED_CYCLE`).
So a write counts when it comes three cycles or more before the point.
With `t = cycle - 3` this gives the deadlines of `t = 56` and `t = 84`.

| Write | At the store, `t` | Clean margin | Reduction margin |
|---|---|---|---|
| op 1, compiled menus | 47 | 9 | 37 |
| op 4, `late_removals` | 83 | not needed | 1 |

## Runs

All on the RTL of `0a0b440` (no RTL change here), testbench built with
`make -C tests/tb build VJOBS=2 BUILD=build/tb` (19 min 48 s).

```
pass smoke                    204.0 s  L=78  1693 records, 20 compared, 0 mismatches, 0 CRC errors, 33 other; masks: 352 writes, 352 of ops 0 and 1, 8 unchecked in disturbed slots, 0 late, smallest margin 37 to the reduction context and 9 to the clean context
pass late_removals            213.7 s  L=78  1738 records, 100 compared, 0 mismatches, 0 CRC errors, 4 other; masks: 650 writes, 163 of ops 0 and 1, 9 unchecked in disturbed slots, 0 late, smallest margin 1 to the reduction context and 9 to the clean context
```

The other six runs, with `run_cases.py --jobs 2 --mask-check` (8 passed, 0
failed, 18 min 41 s):

| Run | Records compared | Mask writes | Reduction margin | Clean margin | `L` |
|---|---|---|---|---|---|
| `smoke` | 20 | 352 | 37 | 9 | 78 |
| `smoke_swap` | 24 | 6,497 | 37 | 9 | 78 |
| `smoke_linkerrors` | 60 | 492 | 37 | 9 | 78 |
| `smoke_align3` | 20 | 340 | 37 | 9 | 78 |
| `cleaned` | 100 | 652 | 37 | 9 | 78 |
| `swap` | 200 | 7,113 | 37 | 9 | 78 |
| `reference` | 1,000 | 4,252 | 37 | 9 | 78 |
| `late_removals` | 100 | 650 | 1 | 9 | 78 |

Every run had 0 mismatches and 0 late writes. The 8 or 9 unchecked writes
of each run are those of the first slots after the core reset at the start.
In `late_removals` every record has bit 28, as the model expects, and the
25 records whose decisions depend on the masks of ops 2 to 4 equal the
model's like the rest.

## Seen failing

We built the testbench against a copy of `gt_core` in the build folder, not
committed, with delay lines on the engines' broadcast (`+bc_delay`) and on
their mask writes to the store (`+mask_delay`), chosen at run time. The
verilation was run by hand with `--output-groups 2`, because one group puts
the 55 MB class file into a combined file compiled at `-Os`.

| Run | Added cycles | Result | Checker |
|---|---|---|---|
| `late_removals` | 1 broadcast stage | pass, 100 compared, `L = 78` | margin 0 to the reduction context, 8 to the clean |
| `late_removals` | 2 broadcast stages | stops at 1,419.8 us | mask for tag 0 one cycle after its reduction context |
| `smoke` | 9 on the mask writes | pass, 20 compared, `L = 78` | margin 28 to the reduction context, 0 to the clean |
| `smoke` | 10 on the mask writes | stops at 1,419.4 us | op 0 or 1 mask one cycle after its clean context |

```
[1419787.8 ns] %Error: store_mask_check.sv:135: Assertion failed in tb_top.dut.u_core.mask_check.unnamedblk3: mask deadline: mask for tag 0 reached the store 1 cycles after its reduction context took the flags
RESULT mask deadline: 649 writes, 163 of ops 0 and 1, 9 unchecked in disturbed slots, 0 late, smallest margin 0 to the reduction context and 8 to the clean context
```

So one added cycle on the engines' path still passes and two fail, as the
schedule says. The failing runs stop at the checker's first error, before
any record of the late event leaves, so they do not show the store's own
miss. The store unit test shows that side (a write at `t = 85` is not in
the reduction context).

## Not run

- `make -C tests/tb full` with the checker bound, so `resets`, `phase_write`,
  `playback`, `linkerrors` and the other full-length cases have not yet
  run with it. Its rule for disturbed slots (a store reset or a marker off
  the count) is therefore untested beyond the start-up reset.
- The coverage build and `selftest`.
- The netlist smoke run, which cannot carry a checker that reads RTL names.
- The model's full pytest suite; only the vector tests were run (8 passed).
