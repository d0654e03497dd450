# Whole design, run 29: the layout of the moved-eye repair

This run lays out the RTL of `77d5b88`. The link alignment
(`link_align.sv`) now fails a pair on an edge of its eye at once, asks for
12 equal idle words to lock, steps its sweep three settings at a time, goes
back to the last lock once every pair has passed a step and, if the last
lock fails there, sweeps to the end without going back. A new lock is on
trial until four packets pass their CRC (`link_rx.sv` hands it the trailer
verdict). The deframer takes a start beat only after an idle beat
(`link_deframe.sv`). Nothing outside the four link receivers changed.

Configuration: `make release-pnr` for seeds 1 to 4 (`scripts/pnr_run.sh`:
static placer, the regions of `scripts/place_regions.py`, router1 with
timing weights, placement and routing in one nextpnr-ecp5 run on the real
clocks, each seed under `timeout 8h`), then `release_check.py` and the
crossing check on every seed, as the target runs them. The spares 5 and 6
were started by hand with `pnr_run.sh` at the same time. The testbench,
coverage, netlist and clean-clone runs shared the machine's 15 cores with
them. The first start of `make release-pnr` ended at once, because
`timeout` cannot run the variable settings at the head of `PNR_RUN`; the
recipe runs them through `env` since `20d2984`.

## Cause and fix

Since `98e641f` a sweep after a lost lock went back to the last lock every
255 cycles of stepping and at its end, and that check locked on four equal
idle words. A pair within the jitter of a bit edge still gives four equal
idle words now and then, because idle changes level only at every other
bit, while its packet bits are read wrong. A link whose eye had moved kept
locking at the old settings, failing CRC and dropping the lock, and with
60 ps of jitter it often never reached the end of a sweep. With more
jitter the rounds about doubled the sweep. The mend is in `doc/link.rst`
(Alignment; Resets, loss of clock and rejoin).

The first form of the start beat rule put a fifth input into the word
boundary search and took the link receiver to 153.2 MHz out of context on
seed 3 (target 160); with the rule moved into `start_last` it makes 167.2
to 174.9 MHz on seeds 1 to 3 at `77d5b88`
(`make -C tests/unit/link timing-seeds`).

## Netlist

`make synth` on the RTL of `77d5b88` wrote the netlist that was routed
(sha256 prefix `0d832185ad3bfe64`), and the clean-clone `make test` at
`3a93ab4` wrote it again byte for byte (`cmp`).

| Cell | Run 28 (`98e641f`) | Run 29 (`77d5b88`) |
|---|---|---|
| logic positions (TRELLIS_COMB, packed) | 64,270 (76.8%) | 65,017 (77.7%) |
| flip-flops | 56,420 (67.5%) | 56,656 (67.7%) |
| DP16KD | 201 | 201 |
| MULT18X18D | 96 | 96 |

## Result

Fmax after routing in MHz, from nextpnr's final report, targets in
brackets.

| Seed | Router time | Core (70) | Output frame (120) | Ethernet (125) | Link 0 / 1 / 2 / 3 (120.02) | Machine (40) | Serial (240.04) | Ethernet receive (125) | Hold | `pnr_report.py --require-hold` |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 11,641 s | 79.74 | 139.31 | 142.29 | 139.24 / 144.18 / 140.04 / 141.24 | 132.77 | 543.77 | 191.98 | none | pass |
| 2 (committed) | 10,681 s | 82.16 | 142.23 | 134.63 | 140.75 / 147.25 / 140.49 / 152.65 | 137.02 | 540.25 | 188.29 | none | pass |
| 3 | 10,129 s | 80.98 | 138.35 | 135.63 | 137.74 / 142.73 / 135.26 / 141.60 | 132.87 | 536.77 | 206.91 | none | pass |
| 4 | 9,150 s | 80.45 | 138.85 | **124.73** | 131.56 / 145.54 / 140.39 / 144.15 | 136.35 | 568.18 | 196.43 | none | fail (Ethernet) |
| 5 (spare) | 12,268 s | 83.71 | 138.54 | 128.70 | 132.61 / 139.14 / 139.39 / 161.58 | 143.93 | 566.25 | 188.54 | none | pass |
| 6 (spare) | 12,762 s | 84.55 | 142.45 | 133.82 | 134.43 / 152.30 / 132.66 / 138.64 | 145.37 | 540.25 | 192.42 | none | pass |

Seeds 1, 2 and 3 and the spares 5 and 6 meet every clock with hold clean,
and ecppack packs seeds 1 to 3. Seed 4 misses Ethernet by 0.2% on board control's PHY counter into
the MDIO frame enable (`phy_count` to `u_mdio.frame`, eight LUTs, 8.02 ns
of which 5.9 ns is routing), a path that run 28 named as Ethernet's
longest (6.89 to 7.28 ns there) and that this change did not touch. The
link clocks keep 9.6 to 27.2% of margin; their longest paths run from the
alignment's state into the kept settings (6.9 to 7.6 ns, about three
quarters routing). The output frame clock on the committed seed has 18.5%
against 7.1% in run 28.

`make release-pnr` (`scripts/release_check.py` on seeds 1 to 4):

```
Seed   Result        Reason
1      pass
2 *    pass
3      pass
4      fail          FAIL: clock $glbnet$eth_clk reaches 124.73 MHz against 125.00 MHz

release rule met: the committed seed 2 and seeds 1, 3 meet every clock, 4 seeds reported
```

`scripts/pnr_report.py --require-hold` on seed 2:

```
TRELLIS_COMB      65017      83640   77.7%
TRELLIS_FF        56656      83640   67.7%
DP16KD              201        208   96.6%
MULT18X18D           96        156   61.5%

Clock                                            Target MHz  Fmax MHz   Margin  Result
$glbnet$core_clk                                      70.00     82.16    17.4%  pass
$glbnet$eth_clk                                      125.00    134.63     7.7%  pass
$glbnet$g_link[0].u_link.link_clk                    120.02    140.75    17.3%  pass
$glbnet$out_frame_clk                                120.00    142.23    18.5%  pass
$glbnet$out_serial_clk                               240.04    540.25   125.1%  pass

hold: no violation in nextpnr's final timing report

all clocks meet their targets
```

## Clock crossings

`scripts/crossing_check.py` on seeds 1 to 4, from `make release-pnr`, and
by hand on the spares: 91 rows, each with its paths, and no unlisted
crossing. As in runs 27 and
28, every row passes except the hold side of the frame markers, so the
target ends with an error. Seed 2 (ns):

```
Crossing                           From     To       Paths  Largest   Bound  Smallest   Bound  Result
slot-marker-store                  machine  core         1     1.65    3.22      1.32    0.62  pass
frame-markers                      machine  frame       22     2.51    7.28      0.90    1.31  FAIL
result-toggle                      core     frame        1     2.08    9.51      1.70       -  pass
result                             core     frame      234     4.12   25.99      0.72       -  pass
FAIL: frame-markers: smallest delay 0.90 ns into u_algo.start_sample_TRELLIS_FF_Q.M is under its bound 1.31 ns (0.00 plus hold 0.27, clock skew +1.04: two-plls, routed -0.46, assumed +1.50)
```

| Crossing | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Bound |
|---|---|---|---|---|---|---|---|
| slot marker, largest / smallest | 1.60 / 1.29 | 1.65 / 1.32 | 1.41 / 1.13 | 1.34 / 1.07 | 1.33 / 1.07 | 1.29 / 1.02 | 3.22 / 0.62 |
| `result_tg`, largest | 1.56 | 2.08 | 1.34 | 1.76 | 1.61 | 0.90 | 9.51 |
| `result`, largest | 4.67 | 4.12 | 4.31 | 4.35 | 4.34 | 4.55 | 25.99 |
| link FIFO memory, largest of four | 5.39 | 5.71 | 5.18 | 5.51 | 5.44 | 5.49 | 28.57 |
| frame markers, largest / smallest | 2.42 / **0.86** | 2.51 / **0.90** | 2.10 / **0.97** | 2.06 / **0.85** | 2.27 / **0.88** | 2.04 / **0.97** | 7.28 / 1.31 |

The frame-marker miss is README known issue 23.

## Picture

![Placement of run 29, seed 2](top-29.png)

Seed 2 after routing (`scripts/placement_png.py`).

## Before and after

| | Run 28 (seed 2) | Run 29 (seed 2) |
|---|---|---|
| core | 84.61 | 82.16 |
| output frame | 128.50 | 142.23 |
| Ethernet | 145.03 | 134.63 |
| worst link | 141.26 | 140.49 |
| release seeds meeting every clock | 1, 2, 3 and 4 | 1, 2 and 3 |
| router time | 10,460 s | 10,681 s |
| moved eye, rejoin testbench at 300 ps, full traffic | 260 events to never | 27 to 29 events |

## Not done

- The spares 5 and 6 were run by hand with `pnr_run.sh` beside the target
  and were not packed.
- No netlist from the routed design was simulated. The netlist smoke case
  (4 of 4), the planted record and the four-state run are on the
  synthesized netlist of this run.
- The Ethernet miss of seed 4 and the frame-marker hold miss are not
  fixed; neither path changed here.
