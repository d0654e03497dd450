# Whole design, run 22: router2 on the static placements, and where it congests

Router1 has not finished a route of the complete design in a session (runs
16, 17 and 20). Router2 stopped near 64,000 overused wires on HeAP placements
of an earlier netlist (run 10), but it had not been run on the static
placer's placements, which have 5% less wire. We ran it on the netlist of
`c402855`, seeds 5 and 6 (the two best core estimates of run 21), with its
congestion maps, to see whether it converges and, if not, where it fights.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/gt.lpf --seed S \
  --json gt_top_fp.json --placer static --router router2 --threads 2 \
  --router2-heatmap h/heat --report report.json --write routed.json -l nextpnr.log
python3 scripts/route_heatmap.py h/heat 6 --png top-22.png
```

The placements are the same as run 21's on these seeds (wirelength 673,225
on seed 6, core estimated at 65.21 and 64.61 MHz).

## Result

| Iteration | Seed 5, overused wires | Seed 6 |
|---|---|---|
| 2 | 90,179 | |
| 4 | 61,044 | 61,436 |
| 5 | 56,384 | 57,755 |
| 6 | **55,950** | **56,525** |
| 7 | 56,681 | 58,158 |
| 8 | 59,360 | 61,570 |
| 9 | 62,703 | 64,499 |

Both runs were stopped after iteration 9, because the overuse had risen for
three iterations, as in every earlier router2 run. Router2 does not route
this design either, and no routed figure came out of the run.

## Where it congests

Iteration 6 of seed 6, from `scripts/route_heatmap.py` (X down, Y across,
blocks of 8 x 8 tiles):

```
X  0    30   118   150   162   143   671   814   455   422   500   540   186     0
X 32    94   162   322   136   851  2152  1875   868   514   551   390   137     0
X 64   120   113   216   333   872  1591  1333   795   490   355   568   280     0
X 96   169   155   200   221   284  1497  1874  1195   643   440   518   321     0
```

Half of the overuse (49.3%, 56,782 of 115,258) lies in the band Y38 to Y57
across the whole width, which is the cut array around block RAM row Y46 with
the object store in its middle (`top-22.png`, white no overuse, red the
most). By net name, the cut array holds 42.2% of it (its groups 25.5%, its
top level 16.7%), the engines 24.9%, the links 9.5% and the store 4.8%. The
largest groups of nets are the array's group object lines
(`g_group[].line_stage`, 1,670 nets) and the set memory read data
(`set_data`, 1,022 nets), both fanning out to eight units, and the most used
wire types are the short V02 and H02 wires (7.3% and 4.2% overused).

The cut array is the densest part of the design (10,833 positions and 14,694
flip-flops in its units) and sits between the engines, so it has no room to
spread. The next runs take its area and its fan-out down, with the engines
and links, before any route is tried again.

Not run: the other seeds, router2's alternate weights and timing-driven ripup
(settings whose effect would not address a congestion band).
