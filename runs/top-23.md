# Whole design, run 23: spy and playback memories beside their links

The 32 spy and playback block RAMs were the only ones left to the placer.
On the placement of the netlist of `c402855`, seed 4, the placer had spread
each link's eight blocks over the whole die: link 2, whose pins are on the
right edge, had a block at X10 Y22, and link 1's blocks sat between X28 and
X102, on rows Y22, Y70 and Y82. The links' memory address registers
(`host_address`, `play_address`) were placed 87 to 96 tiles from the median
of their loads, and on most seeds one link clock missed its target.

`scripts/floorplan.py` now puts them on the 39 free sites (fourteen of Y22,
five of Y70, twenty of Y82 right of X75). Block by block, each link in turn
takes the free site nearest the middle of its pins, so links 0 and 1 get the
nine free sites of Y22 left of the centre and links 2 and 3 the five right of
it before any other row.

Same netlist (`c402855`), static placer with timing weights, `--no-route`,
nextpnr's estimates in MHz after placement:

| Seed | Floorplan | Wirelength | Core | Output frame | Ethernet | Links 0 / 1 / 2 / 3 |
|---|---|---|---|---|---|---|
| 4 | placer's choice (run 21) | 668,683 | 60.17 | 59.90 | 111.84 | 107.23 / 152.77 / 118.09 / 155.30 |
| 4 | fixed beside the links | **651,960** | 66.04 | 74.86 | 102.76 | 128.49 / 154.80 / 121.29 / 123.11 |
| 5 | placer's choice (run 21) | 662,008 | 65.21 | 81.82 | 93.85 | 117.03 / 147.19 / 109.87 / 158.81 |
| 5 | fixed beside the links | **655,281** | 62.52 | 71.44 | 100.45 | 132.10 / 150.90 / 123.96 / 120.99 |

The link clocks' target is 120.02 MHz. With the fixed sites every link is
above it on both seeds, against one link short on each before, and the wire
falls by 1.0 and 2.5%. The core, output frame and Ethernet figures move both
ways by up to 15 MHz between the two seeds, as they do from seed to seed
with one floorplan, so this run says nothing about them.

![Placement of c402855 with the link memories fixed, seed 4](top-23.png)

## Stray flip-flops

The seed 4 placement of run 21 also shows why the output frame estimate was
59.90 MHz there. Its worst path (`scripts/placed_paths.py`, 24.04 ns in the
walk) leaves the algorithm unit's `round_done` at X71 Y52, runs through the
drain logic at X13 Y78 and comes back to the same flip-flop's LSR, 85 tiles
each way. Yosys gave `round_done` a synchronous reset of its own (out_rst,
drain end and section end), and a flip-flop with an LSR net of its own needs
a tile whose LSR is free, which the legaliser found far away. The netlist has
142 such LSR nets with one or two flip-flops (166 flip-flops), among them the
output link's `crc_left` and the flash clock, and 92 more with three to seven.

Yosys's `dfflegalize` can build a synchronous reset into the LUTs where fewer
than a given number of flip-flops share it (`-minsrst`). We synthesized the
RTL of `7441982` (the link change of `runs/link-area-1.md` merged) three
ways: as before, with `-minsrst 3` and with `-minsrst 8`, a tile's
flip-flops, run before the flip-flops are mapped.

| Synthesis | LUT4 | Synchronous LSR nets | Of them under 3 / 3 to 7 flip-flops |
|---|---|---|---|
| as before | 41,550 | 447 | 142 / 92 |
| `-minsrst 3` | 41,469 | 309 | 4 / 92 |
| `-minsrst 8` | 41,727 | 225 | 1 / 11 |

The flip-flop count is 56,055 in all three. Placements of the netlists as
before and with `-minsrst 8` (link memories fixed, static placer with timing
weights, `--no-route`):

| Seed | Synthesis | Wirelength | Core | Output frame | Ethernet | Links 0 / 1 / 2 / 3 |
|---|---|---|---|---|---|---|
| 4 | as before | 645,855 | 67.71 | 88.54 | 84.75 | 122.49 / 124.25 / 116.70 / 120.02 |
| 4 | `-minsrst 8` | **630,338** | **70.05** | 89.10 | 91.98 | 126.18 / 148.63 / 123.33 / 107.77 |
| 5 | as before | 645,009 | 67.04 | 89.06 | 85.30 | 111.79 / 137.82 / 112.96 / 108.05 |
| 5 | `-minsrst 8` | **636,914** | **76.16** | 87.44 | 90.21 | 120.39 / 156.64 / 112.50 / 99.85 |

Both seeds lose 1.3 to 2.4% of the wire and gain 2 to 9 MHz of core
estimate, and the core estimate is above 70 MHz on both for the first time.
`scripts/synth.tcl` now runs `dfflegalize -minsrst 8` ahead of the
flip-flop mapping.

Links 2 and 3 are weaker on these netlists than on that of `c402855`
(99.85 to 123.33 MHz against 121 to 155). The walk of seed 5 puts every
worst link path in the new alignment scorer of `runs/link-area-1.md`: from
the check results (`result`, `done`) through the value compare, the run
change and the wins to the clock enables of the RECORD update, four LUT
levels across up to 23 tiles. Out of context the receiver met 163 to 176
MHz, so the path only shows with the link spread near its pins.

## Host port region

The Ethernet clock is estimated at 84 to 92 MHz on these placements, against
125. Its worst paths in the walk run from the RGMII transmitter's `state`
at X122 Y16 through the host engine's transmit start to `rx_addr` at X63
Y21, and from the transmit buffer at X75 Y22 to the transmitter's CRC at
X113 Y2, although the transmit pins are at X78 to X85 of the top edge. The
host port is pushed aside by engines 0 and 1, whose lanes fill rows Y10 to
Y22 on both sides of the centre.

We tried three region constraints on the `-minsrst 8` netlist, set by a
Python script that nextpnr runs before placement (`--pre-place`):

| Region | Seed | Wirelength | Core | Output frame | Ethernet |
|---|---|---|---|---|---|
| none | 4 | 630,338 | 70.05 | 89.10 | 91.98 |
| none | 5 | 636,914 | 76.16 | 87.44 | 90.21 |
| host port but the flash master, X56-X92, Y1-Y14 | 4 | 642,264 | 66.75 | 86.37 | **130.34** |
| same | 5 | 645,425 | 66.46 | 86.37 | **131.56** |
| host port but the flash master, X48-X100, Y1-Y9 | 4 | 649,622 | 61.79 | 92.62 | **125.28** |
| same | 5 | 642,445 | 68.06 | 90.24 | 124.18 |
| RGMII receiver and transmitter only, X64-X92, Y1-Y8 | 4 | 646,358 | 69.70 | 78.22 | 121.43 |
| same | 5 | 647,402 | 66.53 | 81.38 | 115.26 |

Every region lifts the Ethernet estimate by 25 to 41 MHz and costs 1.5 to
3% of wire and up to 14 MHz of core, because it takes tiles that the lanes
of engines 0 and 1 near the centre would use. None is in the flow yet; the
trade is decided on the netlist with the unit changes of this run's
session in run 24.

Not run: routing, other seeds.
