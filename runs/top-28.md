# Whole design, run 28: the layout of the rejoin and Ethernet repairs

This run lays out the RTL of `98e641f`: the link alignment's rejoin rule
(`link_align.sv`), the transmitter's end-of-data flags (`eth_rgmii_tx.sv`)
and the host engine's length and count checks one cycle ahead
(`host_engine.sv`, both in `9c43f42`). Run 27 missed Ethernet on seeds 1
and 4 on the transmitter's `count + 1 < MIN_DATA` path into its state
enable, so the release rule of the committed seed and one of three others
was not met there.

Configuration: `make pnr`'s (`scripts/pnr_run.sh`: static placer, the
regions of `scripts/place_regions.py`, router1, timing weights, placement
and routing in one nextpnr-ecp5 run on the real clocks, with the SDF and
the detailed net timings). The release seeds 1 to 4 and the spares 5 and 6
were started side by side at the same time. Two testbench runs, the
coverage run, the netlist runs and two clean-clone `make test` runs shared
the machine's 15 cores with them.

## Cause and fix

The transmitter decided at its last data byte whether to pad, from
`count + 1 < MIN_DATA`, an adder and a compare ahead of the state enable
(8.09 ns on seed 1 of run 27). It now flags the last byte, a frame short of
60 bytes and the end of the padding one byte ahead, so the enable sees
registered flags. Out of context the host port then reached 156.5 MHz, with
the host engine's `length_ok` (an adder and a compare in one cycle) as the
next path; its sums now take the spare cycle between the count field and
CLASSIFY, and the host port reaches 164.8 MHz on seed 1
(`make -C tests/unit/host timing`, 148.6 MHz before both changes). The
link receiver with the new alignment makes 168.5 MHz out of context on
seed 1 (`make -C tests/unit/link timing`, target 160).

## Netlist

`make synth` on the RTL of `98e641f` wrote the netlist that was routed, and
the clean-clone `make test` at `0c2dd18` wrote it again byte for byte
(`cmp`).

| Cell | Run 27 (`5682792`) | Run 28 |
|---|---|---|
| logic positions (TRELLIS_COMB, packed) | 63,877 (76.4%) | 64,270 (76.8%) |
| flip-flops | 56,087 (67.1%) | 56,420 (67.5%) |
| DP16KD | 201 | 201 |
| MULT18X18D | 96 | 96 |

## Result

Fmax after routing in MHz, from nextpnr's final report, targets in
brackets. Seeds 1 to 5, seed 3 among them, were routing ten minutes after
the start.

| Seed | Router time | Core (70) | Output frame (120) | Ethernet (125) | Link 0 / 1 / 2 / 3 (120.02) | Machine (40) | Serial (240.04) | Ethernet receive (125) | Hold | `pnr_report.py --require-hold` |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 9,502 s | 82.78 | 155.04 | 137.42 | 151.95 / 155.69 / 151.29 / 170.79 | 140.96 | 505.05 | 186.99 | none | pass |
| 2 (committed) | 10,460 s | 84.61 | 128.50 | 145.03 | 141.26 / 152.60 / 155.93 / 165.95 | 128.93 | 491.88 | 192.83 | none | pass |
| 3 | 10,330 s | 88.14 | 136.95 | 138.48 | 154.11 / 150.26 / 146.86 / 159.49 | 132.40 | 559.28 | 186.32 | none | pass |
| 4 | 10,127 s | 85.18 | 149.43 | 138.05 | 140.04 / 146.82 / 152.07 / 159.36 | 149.37 | 556.17 | 178.99 | none | pass |
| 5 (spare) | 10,191 s | 87.75 | 152.86 | 140.23 | 151.56 / 164.85 / 154.49 / 160.59 | 131.53 | 551.88 | 192.27 | none | pass |
| 6 (spare) | 8,942 s | 80.97 | 142.92 | 135.03 | 137.51 / 161.47 / 146.18 / 167.50 | 135.06 | 559.28 | 199.40 | none | pass |

Every seed meets every clock with hold clean, and ecppack packs seeds 1 to
4. Ethernet now has 8 to 16% of margin (135.03 to 145.03 MHz) against 2.9%
at best in run 27, and its longest paths are in board control (the PHY
counter into the MDIO frame enable on seeds 2 and 3, the flash command
decode into the flash address and count enables on seeds 1 and 4,
6.89 to 7.28 ns).
The output frame clock has 7.1% of margin on the committed seed, on the
algorithm unit's drain logic (`update_3` to `drain_end_early`, seven LUTs,
7.78 ns of which 5.9 ns is routing), against 14 to 29% on the other
seeds. That path was not changed here.

`scripts/release_check.py` on seeds 1 to 4:

```
Seed   Result        Reason
1      pass
2 *    pass
3      pass
4      pass

release rule met: the committed seed 2 and seeds 1, 3, 4 meet every clock, 4 seeds reported
```

The same check on run 27's seeds 1 to 4 fails (seed 3 not reported, seeds 1
and 4 miss Ethernet).

`scripts/pnr_report.py --require-hold` on seed 2:

```
TRELLIS_COMB      64270      83640   76.8%
TRELLIS_FF        56420      83640   67.5%
DP16KD              201        208   96.6%
MULT18X18D           96        156   61.5%

Clock                                            Target MHz  Fmax MHz   Margin  Result
$glbnet$core_clk                                      70.00     84.61    20.9%  pass
$glbnet$eth_clk                                      125.00    145.03    16.0%  pass
$glbnet$out_frame_clk                                120.00    128.50     7.1%  pass
$glbnet$out_serial_clk                               240.04    491.88   104.9%  pass

hold: no violation in nextpnr's final timing report

all clocks meet their targets
```

## Clock crossings

`scripts/crossing_check.py RUNDIR gt_top_fp.json` on each of the six
seeds: 91 rows, each with its paths, and no unlisted crossing. As in run 27,
every row passes except the hold side of the frame markers. Seed 2 (ns):

```
Crossing                           From     To       Paths  Largest   Bound  Smallest   Bound  Result
slot-marker-store                  machine  core         1     1.63    3.22      1.31    0.62  pass
frame-markers                      machine  frame       22     2.27    6.92      0.85    1.31  FAIL
result-toggle                      core     frame        1     1.36    9.51      1.10       -  pass
result                             core     frame      234     4.49   25.99      0.71       -  pass
FAIL: frame-markers: smallest delay 0.85 ns into u_algo.frame_sample_TRELLIS_FF_Q.M is under its bound 1.31 ns (0.00 plus hold 0.27, clock skew +1.04: two-plls, routed -0.46, assumed +1.50)
```

| Crossing | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Bound |
|---|---|---|---|---|---|---|---|
| slot marker, largest / smallest | 0.90 / 0.72 | 1.63 / 1.31 | 1.59 / 1.27 | 1.13 / 0.90 | 1.37 / 1.10 | 0.90 / 0.72 | 3.22 / 0.62 |
| `result_tg`, largest | 1.30 | 1.36 | 1.62 | 1.58 | 1.31 | 1.82 | 9.51 |
| `result`, largest | 4.66 | 4.49 | 4.41 | 4.72 | 3.94 | 4.36 | 25.99 |
| link FIFO memory, largest of four | 5.81 | 5.46 | 5.55 | 5.39 | 5.41 | 5.60 | 28.57 |
| frame markers, largest / smallest | 2.18 / **0.90** | 2.27 / **0.85** | 2.64 / **0.85** | 1.87 / **0.85** | 2.38 / **1.03** | 2.57 / **1.18** | 7.28 or 6.92 / 1.31 |

The frame-marker miss is the one of run 27 (README known issue 23): 1.5 ns
of the bound is assumed skew, and the fixes in view were not part of this
change.

## Picture

![Placement of run 28, seed 2](top-28.png)

Seed 2 after routing (`scripts/placement_png.py`).

## Before and after

| | Run 27 (seed 2) | Run 28 (seed 2) |
|---|---|---|
| core | 80.12 | 84.61 |
| output frame | 147.45 | 128.50 |
| Ethernet | 128.57 | 145.03 |
| worst link | 143.76 | 141.26 |
| Ethernet over seeds 1 to 4 | 120.19 to 128.57 (two misses) | 137.42 to 145.03 |
| release seeds meeting every clock | 2 (seed 3 not reported) | 1, 2, 3 and 4 |
| router time | 12,746 s | 10,460 s |

## Not done

- The seeds were run by hand with `scripts/pnr_run.sh`, not by one
  `make release-pnr`; `release_check.py` and the crossing check were then
  run on their folders as that target runs them.
- No netlist from the routed design was simulated. The netlist smoke case
  (4 of 4), the planted record and the four-state run are on the
  synthesized netlist of this run.
- The frame-marker hold miss is not fixed.
