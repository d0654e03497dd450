#!/bin/bash
# Place and route of the whole design in one nextpnr-ecp5 run:
#   pnr_run.sh NETLIST SEED OUTDIR
# The placer (static unless PLACER says otherwise) and router1 both run with
# timing weights, unless TMDRIV=0, which runs both without them (a
# diagnostic, not closure). The static placer legalises the design at 79.6%
# of the logic in under ten minutes, with 5% less wire than HeAP, and router1
# leaves fewer arcs unrouted on its placements at the same time (runs/top-20.md).
# Placing and routing in the same run keeps the clock constraints that
# packing derives from the LPF and the PLLs, so setup and hold of every clock
# and crossing are analysed against the real clocks. The detailed net timings
# of the report and the SDF carry the routed delay of every arc, from which
# scripts/crossing_check.py bounds each clock crossing.
set -eo pipefail
netlist=$1; seed=$2; out=$3
[ -f "$netlist" ] && [ -n "$seed" ] && [ -n "$out" ] || { echo "usage: pnr_run.sh NETLIST SEED OUTDIR" >&2; exit 2; }
here=$(cd "$(dirname "$0")" && pwd)
lpf=${LPF:-$here/../constraints/gt.lpf}
mkdir -p "$out"
tmdriv=()
case "${TMDRIV:-1}" in 1) ;; 0) tmdriv=(--no-tmdriv) ;; *) echo "pnr_run.sh: TMDRIV must be 0 or 1" >&2; exit 2 ;; esac
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf "$lpf" --seed "$seed" --json "$netlist" \
  --placer "${PLACER:-static}" --pre-place "$here/place_regions.py" --router router1 "${tmdriv[@]}" \
  --report "$out/report.json" --detailed-timing-report --sdf "$out/routed.sdf" \
  --write "$out/routed.json" --textcfg "$out/${TOP:-gt_top}.config.tmp" \
  -l "$out/nextpnr.log" > /dev/null 2>&1
mv "$out/${TOP:-gt_top}.config.tmp" "$out/${TOP:-gt_top}.config"
