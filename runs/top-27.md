# Whole design, run 27: the layout of the pin-level fault fixes

This run lays out the RTL after the store, link alignment, machine timing
and RGMII changes (`60dd4d1`, `5682792`) with the LVDS termination of
`be6427b`, and is the first run whose clock crossings are bounded from the
routed delays (`scripts/crossing_check.py`).

Configuration: `make pnr`'s (`scripts/pnr_run.sh`: static placer, the
regions of `scripts/place_regions.py`, router1, timing weights, placement
and routing in one nextpnr-ecp5 run on the real clocks), now also writing
the SDF and the detailed net timings. The release seeds 1 to 4 were started
side by side, and seed 5 as a spare once seed 3 had stayed in the static
placer's strict legaliser for 50 minutes. A testbench run, the coverage run,
the netlist runs and two clean-clone `make test` runs shared the machine's
15 cores with them.

## Netlist

`make synth` on the RTL of `5682792` writes the netlist that was routed;
at `bae44ce` it writes `gt_top.json` byte for byte again (`cmp`). Against
run 25's netlist it adds the five DELAYG cells of the RGMII receiver and
the store's and link alignment's new registers:

| Cell | Run 25 (`03f8624`) | Run 27 |
|---|---|---|
| logic positions (TRELLIS_COMB, packed) | 63,721 (76.2%) | 63,877 (76.4%) |
| flip-flops | 55,981 (66.9%) | 56,087 (67.1%) |
| DP16KD | 201 | 201 |
| DELAYG | 0 | 5 |

## Result

Fmax after routing in MHz, from nextpnr's final report, targets in
brackets. Bold marks a miss.

| Seed | Router time | Core (70) | Output frame (120) | Ethernet (125) | Link 0 / 1 / 2 / 3 (120.02) | Machine (40) | Serial (240.04) | Ethernet receive (125) | Hold | `pnr_report.py --require-hold` | Crossings |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 10,329 s | 85.59 | 147.65 | **123.56** | 147.34 / 155.93 / 146.26 / 171.64 | 139.47 | 543.18 | 170.82 | none | fail (Ethernet) | fail (`frame-markers` hold) |
| 2 (committed) | 12,746 s | 80.12 | 147.45 | 128.57 | 143.76 / 175.62 / 160.00 / 159.54 | 133.94 | 554.94 | 188.04 | none | pass | fail (`frame-markers` hold) |
| 3 | stopped | | | | | | | | | | not placed |
| 4 | 14,205 s | 85.68 | 145.20 | **120.19** | 152.98 / 170.94 / 147.04 / 161.73 | 141.28 | 559.28 | 204.46 | none | fail (Ethernet) | fail (`frame-markers` hold) |
| 5 (spare) | 12,304 s | 85.45 | 150.13 | 128.65 | 139.74 / 160.80 / 158.40 / 166.92 | 149.88 | 546.45 | 202.18 | none | pass | fail (`frame-markers` hold) |

Seed 3 printed `Strict legalising 80672 cells...` after its last spreading
iteration and nothing more for 86 minutes, while seeds 1, 2, 4 and 5 went
through the same step in a few minutes; it was stopped. Why the legaliser
stalls on that placement was not looked into.

The committed seed 2 and the spare seed 5 meet every clock with hold
clean, and ecppack packs both. Seeds 1 and 4 miss Ethernet by 1.1% and
3.8% on the transmitter's byte counter into the state enable
(`eth_rgmii_tx.sv`, `count + 1 < MIN_DATA`, 8.09 ns on seed 1 through two
carry chains and four LUTs), the path that had the least margin in runs 25
and 26 as well. So of the release seeds 1 to 4 only the committed one
meets every clock, and the rule of the committed seed and one other is met
only with seed 5. The core has 14 to 22% of margin (80.12 to 85.68 MHz),
against 24 to 30% in runs 25 and 26.

`scripts/pnr_report.py --require-hold` on seed 2:

```
TRELLIS_COMB      63877      83640   76.4%
TRELLIS_FF        56087      83640   67.1%
DP16KD              201        208   96.6%
MULT18X18D           96        156   61.5%

Clock                                            Target MHz  Fmax MHz   Margin  Result
$glbnet$core_clk                                      70.00     80.12    14.4%  pass
$glbnet$eth_clk                                      125.00    128.57     2.9%  pass
$glbnet$out_frame_clk                                120.00    147.45    22.9%  pass
$glbnet$out_serial_clk                               240.04    554.94   131.2%  pass

hold: no violation in nextpnr's final timing report

all clocks meet their targets
```

## Clock crossings

`scripts/crossing_check.py RUNDIR gt_top_fp.json` on each routed seed: 91
rows, every one with its paths, and no unlisted crossing. Every row passes
except the hold side of the machine-to-output-frame markers, on every seed.
Excerpt of seed 2 (ns):

```
Crossing                           From     To       Paths  Largest   Bound  Smallest   Bound  Result
slot-marker-store                  machine  core         1     1.47    3.22      1.17    0.62  pass
frame-markers                      machine  frame       22     1.84    6.92      0.71    1.31  FAIL
result-toggle                      core     frame        1     2.08    9.51      1.70       -  pass
result                             core     frame      234     4.89   25.99      0.88       -  pass
fifo-memory0                       link0    core        70     5.26   28.57      1.70       -  pass
trailer3                           link3    machine      1     5.92   25.00      4.87       -  pass
FAIL: frame-markers: smallest delay 0.71 ns into u_algo.frame_sample_TRELLIS_FF_Q.M is under its bound 1.31 ns (0.00 plus hold 0.27, clock skew +1.04: two-plls, routed -0.46, assumed +1.50)
```

| Crossing | Seed 1 | Seed 2 | Seed 4 | Seed 5 | Bound |
|---|---|---|---|---|---|
| slot marker, largest / smallest | 1.88 / 1.50 | 1.47 / 1.17 | 1.55 / 1.24 | 1.39 / 1.10 | 3.22 / 0.62 |
| `result_tg`, largest | 1.41 | 2.08 | 0.90 | 1.47 | 9.51 |
| `result`, largest | 4.59 | 4.89 | 4.65 | 4.79 | 25.99 |
| link FIFO memory, largest of four | 4.76 | 5.26 | 5.18 | 4.94 | 28.57 |
| frame markers, largest / smallest | 2.15 / **0.85** | 1.84 / **0.71** | 2.53 / **1.06** | 2.13 / **1.01** | 7.28 (6.92 on seed 2) / 1.31 |

The frame markers (`out_frame`, `out_dead`, `out_start`, `out_ls_end`) are
launched by machine-clock flops and taken directly by output-frame flops.
The output clock has an edge at every machine edge, and that edge must not
take the new value. The bound is the capture flop's hold (0.27 ns) plus the
latest skew of the output frame clock behind the machine clock: the routed
part (-0.46 ns, mostly the output PLL's feedback route into CLKFB, which
makes its outputs lead) and 1.5 ns assumed (two PLL phase errors of
0.15 ns, 0.2 ns of global skew and up to 1.0 ns of the frame clock's global
insertion, which the PLL's feedback on general routing does not cancel and
for which nextpnr gives zero, clocks page). The paths pass if that assumed
part stays under 0.9 ns on seed 2, that is, with at most 0.4 ns of
uncancelled insertion. This is not a figure that nextpnr or the data sheet
read here gives, so the crossing stays a miss (README known issues).

## Picture

![Placement of run 27, seed 2](top-27.png)

Seed 2 after routing (`scripts/placement_png.py`).

## Before and after

| | Run 25 (seed 2, `03f8624`) | Run 27 (seed 2) |
|---|---|---|
| core | 87.02 | 80.12 |
| output frame | 150.33 | 147.45 |
| Ethernet | 129.58 | 128.57 |
| worst link | 150.40 | 143.76 |
| router time | 8,866 s | 12,746 s |
| crossings bounded | none | 90 of 91 rows pass |

## Not done

- No netlist from the routed design was simulated. The netlist smoke case
  (4 of 4), the planted record and the four-state run are on the
  synthesized netlist of this run.
- The frame-marker hold miss is not fixed. Each of the fixes in view needs a
  new layout: taking the four signals on the falling output edge, an output
  PLL phase offset, or the PLL's feedback through the global network.
- The I/O buffer delays and the DELAYG setting's delay were not read from
  the data sheet.
