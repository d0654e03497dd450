#!/bin/bash
# Place and route of the whole design in two nextpnr-ecp5 runs:
#   pnr_run.sh NETLIST SEED OUTDIR
# The static placer places without timing weights and writes the placed
# netlist; route_settings.py sets router1 without timing weights in it,
# since a placed netlist's own settings take precedence over the command
# line; the second run routes it and writes the report, the routed netlist
# and the text configuration. The exit status is that of the failing run.
set -eo pipefail
netlist=$1; seed=$2; out=$3
[ -f "$netlist" ] && [ -n "$seed" ] && [ -n "$out" ] || { echo "usage: pnr_run.sh NETLIST SEED OUTDIR" >&2; exit 2; }
here=$(cd "$(dirname "$0")" && pwd)
lpf=${LPF:-$here/../constraints/gt.lpf}
device=(nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf "$lpf" --seed "$seed")
mkdir -p "$out"
"${device[@]}" --json "$netlist" --placer static --no-tmdriv --no-route \
  --write "$out/placed.json.tmp" -l "$out/place.log" > /dev/null 2>&1
python3 "$here/route_settings.py" "$out/placed.json.tmp" "$out/placed.json" router=router1 timing_driven=0
rm -f "$out/placed.json.tmp"
"${device[@]}" --json "$out/placed.json" --no-pack --no-place --router router1 --no-tmdriv \
  --report "$out/report.json" --write "$out/routed.json" --textcfg "$out/${TOP:-gt_top}.config.tmp" \
  -l "$out/nextpnr.log" > /dev/null 2>&1
mv "$out/${TOP:-gt_top}.config.tmp" "$out/${TOP:-gt_top}.config"
