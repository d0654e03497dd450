# Pair engine area, run 2: reduction by columns, pair flags per object

The complete design packs into 79.6% of the logic positions, and router1
does not finish at that fill. We took one engine of `ea1d923` (the RTL of
`c402855`) through `synth_ecp5 -nowidelut` and counted its 7,086 logic
positions (LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4) by instance and, for the
LUTs, by the register or port that each LUT's cone ends in. The twelve lanes
take 4,672 positions (207 LUT4 and 91 CCU2C each), and the lanes' table
index logic another 732 LUT4, which Yosys names after the table address
ports `g_table[].tc` and `g_table[].td`. Of the 1,682 positions of the
engine's own logic, the row reduction of the pass matrix took 520 LUT4, the
collection pick 394 and the two pT normalizers about 125.

Three changes take 212 positions and 23 flip-flops out of each engine, and
no result moves to another cycle.

- `257618b`, then `5abcbb1`: the reduction ORs the columns of an op's
  matrix instead of its rows. Each of the 60 row terms used to OR twelve
  pass bits gated by the twelve B flags and its A flag, 25 inputs in about
  eight LUT4. A row of a removed A object is now cleared by a synchronous
  reset in the cycle of `red_1`, one cycle before the columns are reduced.
  The reset comes straight from the clean table, which reads zero outside
  that cycle because the masks of `red_1` are zero then. A column then
  takes twelve row bits and its B flag, 13 inputs in four LUT4. The first
  version cleared all twelve columns (4,163 LUT4). Each of its reset groups
  of twelve flip-flops needs a second tile whose other four flip-flop sites
  no other register can use, which is the kind of group that slowed the
  legaliser in `runs/top-6.md`. `5abcbb1` clears columns 0 to 7 only, so
  each reset net fills exactly one tile, and columns 8 to 11 take the
  registered A flags in the column OR, which costs 90 LUT4 of the saving.
  The rows are now a packed array, because Yosys made the unpacked array a
  memory and gave every row an enable LUT for its reset.
- `234d5ef`: a lane formed its pair qualifier from the op's on bit, both
  legs, the charge rule and the diagonal, 14 inputs in about six LUT4. The
  engine now applies the leg cuts and the charge rule once per object. An A
  object carries a live bit and its charge through the A line, a B word
  carries whether the pair may pass with a negative and with a positive A
  object, with the on bit folded in, and a one-hot register marks the
  diagonal. The lane picks one of the two flags, two LUT4. Between ops the
  lanes may now pass stale B words, which no register takes, because every
  use of the pass bits waits for `ctl[9].run`.
- `e6a1a6a`: the op metadata loses its valid bit, and the counts bit, now
  reset, stands for both (7 flip-flops).

## One engine

`read_slang` of the engine files with the cell black boxes, top
`pair_engine`, `synth_ecp5 -nowidelut`.

| Netlist | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | DP16KD | MULT18X18D | Positions |
|---|---|---|---|---|---|---|---|
| before (`ea1d923`) | 4,412 | 1,141 | 4,989 | 98 | 18 | 24 | 7,086 |
| columns, twelve-bit row reset (`257618b`) | 4,163 | 1,141 | 4,929 | 98 | 18 | 24 | 6,837 |
| pair flags (`234d5ef`) | 4,109 | 1,141 | 4,913 | 98 | 18 | 24 | 6,783 |
| eight-bit row reset (`5abcbb1`) | 4,199 | 1,141 | 4,973 | 98 | 18 | 24 | 6,873 |
| metadata (`e6a1a6a`) | 4,200 | 1,141 | 4,966 | 98 | 18 | 24 | 6,874 |

Four engines go from 28,344 to 27,496 positions (848 fewer) and from 19,956
to 19,864 flip-flops. Block RAMs and multipliers are unchanged. The lane
alone went from 271 to 266 LUT4 and from 222 to 221 flip-flops, and its
CCU2C chains are untouched. Per engine the reset groups of fewer than eight
flip-flops went from 3 to 2 (the diagonal's first bit is written as an AND
term, or Yosys gives it a reset net of its own).

## Timing

`make -f tests/unit/engine/Makefile ooc RUN=21 SEED=s` at `e6a1a6a`, static
placer at 93 MHz. The "before" column is the netlist of `ea1d923` placed and
routed with the same commands, because the engine of `c402855` had not been
run out of context.

| Seed | Before, placed | Before, routed | After, placed | After, routed |
|---|---|---|---|---|
| 1 | 107.89 MHz | 114.90 MHz | 116.84 MHz | 116.74 MHz |
| 2 | 108.72 MHz | 113.01 MHz | 109.79 MHz | 114.92 MHz |
| 3 | 116.35 MHz | 114.53 MHz | 113.53 MHz | 113.11 MHz |

```
Info: 	          TRELLIS_FF:    4966/  83640     5%
Info: 	        TRELLIS_COMB:    7580/  83640     9%
Info: 	        TRELLIS_RAMW:      98/  10455     0%
Info: Max frequency for clock 'clk': 116.74 MHz (PASS at 93.00 MHz)
Info: 2.77 ns logic, 5.80 ns routing
```

TRELLIS_COMB fell from 7,792 to 7,580. Every seed keeps at least 21% over
the 93 MHz target after routing. On seed 1 the worst path now runs from
`obj_b_2` through the B normalizer into the B line's write data, and before
it ran from a table block through the exponent compare into `small_4`.

![Placement of the engine alone, area run 2, seed 1](engine-area-2.png)

## Checks

| Check | Result |
|---|---|
| `make -f tests/unit/engine/Makefile test` | pass on seeds 1 to 3 (172,800 pass bits, 240 condition vectors, 396, 456 and 443 removal masks, 780, 784 and 780 register answers), with logs byte-identical (`cmp`) to those of `ea1d923` after every change |
| `test-late-reduction`, `test-early-reduction`, `test-desc-write` | pass, the same messages as before |
| `netlist` (gate-level engine) | pass at `234d5ef` and `5ffdc72`, 90 condition vectors, 94 removal masks, 389 register answers |
| `make -f tests/unit/lane/Makefile test` | 2,000,000 cycles, 465,096 passes, 1,684,560 non-zero values, 0 differences against the lane of `b32abd2` |
| `test-bad`, `reference` | the planted lane is caught, and `reference` writes the committed reference file again unchanged |
| `python3 scripts/mutate.py run --rows M001,M002,M003,M005` | the four engine rows of the planted-fault table caught, 315 s |
| `make lint` | no warning |
| `make -C tests/tb build`, then `smoke` | 4 of 4 pass with `L = 78` and no mismatch (`smoke`, `smoke_swap`, `smoke_linkerrors`, `smoke_align3`), 6 min 42 s |
| every case of `make -C tests/tb full` | 32 of 32 pass in 30 min 26 s with no mismatch, `L = 78` on every run that compares records (the three board runs compare none) |

The testbench was built at `e6a1a6a` with three compile jobs beside the
whole-design synthesis, and the cases of the `full` target were run on that
build through `run_cases.py`, because `5ffdc72` changes only comments of
the engine and make would have built it again. The schedule check
demonstrations were run again at `5ffdc72`.

The lane's ports changed, so the lane testbench now drives the new lane
from the same random stimulus through the engine's encoding (live bit, the
two B flags and the diagonal), and the charge rule changes only with a
load, as it does in an engine. It catches a lane that picks the wrong B
flag (10,526 differences in 200,000 cycles) and one without the diagonal
(1,446). The engine test catches an engine whose opposite-charge flags are
swapped (609 mismatches on seed 1). The engine schedule check stays bound
and reads the same names.

## Tried and left out

- The twelve-column row reset of `257618b`, 90 LUT4 per engine better than
  the eight-column one, was replaced for the tile reason above.
- A first form of the pair flags with three B flags and a two-bit A class
  took 4,134 LUT4, against 4,109 with the live bit and two flags.
- Five orders of the lane's alignment shift steps, with the distance sign
  folded into each step, gave 270 to 278 LUT4 for the lane against 271. A
  pT normalizer with a priority encoder (75 LUT4 alone against 66) and a
  table index formed the same way (42 LUT4 alone against 33) were worse.

What is left in a lane is mostly selects that no chain can take: the
alignment of the smaller term (about 70 LUT4), the two table indexes (61),
the `pm_4` select (34), the first multiplier's input selects (33) and the
key normalization (32), besides the two window compares of 14 CCU2C each.

## Whole design

`make ci-pack` at `e6a1a6a` (synthesis, floorplan netlist, packing) packs
65,728 of the 83,640 logic positions (78.6%) and 56,363 flip-flops
(67.4%), against 66,544 and 56,455 for `c402855`. Both are still above the
working limits of 72% and 65%, so `pack_check.py` fails the run as it did
before. In that netlist the four engines take 27,430 positions (16,734
LUT4, 4,564 CCU2C, 392 DPR16X4) and 19,856 flip-flops, against 28,281
positions (17,585 LUT4) and 19,948 flip-flops in the netlist of `ea1d923`
from the same synthesis script. The whole netlist has 229 reset groups of
fewer than eight flip-flops against 243, and 351 groups of exactly eight
against 111, the 240 new ones being the row resets. The register check
passes (`pair engine registers: none shared between the 4 engines`).

```
TRELLIS_COMB     65728 /  83640   78.6%
TRELLIS_FF       56363 /  83640   67.4%
TRELLIS_COMB at 78.6% is ABOVE the working limit of 72%
TRELLIS_FF at 67.4% is ABOVE the working limit of 65%
```

## Not run

A place and route of the whole design, so the effect of the 240 row reset
nets on the placer's legalisation and on the core clock is not measured.
The gate-level smoke case, the four-state run, the coverage run and the
other rows of the planted-fault table were not repeated.

## Placed in the whole design, and reverted

The change was placed with the rest of the design after its merge (RTL of
`d7904bb`, static placer with timing weights, `--no-route`, seeds 4 and 5),
against the same tree with the engine change taken out:

| Netlist | Seed | Logic | Wirelength | Engines' share | Core estimate |
|---|---|---|---|---|---|
| with the engine change | 4 | 75.7% | 673,278 | 232,366 | 73.28 |
| with the engine change | 5 | | 674,582 | | 72.90 |
| without it | 4 | | 640,820 | 207,884 | 68.47 |
| without it | 5 | | 642,297 | | 74.08 |

The engines' share is the sum over their nets of the bounding box of the
placed pins. In engine 0 the new nets of the column reduction account for
most of the rise: `rows` 78 to 1,820, `column_any_3` 0 to 1,314 and
`removed_a_1` 0 to 869. A column OR reads one bit of every row, and the rows
sit beside their twelve lanes, so each of its nets spans the engine, where
the row OR it replaced read one lane's row. The placement legalisation also
added 141,717 of wire against 101,642. The core estimate moves both ways
(73.28 and 72.90 with the change, 68.47 and 74.08 without). The 851
positions are 1% of the device, and 5% more wire costs the router more
than they save, so the change was reverted after the merge.
