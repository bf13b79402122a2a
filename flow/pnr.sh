#!/bin/sh
# usage: pnr.sh JSON LPF OUTDIR SEED [extra nextpnr options]
set -e
json=$1
lpf=$2
out=$3
seed=$4
shift 4

mkdir -p "$out"

# router2, because router1 stalls on the congestion of the full core
PLACE_DUMP="$out/placement.csv" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$json" --lpf "$lpf" --textcfg "$out/mce_top.config" \
  --pre-place "$(dirname "$0")/floorplan.py" --pre-route "$(dirname "$0")/place_dump.py" \
  --placer static --router router2 --seed "$seed" \
  --report "$out/report.json" --write "$out/routed.json" --sdf "$out/routed.sdf" --log "$out/nextpnr.log" \
  --placed-svg "$out/placed.svg" "$@" > "$out/floorplan.txt"
