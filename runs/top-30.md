# Whole design, run 30: the layout of the slip rule and the second proof

This run lays out the RTL of `eb38618`. Nothing outside the four link
receivers changed. The alignment (`link_align.sv`) no longer counts CRC
verdicts: the deframer (`link_deframe.sv`) reports idle slips, one to three
bad beats between packets followed by four good ones, and two slips less
than 1,023 link cycles apart drop and forget a lock. A proof, the return
to the last lock once every pair has passed a step, that fails now resumes
the sweep with its rounds, and only a second failed proof, after every pair
has passed again, counts the eye as moved. `link_rx.sv` no longer hands the
trailer verdict to the alignment.

Configuration: `make release-pnr` for seeds 1 to 4, as in run 29
(`scripts/pnr_run.sh`: static placer, the regions of
`scripts/place_regions.py`, router1 with timing weights, placement and
routing in one nextpnr-ecp5 run on the real clocks, each seed under
`timeout 8h`), then `release_check.py` and the crossing check on every
seed. Spares 5 and 6 were started by hand beside them and stopped 2 h 36 min
after their start, still routing, to give the four release seeds the
machine's cores. The top-level testbench, the netlist runs and a
clean-clone `make test` shared the machine with them, and the routes took
about a third longer than in run 29.

## Cause and fix

Since `77d5b88` a new lock was on trial until four packets passed their
CRC, and two bad ones first dropped it and forgot its settings. Every
entry into a lock starts such a trial (on idle at power-up, after a clock
stop whose kept settings pass, after bad idle beats), so a transmitter
that sent bad CRCs right after a lock cost a full sweep, about 22 events.
Sampling near an edge also shows on idle, as isolated bad beats, which bad
CRC never makes and bad data (four bad beats in a row) does not either, so
the slips replace the verdicts. The same commit let a failed proof set the
moved flag at once, so data that went bad again during the proof cost the
rest of the sweep (23 events). One failed proof cannot tell that from a
moved eye. A moved eye passes the next step at once and fails the second
proof, so it pays about one round more (about three events).

The mend is in `doc/link.rst` (Alignment; Resets, loss of clock and
rejoin). Out of context the link receiver makes 161.1 to 169.8 MHz on
seeds 1 to 3 (`make -C tests/unit/link timing-seeds`, target 160), against
167.2 to 174.9 MHz at `77d5b88`; the longest path on seed 1 still runs from
the check's registers through the sequence into the kept settings.

## Netlist

`make synth` on the RTL of `eb38618` wrote the netlist that was routed
(sha256 prefix `15272ff0632ae99d`), and the clean-clone `make test` at
`f7db52b` wrote it again byte for byte.

| Cell | Run 29 (`77d5b88`) | Run 30 (`eb38618`) |
|---|---|---|
| logic positions (TRELLIS_COMB, packed) | 65,017 (77.7%) | 65,186 (77.9%) |
| flip-flops | 56,656 (67.7%) | 56,692 (67.8%) |
| DP16KD | 201 | 201 |
| MULT18X18D | 96 | 96 |

## Result

Fmax after routing in MHz, from nextpnr's final report, targets in
brackets.

| Seed | Router time | Core (70) | Output frame (120) | Ethernet (125) | Link 0 / 1 / 2 / 3 (120.02) | Machine (40) | Serial (240.04) | Ethernet receive (125) | Hold | `pnr_report.py --require-hold` |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 15,004 s | 89.22 | 140.69 | 131.94 | **118.06** / 141.26 / 121.71 / 143.18 | 127.67 | 569.48 | 198.61 | none | fail (link 0) |
| 2 (committed) | 14,117 s | 85.57 | 136.02 | 132.42 | 137.04 / 133.69 / 130.86 / 139.92 | 138.48 | 554.94 | 199.12 | none | pass |
| 3 | 13,610 s | 91.95 | 131.25 | 133.73 | 127.13 / 145.69 / 146.16 / 144.99 | 134.10 | 527.98 | 187.69 | none | pass |
| 4 | 11,044 s | 80.07 | 145.39 | 134.14 | **116.36** / 127.81 / 138.85 / 135.39 | 119.96 | 514.67 | 197.78 | none | fail (link 0) |

Seeds 2 and 3 meet every clock with hold clean, and ecppack packs both.
Seeds 1 and 4 miss link 0, with every other clock met and hold clean. On
seed 1 (1.6%) the path runs from `lock_known` through the sequence into
`trained` (8.47 ns, 72% routing), and link 2 keeps only 1.4% there. Seed 4 misses link 0 by 3.0%
on a path from the alignment's check registers through the sequence into
the enable of `lock_known` (8.59 ns, of which 7.09 ns is routing, through
a LUT placed about 16 tiles away from the rest of the path). On every
seed the link clocks' longest paths run from the alignment's state into
its kept settings, `trained` and `lock_known` (7.3 to 8.6 ns, 70 to 83%
routing); the slip rule adds the slip term to the `lock_known` enable. In
run 29 they had 9.6% of margin at worst. Ethernet's longest paths stay in
board control and the host engine (5.6 to 7.3% of margin).

`scripts/pnr_report.py --require-hold` on seed 2:

```
TRELLIS_COMB      65186      83640   77.9%
TRELLIS_FF        56692      83640   67.8%
DP16KD              201        208   96.6%
MULT18X18D           96        156   61.5%

Clock                                            Target MHz  Fmax MHz   Margin  Result
$glbnet$core_clk                                      70.00     85.57    22.2%  pass
$glbnet$eth_clk                                      125.00    132.42     5.9%  pass
$glbnet$g_link[2].u_link.link_clk                    120.02    130.86     9.0%  pass
$glbnet$out_frame_clk                                120.00    136.02    13.3%  pass
$glbnet$out_serial_clk                               240.04    554.94   131.2%  pass

hold: no violation in nextpnr's final timing report

all clocks meet their targets
```

`make release-pnr` (`scripts/release_check.py` on seeds 1 to 4):

```
Seed   Result        Reason
1      fail          FAIL: clock $glbnet$g_link[0].u_link.link_clk reaches 118.06 MHz against 120.02 MHz
2 *    pass
3      pass
4      fail          FAIL: clock $glbnet$g_link[0].u_link.link_clk reaches 116.36 MHz against 120.02 MHz

release rule met: the committed seed 2 and seed 3 meet every clock, 4 seeds reported
```

## Clock crossings

`scripts/crossing_check.py` on seeds 1 to 4: 91 rows, each with its
paths, and no unlisted crossing. As in runs 27 to 29, every row passes
except the hold side of the frame markers. Seed 2 (ns):

```
Crossing                           From     To       Paths  Largest   Bound  Smallest   Bound  Result
slot-marker-store                  machine  core         1     1.96    3.22      1.57    0.62  pass
frame-markers                      machine  frame       22     2.47    7.28      1.08    1.31  FAIL
result-toggle                      core     frame        1     1.81    9.51      1.43       -  pass
result                             core     frame      234     4.75   25.99      0.88       -  pass
FAIL: frame-markers: smallest delay 1.08 ns into u_algo.start_sample_TRELLIS_FF_Q.M is under its bound 1.31 ns (0.00 plus hold 0.27, clock skew +1.04: two-plls, routed -0.46, assumed +1.50)
```

| Crossing | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound |
|---|---|---|---|---|---|
| slot marker, largest / smallest | 1.17 / 0.93 | 1.96 / 1.57 | 1.52 / 1.21 | 1.28 / 1.03 | 3.22 / 0.62 |
| `result_tg`, largest | 0.90 | 1.81 | 1.32 | 1.08 | 9.51 |
| `result`, largest | 4.71 | 4.75 | 4.16 | 4.71 | 25.99 |
| link FIFO memory, largest of four | 5.22 | 5.06 | 5.41 | 5.43 | 28.57 |
| frame markers, largest / smallest | 2.09 / **0.98** | 2.47 / **1.08** | 2.06 / **0.87** | 1.83 / **0.85** | 7.28 or 6.92 / 1.31 |

The frame-marker miss is README known issue 23.

## Picture

![Placement of run 30, seed 2](top-30.png)

Seed 2 after routing (`scripts/placement_png.py`).

## Before and after

| | Run 29 (seed 2) | Run 30 (seed 2) |
|---|---|---|
| core | 82.16 | 85.57 |
| output frame | 142.23 | 136.02 |
| Ethernet | 134.63 | 132.42 |
| worst link | 140.49 | 130.86 |
| release seeds meeting every clock | 1, 2 and 3 | 2 and 3 |
| router time | 10,681 s | 14,117 s |
| bad CRCs after a lock, top level | link late 23 events, or flags wrong to event 23 to 28 | flags as the model's |
| data bad again during the return, top level | good again after 17 to 20 events | 2 to 4 events |
| moved eye, rejoin testbench at 300 ps, full traffic (seed 1) | 27 to 32 events | 3 to 36 events |

## Not done

- The spares 5 and 6 were stopped before they finished and give no
  figures.
- No netlist from the routed design was simulated. The netlist smoke case
  (4 of 4), the planted record and the four-state run are on the
  synthesized netlist of this run.
- The link 0 misses of seeds 1 and 4 and the frame-marker hold miss are not fixed.
  The link paths are the alignment's own, into registers that this change
  feeds, so a mend would change the RTL and need a new layout.
