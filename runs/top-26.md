# Whole design, run 26: the release seeds routed

Run 25 routed the committed seed 2 of the netlist of `03f8624` with the
link and frame regions, and every clock met its target. This run routes
seeds 1, 3 and 4 of the same netlist in the same configuration, for the
release's second seed, and the netlist of the RTL as it stood at `8798d5b`
(the same-logic rewrite of `algo_unit` in `f583967`) on seeds 1 to 4.

Configuration: `make pnr`'s (`scripts/pnr_run.sh`: static placer, the
regions of `scripts/place_regions.py`, router1, timing weights, placement and
routing in one nextpnr-ecp5 run on the real clocks). Seven runs side by
side. The placements of the `03f8624` netlist are the same as run 25's
(wirelength 655,844, 654,131 and 657,153 on seeds 1, 3 and 4, as there).

## Netlists

`make synth floorplan` on the RTL of `8798d5b` wrote another netlist than
`03f8624`'s: 106,839 cells against 106,850 (8 fewer CCU2C, 3 fewer LUT4),
with other cell names, although the RTL change keeps the logic. With
`algo_unit.sv` put back to its text at `03f8624` (commit `a14ccde`),
`make synth floorplan` writes `gt_top.json` and `gt_top_fp.json` byte for
byte equal to `03f8624`'s (`cmp`), so the release netlist is the one routed
below and in run 25.

## Result

Fmax after routing in MHz, from nextpnr's final report, targets in
brackets. Bold marks a miss.

| Netlist | Seed | Router time | Core (70) | Output frame (120) | Ethernet (125) | Link 0 / 1 / 2 / 3 (120.02) | Machine (40) | Serial (240.04) | Ethernet receive (125) | Hold | `pnr_report.py --require-hold` |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `03f8624` | 1 | 12,644 s | 87.88 | 150.99 | 133.10 | 143.43 / 159.03 / 153.14 / 152.23 | 142.15 | 506.33 | 207.86 | none | pass |
| `03f8624` | 2 (run 25) | 8,866 s | 87.02 | 150.33 | 129.58 | 150.40 / 166.56 / 164.99 / 164.47 | 142.07 | 545.85 | 185.36 | none | pass |
| `03f8624` | 3 | 12,728 s | 88.58 | 146.65 | 135.91 | 149.48 / 163.27 / 137.80 / 165.92 | 137.97 | 521.65 | 190.44 | none | pass |
| `03f8624` | 4 | 15,860 s | 90.70 | 150.35 | 132.64 | 140.90 / 150.60 / 145.18 / 163.91 | 144.82 | 551.88 | 169.06 | none | pass |
| `8798d5b` | 1 | 12,153 s | 84.33 | 151.31 | 130.98 | 142.86 / 159.90 / 143.76 / 161.55 | 137.02 | 619.58 | 205.17 | none | pass |
| `8798d5b` | 2 | 12,232 s | 89.30 | 142.25 | **121.88** | 137.34 / 161.86 / 157.90 / 167.59 | 148.68 | 494.80 | 205.30 | none | fail (Ethernet) |
| `8798d5b` | 3 | 13,367 s | 85.78 | 133.55 | 139.51 | 134.50 / 144.40 / 155.01 / 160.00 | 146.48 | 559.91 | 177.40 | none | pass |
| `8798d5b` | 4 | stopped | | | | | | | | | not routed |

Router time is router1's own clock in the last progress line of the log.
Seven runs shared the machine's 15 cores, with a testbench run and a
clean-clone `make test` beside them for part of the time; why seeds 1, 3
and 4 took longer than run 25's seed 2 was not looked into. Run 4 of the `8798d5b` netlist was 32,214 arcs
short after 12,843 s when the other netlist was chosen, and was stopped.

On the release netlist all four seeds meet every clock with hold clean
on the real clocks; `make release-pnr` requires the committed seed and at
least one other. The core has 24 to 30% of margin, the output frame 22 to
26%, the links at least 14.8%. Ethernet has the least, 3.7 to 8.7%.

`scripts/pnr_report.py --require-hold` on seed 1 (seeds 2, 3 and 4 end the same way):

```
TRELLIS_COMB      63721      83640   76.2%
TRELLIS_FF        55981      83640   66.9%
DP16KD              201        208   96.6%
MULT18X18D           96        156   61.5%

Clock                                            Target MHz  Fmax MHz   Margin  Result
$glbnet$core_clk                                      70.00     87.88    25.5%  pass
$glbnet$eth_clk                                      125.00    133.10     6.5%  pass
$glbnet$eth_rxc$TRELLIS_IO_IN                        125.00    207.86    66.3%  pass
$glbnet$g_link[0].u_link.link_clk                    120.02    143.43    19.5%  pass
$glbnet$g_link[1].u_link.link_clk                    120.02    159.03    32.5%  pass
$glbnet$g_link[2].u_link.link_clk                    120.02    153.14    27.6%  pass
$glbnet$g_link[3].u_link.link_clk                    120.02    152.23    26.8%  pass
$glbnet$machine_clk                                   40.00    142.15   255.4%  pass
$glbnet$out_frame_clk                                120.00    150.99    25.8%  pass
$glbnet$out_serial_clk                               240.04    506.33   110.9%  pass

hold: no violation in nextpnr's final timing report

all clocks meet their targets
```

Before this run the report script judged the whole log, so the failing
estimates after placement failed runs whose routed figures pass (seeds 1
and 4 of run 24's regions in run 25). It now reads only what follows the
router's last `Routing complete.` line, and `make report-check` shows it
passing such a log and failing a log with a final failing clock, one with
hold violations and one without routing.

`ecppack --compress` packs the routed configurations of seeds 1, 3 and 4
(exit status 0, 1,889,896, 1,890,473 and 1,891,624 bytes), as it packed
seed 2's in run 25. No bitstream was loaded into a device.

## Ethernet

Ethernet's worst paths on the release netlist are inside the host port
region: the flash master's byte counter into its own synchronous reset
(7.72 and 7.36 ns on seeds 2 and 3, 2.48 ns of logic) and the transmit
counter into the transmitter's state enable (7.51 ns on seed 1) and the
flash master's state into board control's answer (7.54 ns on seed 4). The miss
on seed 2 of the `8798d5b` netlist is board control's PHY management
counter (`phy_count`) through eight LUTs into the enable of the MDIO
frame register, 8.20 ns with 6.08 ns of routing. None of these paths was
changed in this run.

## Crossings and pads, routed

nextpnr's largest delays per pair of domains in the final report, on the
release netlist, seeds 2, 1, 3 and 4. Run 25 gave the estimates after
placement; these are the routed figures.

| Crossing | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| unclocked to machine (the `ttc_cmd` input cell to the command flip-flop) | 4.48 ns | 4.52 ns | 5.03 ns | 4.23 ns |
| unclocked to Ethernet (`flash_miso` input cell) | 7.12 ns | 7.95 ns | 7.97 ns | 7.79 ns |
| Ethernet to unclocked (`flash_cs_n` or `flash_mosi` output cell) | 8.77 ns | 8.48 ns | 8.88 ns | 9.24 ns |
| core to machine | 3.93 ns | 4.01 ns | 3.93 ns | 4.20 ns |
| machine to core | 2.21 ns | 2.14 ns | 2.55 ns | 2.19 ns |
| machine to output frame (related, sampled directly) | 2.70 ns | 2.77 ns | 2.47 ns | 2.69 ns |
| links 2 and 3 to machine (`trailer_seen` toggles) | 5.68 and 6.03 ns | 6.18 and 5.70 ns | 5.63 and 6.05 ns | 5.77 and 5.43 ns |

The line that run 25 could not name is the `ttc_cmd` path: nextpnr's
critical path report for the unclocked-to-machine pair starts at
`ttc_cmd$tr_io.O` and ends at `u_timing.cmd_q`. Its 6.11 ns was the
estimate after placement; routed it is 4.23 to 5.03 ns, inside the I/O
timing page's assumed 1.0 to 6.0 ns if the LVDS input buffer, which
nextpnr does not model, takes at most 0.97 ns. The flash figures are above
the page's assumed 5 ns and still leave 29.8 ns of read margin; the I/O
timing page now carries both. The machine-to-output-frame path, sampled
directly on the related clocks, has 2.47 to 2.77 ns against the output
frame period of 8.33 ns.

![Placement of the release netlist, seed 1](top-26.png)

The picture is seed 1 of the release netlist after routing.

## Not done

- No netlist was taken from the routed design for simulation; the netlist
  runs (smoke, planted record, four-state power-up) were on the synthesized
  netlist of `03f8624`, the one routed here.
- The shortest pad delays (the hold side of the `ttc_cmd` and flash
  budgets) are not in nextpnr's report and were not read.
- The input and output buffer delays that nextpnr leaves out were not
  taken from the data sheet.
