# Link receiver area, run 1: one scorer for the five pairs

The four link receivers took 9,455 logic positions (LUT4 + 2 x CCU2C +
4 x TRELLIS_DPR16X4) at `c402855`, counted on `link_rx` alone for each
link, and almost half of each was `link_align`. It ran the whole scoring pipeline of the sweep (measure,
score, compare, update) once per pair, five copies per link, although a
sweep step lasts at least nine cycles and the pipeline is busy for four.

In `c976064` the five pairs share one scorer. A candidate score depends
only on the open run (its start and whether it has a left edge), the best
run and the setting at which the run would end, and the new value only
decides at RECORD whether the run ends there. So the scorer works out the
candidates of the next step while its setting settles, one pair a cycle
through four stages (pick, measure, score, compare), and writes them into
small per-pair registers. Pair 4 is written eight cycles after RECORD,
one cycle before the next RECORD can come. At RECORD each pair only
compares its value with its run and takes a candidate or keeps its best
run. The open run at setting 127 has a candidate of its own. A run that
closes at the last setting leaves an open run of no length, which can
never beat it, so the old comparison between the two was dead and went.
The clear of the best margins at a sweep start went too, since a margin
is only read once its pair has found a run. `86e4e2f` sizes the pass
register by `PAIRS` and makes elaboration fail when `SETTLE + RUN_LENGTH`
gets too short for the pass (seen failing in Yosys with `SETTLE=1` and in
Verilator with `RUN_LENGTH=3`). It changes nothing at five pairs, and
`link_align` alone synthesizes to the same 460 LUT4, 51 CCU2C and 540
TRELLIS_FF. The runs below were made on `c976064`.

## One receiver

`read_slang` of the seven link files with the cell boxes, top `link_rx`,
`-G LINK=n`, then `synth_ecp5 -nowidelut` (the settings of
`scripts/synth.tcl`).

| Link | Netlist | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | Logic positions |
|---|---|---|---|---|---|---|
| 0 | `c402855` | 1,757 | 237 | 1,651 | 26 | 2,335 |
| 0 | `c976064` | 1,521 | 106 | 1,551 | 26 | 1,837 |
| 1 | `c402855` | 1,763 | 237 | 1,651 | 26 | 2,341 |
| 1 | `c976064` | 1,511 | 106 | 1,551 | 26 | 1,827 |
| 2 | `c402855` | 1,832 | 237 | 1,651 | 26 | 2,410 |
| 2 | `c976064` | 1,612 | 106 | 1,551 | 26 | 1,928 |
| 3 | `c402855` | 1,791 | 237 | 1,641 | 26 | 2,369 |
| 3 | `c976064` | 1,528 | 106 | 1,541 | 26 | 1,844 |
| all four | `c402855` | 7,143 | 948 | 6,594 | 104 | 9,455 |
| all four | `c976064` | 6,172 | 424 | 6,194 | 104 | 7,436 |

That is 2,019 logic positions (21%) and 400 flip-flops fewer for the four
links. Link 0 by instance:

| Instance | Positions before | Positions after | FF before | FF after |
|---|---|---|---|---|
| `align` | 1,095 | 588 | 645 | 543 |
| `deframe` | 440 | 444 | 273 | 273 |
| `memories` | 330 | 323 | 321 | 321 |
| link top | 297 | 308 | 303 | 305 |
| `fifo` | 173 | 174 | 109 | 109 |

The other instances move by a few LUTs from one ABC run to the next. The
whole design was not synthesized or packed for this record.

## Timing

`make timing-seeds` in `tests/unit/link`, run one seed after another. Its
synthesis had stopped at the spy and playback memories since they came
into `link_rx` (`unknown module 'DP16KD'`), so `7659780` reads the
project's DP16KD box there. The link records of `runs/link-2.md`
(181.5 to 185.2 MHz) are of a receiver without those memories, so the
same run was repeated on `c402855` for the comparison. Fmax in MHz, link
clock / core clock, against 160 and 93.4:

| Netlist | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| `c402855` | 165.0 / 163.2 | 174.5 / 168.9 | 175.0 / 149.3 | 2,716 | 1,713 |
| `c976064` | 170.5 / 159.3 | 163.6 / 163.1 | 176.5 / 151.9 | 2,038 | 1,613 |

```
Info: Max frequency for clock            '$glbnet$rx.link_clk': 163.60 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock '$glbnet$core_clk$TRELLIS_IO_IN': 163.10 MHz (PASS at 93.41 MHz)
Info: 1.71 ns logic, 4.40 ns routing
```

Every seed passes `check_timing.py`. The worst link path of seed 2 runs
from the sweep state through the `trained` and `aligned` decode to the
enable of `aligned` (six LUTs), which this change did not touch. On seed 1
it runs from a check `result` through the RECORD update to an enable
(5.86 ns). The largest link-to-core delay is 2.46, 2.25 and 2.45 ns on
seeds 1 to 3 (2.53, 2.15 and 2.58 before), far inside the 28.6 ns of the
FIFO crossing. nextpnr uses more than one thread per seed here.

## Checks

- `make align` (new): `link_align` beside `link_align_reference.sv`, the
  alignment of `c402855`, for 10,000,000 cycles with every output compared
  in every cycle. On seed 1 it saw 114,954 steps (shortest 9 cycles),
  1,120 sweeps, 734 centred and 28 repeated for want of a run, 1,034
  locks, 910 retrains (59 within nine cycles of a step), 145 resets (53
  within nine cycles of a step), 340 idle errors and the open run at 127
  taken 1,485 times (18 of them a run opened at 127), with 0 differences.
  Seeds 2 and 3 at 20,000,000 cycles of an earlier stimulus mix also gave
  0 differences.
- `make align-bad` plants `>=` for `>` in the closed-run comparison and
  fails as it must (3,344 differences in 1,000,000 cycles).
- `make test-all`: the four links pass, and their logs equal those of
  `c402855` line for line apart from the simulator's run time lines
  (trained in frames 47, 47, 46 and 46, the same DELAYS, the rejoin in 3
  events, the same latency figures). `make test-wrong` fails as it must.
- `make lint` passes without a message.
- Top-level testbench, built on `c976064` with `make -C tests/tb build`
  and run with `run_cases.py --jobs 4` on the smoke set and the cases of
  `make -C tests/tb full`, the link cases first. The 21 runs that had
  ended when this record was written all pass with L = 78 and no record
  mismatch:

| Case | Runs | Result |
|---|---|---|
| `smoke` (smoke, smoke_swap, smoke_linkerrors, smoke_align3) | 4 | pass, L = 78 |
| `linkerrors` | 1 | pass, 200 records compared |
| `resets` (machine, core, out_frame, out_serial, eth, link0, link2) | 7 | pass, 298 records compared each |
| `spy` | 1 | pass |
| `playback` (playback, outcomes, noclock, core_reset) | 4 | pass |
| `phase_sweep` 0 to 2 | 3 | pass |
| `phase_write` | 1 | pass |

## Not run

`phase_sweep` 3 and 4, `core_align`, `board`, `reference`, `lowmass`,
`nonnested`, `cleaned`, `swap` and `host` (15 runs) were still running
and have no result here, so the full testbench is not complete on this
change. `make units` and `make test` were not run. The whole design was not synthesized, packed or placed, so the device fill
is not measured, and the four-link figures above are of `link_rx` alone.
Coverage, the netlist smoke case, the four-state run and the planted-fault
runs were not repeated. The equivalence is shown by simulation on random
eyes, not proved. It relies on the step of at least nine cycles, which
elaboration now checks. The deframer (about 190 LUT4 in the 5-to-1 word
select of the gearbox and 120 in the CRC matrix of link 0) and the other
link parts were looked at but not changed.

## Shorter RECORD update

In placements of the complete design on the static placer (seeds 4 and
5) the link clocks of links 2 and 3 fell to 99.85 to 123 MHz, where they
had been 121 to 155 MHz before the shared scorer with the same floorplan.
The placed-path walk of link 3 on seed 5 put every worst link path from a
check `result` or `done` into the enables of the RECORD update
(`best_margin`, `best_target`, `best_found`, `run_start`, `run_value`,
`run_left`). At RECORD the value compare, the change, the close and the
two wins were all worked out in the one cycle, about four LUT levels, and
the link logic is spread out near its pins.

```
14.47 ns  g_link[3].u_link.align.result.Q -> g_link[3].u_link.align.result.CE  (7 cells)
   0.43   (112, 62) g_link[3].u_link.align.result
   4.45   (123, 50) g_link[3].u_link.align.result +23 tiles
```

In `9d2e979` the step decides from flags that are registered beforehand.
The check registers `differs` as it ends, whether its value differs from
the open run, which only changes at RECORD. The compare stage of the
scorer folds the open run's rotation into `closed_better` and the last
setting into `final_better`, and adds `final_first` (last setting and
nothing found). Those inputs do not change before the coming RECORD, and a
retrain or reset in between leads to a sweep whose first RECORD is at
setting 0, where nothing is taken. The value compare of the old update
went, and `done` stands for bit 2 of the value, because a check only
finishes on an idle rotation. By our count a run enable is now one LUT of
`RECORD`, `at_zero` and `differs`, and a best enable two levels. This was
not traced in the netlist, because the registers of the RECORD update come
out of synthesis under derived names. The step, the pass and `SETTLE` are
unchanged.

| `link_rx` | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | Logic positions |
|---|---|---|---|---|---|
| link 0 before | 1,521 | 106 | 1,551 | 26 | 1,837 |
| link 0 after | 1,516 | 106 | 1,561 | 26 | 1,832 |
| link 1 before | 1,511 | 106 | 1,551 | 26 | 1,827 |
| link 1 after | 1,523 | 106 | 1,561 | 26 | 1,839 |
| link 2 before | 1,612 | 106 | 1,551 | 26 | 1,928 |
| link 2 after | 1,583 | 106 | 1,561 | 26 | 1,899 |
| link 3 before | 1,528 | 106 | 1,541 | 26 | 1,844 |
| link 3 after | 1,541 | 106 | 1,551 | 26 | 1,857 |
| all four before | 6,172 | 424 | 6,194 | 104 | 7,436 |
| all four after | 6,163 | 424 | 6,234 | 104 | 7,427 |

These are `synth_ecp5 -nowidelut` on `link_rx` alone as above, and the
before rows repeat the `c976064` figures exactly. `link_align` alone goes
from 460 to 457 LUT4 and from 540 to 550 TRELLIS_FF (one `differs` and
one `final_first` per pair), with 51 CCU2C.

`make timing-seeds`, one seed after another, on `aaf889e` and `9d2e979`.
The before run gave the figures of `c976064` above to the last digit.

| Seed | Link clock before | Link clock after | Core clock before | Core clock after |
|---|---|---|---|---|
| 1 | 170.5 | 182.9 | 159.3 | 173.7 |
| 2 | 163.6 | 175.7 | 163.1 | 162.5 |
| 3 | 176.5 | 171.9 | 151.9 | 175.6 |

| Seed | Worst link path before | Worst link path after |
|---|---|---|
| 1 | 5.86 ns, check `result` through the RECORD update and the pick to a `chosen_margin` enable, 6 cells | 5.47 ns, deframer `packet_beat` through the CRC to `word_crc_ok`, 5 cells |
| 2 | 6.11 ns, sweep state to the enable of `aligned`, 6 cells | 5.69 ns, deframer `beat` through the `aligned` decode to an enable of `found`, 5 cells |
| 3 | 5.67 ns, check `result` to a `move_next` enable, 7 cells | 5.82 ns, IDDRX2F of pair 4 through the quorum to `rotation_now`, 4 cells, 4.53 ns of it routing |

```
Info: Max frequency for clock            '$glbnet$rx.link_clk': 171.87 MHz (PASS at 160.00 MHz)
Info: 1.29 ns logic, 4.53 ns routing
```

No worst path of the three seeds runs through the RECORD update after the
change. Seed 3 loses 4.6 MHz on the pin-to-quorum path, which this change
did not touch, so its figure shows the spread of the placements rather
than the RECORD logic. The worst seed goes from 163.6 to 171.9 MHz. The
netlist has 2,041 TRELLIS_COMB and 1,623 TRELLIS_FF on seed 1 (2,038 and
1,613 before). Every seed passes `check_timing.py`.

An earlier form of the change, which still qualified the run that opens
at 127 with `done`, gave 172.9, 183.6 and 187.4 MHz. Dropping that term is
exact (where nothing was found, a run that closes always wins), and we
kept the shorter form, although its seed figures came out lower.

### Checks of this change

- `make align`: 0 differences in 10,000,000 cycles, with the same counts as
  above (114,954 steps, shortest 9 cycles, 1,120 sweeps, 910 retrains, 145
  resets, the open run at 127 taken 1,485 times, 18 of them opened there).
  Seeds 2 and 3 at 20,000,000 cycles each also gave 0 differences.
- `make align-bad` fails as it must, 3,344 differences in 1,000,000 cycles.
- Faults planted by hand in copies of the new `link_align` (not a make
  target), each 10,000,000 cycles: `at_last` dropped from `final_first`
  (704 differences) or from `final_better` (3,816,767), the rotation
  dropped from `closed_better` (638,617), `differs` cleared instead of set
  from the open run while a check runs (525,485) and `at_zero` dropped
  from the best enable (469,869). Putting `done` back on the run that opens
  at 127, the earlier form, gives 0 differences, as it must for an
  equivalent change.
- `make test-all`: the four links pass, and their logs equal those of
  `aaf889e` line for line. `make test-wrong` fails as it must.
- `make lint` passes without a message.

### Not run for this change

The top-level testbench, `make units` and `make test` were not run. The
whole design was not synthesized or placed again, so the link clocks of
the complete design on seeds 4 and 5, which started this change, are not
measured. The equivalence is shown by simulation on random eyes and not
proved.
