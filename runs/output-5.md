# Output frame paths across the lanes, run 5

In placements of the complete design the output frame clock was estimated
at 89.10 and 87.44 MHz on seeds 4 and 5 (`runs/top-23.md`), against 120,
while out of context it met 160. The difference is the floorplan. The
lanes' block RAMs sit in row Y82 from X4 to X75, and the placed-path walk
of seed 5 put the unit's single registers far from most of their loads:
`dead_q` at X91 (into every lane's pre-count update and on to the
pre-count blocks, 15.5 ns in the walk), `marker` at X64 (through one
shared LUT to every lane's literal block address, 15.4 ns), `event_q` at
X91 (to the condition select of every lane, 14.2 ns), and the flush
control's `section_end_early` at X66, whose input cone went out to the
flush logic at X16 and back. The walk runs about 40% above nextpnr's
estimate, so a walk figure of about 11.7 ns corresponds to 120 MHz.

## Changes

Each half of the lanes (lanes 0 to 3 and 4 to 7) now has its own
evaluation registers. A half counts the groups itself from `out_frame`,
so its literal block addresses come straight from its `group` register,
without a LUT after the marker. It also keeps its own marker copy, and
with it copies of the menu bank, the 96 condition bits, the dead-time
level and the accumulator clear, each loaded in the same cycle as the
register of the unit that it follows. `clear_q` and the condition bits of
`event_q` are no longer needed and were removed by synthesis.

The section end is now `section_marker && !draining`, where
`section_marker` is the marker with `out_ls_end`, registered from the
machine-side inputs alone. It is equal in every cycle to the old
`section_end_early`, so the flush control and the pre-count address no
longer take the marker at all. The header's fresh flag (`fresh_pending`)
is formed a cycle ahead from the next value of `tg_seen`.

The record marker crosses the die to the record logic, so the frame
counter, the four byte selects and out_link's line byte now take it only
at their last LUT. The rest of each function is formed ahead of it and
held apart by kept nets (`cycle_step`, the cycle windows, `line_next`).

Per lane instead of per half, the condition copies alone would have cost
another 576 flip-flops, and the device is above its working limit for
flip-flops, so we stopped at two.

## Result

Out of context, `tests/unit/output/run_timing.sh` with `SEEDS=1` and then
`SEEDS=2` (one nextpnr at a time), before at `a71d99d` and after at
`9512f37`:

| | Before | After |
|---|---|---|
| LUT4 | 5,811 | 5,817 |
| CCU2C | 637 | 643 |
| PFUMX | 1,848 | 1,837 |
| TRELLIS_FF | 5,842 | 5,984 |
| `out_clk`, target 160 MHz, seed 1 | 164.8 | 165.0 |
| `out_clk`, seed 2 | 162.2 | 169.7 |
| `out_clk2x`, target 320 MHz, seed 1 | 644.7 | 561.5 |
| `out_clk2x`, seed 2 | 638.6 | 558.0 |
| `core_clk`, target 93.3 MHz, seed 1 | 170.4 | 136.5 |
| `core_clk`, seed 2 | 160.9 | 143.2 |

```
after, seed 1: Max frequency for clock   'out_clk': 165.04 MHz (PASS at 160.00 MHz)
Info:      setup  0.19  6.06 Source algorithms.pre_counters[2].pre_block.ram.ADB8
after, seed 2: Max frequency for clock   'out_clk': 169.72 MHz (PASS at 160.00 MHz)
Info:      setup  0.36  5.89 Source algorithms.lane[2].datapath.accumulator_write_TRELLIS_FF_Q_32.LSR
```

Out of context nothing is floorplanned, so the paths of this run barely
show there. The worst paths are the flush's pre-count address and the
accumulator write-back, as before, and the clock moves within the
placer's spread. The serial and core clocks are far above their targets,
and their drop is placement noise around out_link's and the bridge's few
registers.

The 142 extra flip-flops are 96 condition bits, 22 for the two halves'
counters (seven each) and their marker, bank, dead and clear copies, 25
for the stage registers of the second half's lanes (Yosys had merged the
lanes' stage registers into the unit's own), `fresh_pending` and
`section_marker`, less `clear_q`, `section_end_early` and
`section_sample`. In the complete design (`make
synth`) the count goes from 56,055 to 56,194 flip-flops (67.2%) and LUT4
from 41,727 to 41,719.

## Complete design

We placed the complete design on seed 5 (`make synth` and `make
floorplan`, then nextpnr-ecp5 with the static placer, timing weights and
`--no-route`, 13 minutes) and walked the output frame paths with
`scripts/placed_paths.py`. The before column is run 23's placement with
the same floorplan and synthesis flow.

| Seed 5, estimate after placement | Run 23 | `9512f37` |
|---|---|---|
| Output frame, target 120 MHz | 87.44 | 95.11 |
| Core, target 70 MHz | 76.16 | 71.06 |
| Worst output frame path in the walk | 15.54 ns | 14.80 ns |

```
Info: Max frequency for clock             '$glbnet$out_frame_clk': 95.11 MHz (FAIL at 120.00 MHz)
14.80 ns  u_algo.section_marker.Q -> u_algo.following_entry.DI  (10 cells)
14.27 ns  u_algo.section_marker.Q -> u_algo.pre_counters[2].pre_block.ram.ADB6  (6 cells)
12.93 ns  out_frame_rst.Q -> u_algo.bridge.busy.DI  (3 cells)
12.64 ns  u_algo.half[0].cond.Q -> u_algo.lane[0].datapath.pair_c.DI  (3 cells)
12.06 ns  u_algo.record_marker.Q -> u_algo.cycle.DI  (4 cells)
```

The paths that led the walk before (`dead_q` to the pre-count blocks, the
marker to the literal addresses, `event_q` to the condition select,
`tg_sync` to the header, `clear_q` to the lanes) are gone from its top or
shorter. The clock still misses 120 MHz by a wide margin, because the
copies do not sit where they were meant to. The placer put every register
that samples `out_frame` (`marker`, `record_marker`, `section_marker` and
both halves' marker copies) at X72 or X73, beside `machine_timing`, whose
cells have their median at X89. From there `section_marker` reaches the
flush logic at X14 over 59 tiles, and `record_marker` the record logic at
X2 over 73. The first half's condition copy sat at X75, 92 tiles from
lane 0. The section path is in fact longer than before, when the walk
gave 14.41 ns from the marker into `section_end_early` and 12.40 ns from
there to the pre-count address, and it now leads the walk. The core
estimate is 5 MHz below run 23's, within the spread from
seed to seed that run 23 reports, but it was not checked on another seed.

We then formed the flush control's pre-count address, fetch entry and
set and drain end without the section end, which entered only their last
LUT through kept nets (`d3c58d5`). On seed 5 the output frame estimate
went to 96.25 MHz and the worst walk path to 14.75 ns (`record_marker` to
out_link's `sent_tg` enable), and the section path to the pre-count
address fell to 13.57 ns in three cells. Out of context, however, the kept
nets put a LUT level more between `drain_end_early` and the pre-count
address, and seed 1 fell to 152.3 MHz (seed 2 166.0). We reverted it
(`95aa7e3`), so the RTL is that of `9512f37`.

## Checks

`make -C tests/unit/output lockstep` runs the unit and out_link of
`a71d99d` beside the new ones on random input for 20,000 frames (2,486
cut short, 104 output resets, 132,153 algorithm bytes with an accept,
14,136 nonzero counter reads) and finds no difference on any port in any
cycle. `make lockstep-break` fails as it must with each of its three
planted differences. `make -C tests/unit/output test` passes (888
records, 198 machine markers), `make break` fails all 20 planted
expectations and the planted proof, and `make lint` is clean.

`make synth` passes its register check with four frame marker copies and
four half counter registers apart. With the second half's `group` bits
set to the first's in a copy of the netlist, the check fails on the group
counters.

The top-level testbench was built from the RTL of `9512f37` (`make -C
tests/tb build`) and every case of `make -C tests/tb full` was run
through `run_cases.py`, in three batches so as to share the machine,
together with the four `smoke` runs. All 36 runs pass, 0 fail. Every run shows
L = 78, the same as before. The batches that held `phase_sweep` and
`core_align` were stopped after their last run of those cases, before
`run_cases.py` printed its summary, so its check that the runs of each
case share one latency was not printed. Their L values were compared by
hand (all 78).

```
pass smoke                    193.9 s  L=78  1693 records, 20 compared, 0 mismatches, 0 CRC errors, 33 other
pass reference                277.4 s  L=78  2638 records, 1000 compared, 0 mismatches, 0 CRC errors, 4 other
pass reset_out_frame          226.4 s  L=78  2128 records, 298 compared, 0 mismatches, 0 CRC errors, 8 other
pass playback                 501.1 s  L=78  4294 records, 40 compared, 0 mismatches, 0 CRC errors, 3731 other
pass core_align_3             194.3 s  L=78  1682 records, 40 compared, 0 mismatches, 0 CRC errors, 4 other
```

## Not run

Nothing was routed, and the complete design was placed on seed 5 only,
so neither the output frame clock nor hold is known after routing, and
the effect of the copies on the core estimate was not separated from the
seed's spread. The third out-of-context seed was not run. The top-level
testbench was built from the RTL of `9512f37` only, and the runs listed
above are all that were made. The complete design was not synthesized at
`a71d99d` for this record, so its before figures are those of run 23.
The paths that start at `out_frame_rst` (into the host bridge, the
section marker and the copies' resets) were not changed.
