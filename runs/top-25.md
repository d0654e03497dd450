# Whole design, run 25: link and frame regions

Run 24 left two clocks below target after placement on every seed, the
output frame (88.14 to 95.90 MHz against 120) and links 2 and 3 (101.86 to
123.33 against 120.02). This run reads where their cells sat and holds them
with placement regions (`scripts/place_regions.py`), on the same netlist
(`make floorplan` netlist of `03f8624`, 76.2% of the logic), with the static
placer and timing weights, `--no-route`.

## Cause

On run 24's placements the walk of link 3's paths (`scripts/placed_paths.py`,
seed 3) starts at the alignment by the pins and ends in the deframer 70 rows
below:

```
13.28 ns  g_link[3].u_link.align.aligned.Q -> g_link[3].u_link.deframe.word_crc_ok_..._Z.CE  (4 cells)
   0.43   (122, 9) g_link[3].u_link.align.aligned
   8.96   (124, 79) g_link[3].u_link.align.aligned_LUT4_C +72 tiles
```

The deframer (median Y87) and the FIFO (Y83) of links 2 and 3 had followed
the spy and playback memories, which sit in rows Y70 and Y82 because rows
Y22 and Y46 have no free sites on the right, while the alignment (Y26 to
Y36) stayed by the pins in rows 17 to 44. Both are on the link clock.

Machine timing, whose frame markers the algorithm unit samples directly on
the related output frame clock, sat at X100, Y85 (`u_timing.out_frame` at
X99), pulled by the arrival stamps and the register stage. The registers
that sample the markers then sat between it and the lanes:

```
16.78 ns  u_algo.section_marker.Q -> u_algo.following_entry.DI  (8 cells)
   0.43   (80, 83) u_algo.section_marker
   9.06   (15, 78) u_algo.section_end_LUT4_Z +70 tiles
```

## Regions

| Region | Box | Cells | Contents |
|---|---|---|---|
| host (run 24) | X56-X92, Y1-Y14 | 4,132 | host port without the flash master |
| link2, link3 | X102-X124, Y12-Y52 | 2,222 and 2,228 | alignment, deframer, FIFO and retrain flag of links 2 and 3 |
| frame | X2-X30, Y70-Y82 | 357 | machine timing without its register bridge and command flip-flop, and the algorithm unit's `marker`, `record_marker` and `section_marker` |

## Result

Estimates after placement in MHz, targets in brackets. "Run 24" is the host
region alone, "links" adds the link regions, "committed" adds the frame
region (the script as committed).

| Seed | Regions | Wirelength | Core (70) | Output frame (120) | Ethernet (125) | Link 0 / 1 / 2 / 3 (120.02) |
|---|---|---|---|---|---|---|
| 1 | run 24 | 648,422 | 76.96 | 92.18 | 136.91 | 144.28 / 146.20 / 121.21 / 113.40 |
| 2 | run 24 | 649,921 | 76.41 | 91.85 | 135.17 | 142.71 / 137.53 / 118.16 / 109.93 |
| 3 | run 24 | 647,570 | 75.85 | 88.14 | 135.26 | 136.39 / 149.16 / 123.33 / 101.86 |
| 4 | run 24 | 650,980 | 75.04 | 95.90 | 125.69 | 144.18 / 141.78 / 110.73 / 104.12 |
| 1 | links | 651,858 | 76.26 | 96.61 | 124.42 | 129.58 / 144.59 / 131.65 / 182.62 |
| 2 | links | 650,063 | 69.66 | 99.33 | 125.77 | 137.72 / 162.76 / 149.19 / 161.79 |
| 3 | links | 647,437 | 73.66 | 88.70 | 131.56 | 133.26 / 134.90 / 146.52 / 183.15 |
| 4 | links | 649,715 | 68.98 | 95.30 | 124.58 | 130.87 / 137.36 / 130.17 / 168.46 |
| 1 | committed | 655,844 | 69.34 | **120.38** | 124.58 | 120.25 / 132.45 / 158.83 / 162.71 |
| 2 | committed | 653,862 | **72.21** | **123.26** | **125.69** | 137.91 / 143.23 / 165.18 / 161.66 |
| 3 | committed | 654,131 | 74.11 | 117.37 | 124.42 | 130.17 / 146.31 / 155.57 / 161.24 |
| 4 | committed | 657,153 | 74.52 | 119.09 | 127.98 | 147.30 / 125.38 / 151.13 / 173.46 |

```
seed 2, committed regions
Info: Max frequency for clock             '$glbnet$out_frame_clk': 123.26 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock '$glbnet$g_link[3].u_link.link_clk': 161.66 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock '$glbnet$g_link[2].u_link.link_clk': 165.18 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock                   '$glbnet$eth_clk': 125.69 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$core_clk': 72.21 MHz (PASS at 70.00 MHz)
```

With both regions the output frame rose by 23 to 31 MHz on every seed, to
117.37 to 123.26, and links 2 and 3 to 151.13 to 173.46. Seed 2, the
committed seed, is estimated above target on every clock for the first
time. The machine clock (132 to 144 MHz against 40), the output serial
clock and the Ethernet receive clock pass on every seed. The cost is 1% more
wire and a lower core estimate, 69.34 to 74.52 MHz against 75.04 to 76.96,
and Ethernet now sits within 0.5% of its target on seeds 1 and 3. The core's
longest walks moved to paths that the regions stretched: the store's
`swap_pending` into the algorithm unit's register bridge, and the core-side
register interface of links 2 and 3 (`own_rsp`, `held_offset`,
`reg_state`), which is now split between the region and the middle of the
die.

The worst output frame walks left are the counter block read address
(`kinds_left`, `host_address`, `buffer_row` into all eight counter blocks of
row Y82) and the host read select `counter_3[host_lane]`, at 11.2 to 11.8
ns in the walk, where about 11.7 ns is 120 MHz.

![Placement of 03f8624 with the committed regions, seed 2](top-25.png)

The picture is seed 2 with the committed regions. Machine timing now sits
with the algorithm unit (brown) in the lower left, and the link logic
(green) of links 2 and 3 is held beside the right-edge pins.

## Crossings

Machine timing moved from X100, Y85 to the lower left, so the crossings into
and out of the machine domain changed. nextpnr's maximum delays after
placement, seed 2:

| Crossing | Run 24 | Committed |
|---|---|---|
| machine to output frame (related, sampled directly) | 6.78 ns | 3.30 ns |
| machine to core (toggles and arrival, synchronized) | 4.79 ns | 3.16 ns |
| core to machine | 2.79 ns | 5.07 ns |
| link 2 and link 3 to machine (`trailer_seen` toggles) | 1.52 and 1.24 ns | 8.62 and 8.90 ns |
| unclocked start to machine (the `ttc_cmd` pad among them) | 6.25 ns | 6.11 ns |

The `trailer_seen` toggles of links 2 and 3 now cross the die into the
three-flop synchronizer of machine timing. The toggle has no bound of its
own (the link page, Crossings), and 8.90 ns is well inside one machine
period, so the arrival stamp moves by at most the one machine edge that the
synchronizer may already add. The command flip-flop sits by the decoder
(X67, Y19 in run 24, X13, Y71 now), not by the `ttc_cmd` pin at X0, Y14. If
the 6.11 to 6.25 ns line is that pad's path, it is above the 6.0 ns that
the I/O budget assumes (3.05 ns of setup margin would be left instead of
3.3). nextpnr's line does not name its path, and this was not traced.

## What failed

- The whole algorithm unit in a region (X2 to X80, Y66 to Y93, 12,444
  cells). On seeds 2 and 3 it gave the output frame 119.36 and 106.48 MHz,
  but the strict legaliser had not finished after 40 minutes on seeds 1 and
  4, nor on any of four seeds when machine timing's output registers were
  in it, nor on seed 1 with the unit alone, and those runs were stopped.
- The command flip-flop alone in X2 to X4, Y12 to Y16, beside its pin: the
  legaliser did not finish on seed 2 within 13 minutes (it takes about one
  minute otherwise), so it was taken out. The analytic placer does not see
  regions and the legaliser searches at random around a cell's analytic
  position, which makes a small or distant region slow.
- The store's removal masks and reduction contexts (1,819 cells) at the store,
  X54 to X86, Y38 to Y56: they had gathered in the lower right corner, 60
  rows from engines 0 and 1, and the region gave the core 74.76 MHz on seed
  2 (69.66 with the link regions alone), but with 2.7% more wire in the cut
  array band that holds half of router2's overuse (`runs/top-22.md`), so it
  was left out.
- The core-side register interface of links 2 and 3 (`own_rsp`, `held_`,
  `reg_state`, the request and answer synchronizers, CRC count) added to
  their regions, to keep it whole: the core fell to 67.67 MHz on seed 4 and
  the legaliser did not finish on seed 1, so it was left out.

`scripts/check_regions.py` runs the region script on the synthesized
netlist with a stand-in for nextpnr's context, in `make ci-pack`. It
constrains 8,050 of 106,840 logic cells on this netlist, and it fails, as
`make ci-pack` requires, on a copy with `u_timing` renamed (5 cells found
for the frame region, at least 200 needed).

## Routing

Eight routes of the netlist of `03f8624` in `make pnr`'s configuration
(`scripts/pnr_run.sh`: static placer, router1, timing weights, placement and
routing in one run on the real clocks), seeds 1 to 4 with run 24's regions
(host port only, started first) and seeds 1 to 4 with the committed regions.
Every run of run 24's regions finished routing, and seed 2 of the committed
regions finished in 8,866 s of router time; seeds 1, 3 and 4 of the
committed regions were 10,337, 6,395 and 5,027 arcs short after about
9,200 s when the work landed, and were stopped.

Fmax after routing in MHz (nextpnr's final report), targets in brackets:

| Seed | Regions | Router time | Core (70) | Output frame (120) | Ethernet (125) | Link 0 / 1 / 2 / 3 (120.02) | Machine (40) | Serial (240.04) | Hold |
|---|---|---|---|---|---|---|---|---|---|
| 1 | run 24 | 16,405 s | 88.07 | 122.38 | 127.80 | 152.11 / 158.38 / 132.98 / 132.33 | 117.90 | 535.91 | none |
| 2 | run 24 | 12,822 s | 84.53 | **118.18** | 135.45 | 146.91 / 140.73 / 140.57 / 122.96 | 116.86 | 550.96 | none |
| 3 | run 24 | 16,499 s | 88.16 | **117.69** | 133.71 | 148.37 / 149.79 / 147.93 / 131.86 | 120.76 | 488.76 | none |
| 4 | run 24 | 14,810 s | 85.88 | 126.20 | 125.34 | 146.24 / 149.77 / 136.80 / 133.24 | 123.26 | 553.40 | none |
| 2 | committed | 8,866 s | **87.02** | **150.33** | **129.58** | 150.40 / 166.56 / 164.99 / 164.47 | 142.07 | 545.85 | none |

`scripts/pnr_report.py --require-hold` on the committed seed 2:

```
Clock                                            Target MHz  Fmax MHz   Margin  Result
$glbnet$core_clk                                      70.00     87.02    24.3%  pass
$glbnet$eth_clk                                      125.00    129.58     3.7%  pass
$glbnet$eth_rxc$TRELLIS_IO_IN                        125.00    185.36    48.3%  pass
$glbnet$g_link[0].u_link.link_clk                    120.02    150.40    25.3%  pass
$glbnet$g_link[1].u_link.link_clk                    120.02    166.56    38.8%  pass
$glbnet$g_link[2].u_link.link_clk                    120.02    164.99    37.5%  pass
$glbnet$g_link[3].u_link.link_clk                    120.02    164.47    37.0%  pass
$glbnet$machine_clk                                   40.00    142.07   255.2%  pass
$glbnet$out_frame_clk                                120.00    150.33    25.3%  pass
$glbnet$out_serial_clk                               240.04    545.85   127.4%  pass

hold: no violation in nextpnr's final timing report

all clocks meet their targets
```

This is the first complete route of the complete design, and on the
committed seed every clock meets its target with hold clean, on the real
clocks. Router1 took 2.5 h on seed 2 with the committed regions against 3.6
to 4.6 h with run 24's. Routing raised every estimate after placement
(core 72.21 to 87.02 MHz, output frame 123.26 to 150.33). With run 24's
regions, seeds 1 and 4 also meet every clock after routing, and seeds 2 and
3 miss only the output frame, by 1.5% and 1.9%. The report script fails
seeds 1 and 4 of run 24's regions although their final figures pass,
because the same log holds the FAIL lines of the estimates after placement;
that was not changed in this run. `ecppack --compress` packs the routed
configuration of seed 2 into a bitstream (exit status 0). The bitstream
was not loaded into a device.

Not done: the committed regions on a second seed to the end of routing
(the release needs the committed seed and one other), the pad-to-flop
delay of `ttc_cmd` and the crossings read from the routed design, and the
netlist of the current RTL (`f583967`, same logic) through the same flow.

The crossing figures above are nextpnr's estimates after placement. The
routed figures of seeds 1 to 4, and the path behind the 6.11 ns line (the
`ttc_cmd` input cell to the command flip-flop, 4.23 to 5.03 ns routed), are
in run record 26.
