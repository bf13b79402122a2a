#!/bin/sh
# synthesizes the lane alone and places and routes it out of context at 120 MHz
# usage: timing.sh [A|B] [seed]   fails below LANE_MIN_MHZ (100 unless set)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
variant=${1:-A}
seed=${2:-${LANE_SEED:-1}}
minimum=${LANE_MIN_MHZ:-100}
out=${LANE_OUT:-$root/build/lane}/timing_$variant$([ "$seed" = 1 ] || echo "_seed$seed")
mkdir -p "$out"
rtl=$root/rtl
yosys -l "$out/yosys.log" -q -p "
  read_slang $rtl/common/mce_pkg.sv $rtl/common/mce_fifo.sv $rtl/core/mce_lane_ram.sv $rtl/core/mce_lane_fifo.sv $rtl/core/mce_lane_reports.sv \
    $rtl/core/mce_lane_tables.sv $rtl/core/mce_lane_share.sv $rtl/core/mce_lane_nodes.sv $rtl/core/mce_lane_spill.sv $rtl/core/mce_lane.sv \
    --top mce_lane -G VARIANT=8'h$(printf '%02x' "'$variant")
  synth_ecp5 -nowidelut -top mce_lane -json $out/mce_lane.json
  tee -o $out/utilisation.txt stat
"
# logic cells as LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4, flip-flops and block ram apart
awk '$2 == "LUT4" {l = $1} $2 == "CCU2C" {c = $1} $2 == "TRELLIS_DPR16X4" {d = $1} $2 == "TRELLIS_FF" {f = $1}
  $2 == "DP16KD" {e = $1} END {printf "cells %d (LUT4 %d, CCU2C %d, DPR16X4 %d), FF %d, DP16KD %d\n", l + 2 * c + 4 * d, l, c, d, f, e}' \
  "$out/utilisation.txt"

# routed with allow-fail so that the report is complete, then judged against the floor here
echo 'ctx.addClock("clk", 120)' > "$out/clock.py"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json "$out/mce_lane.json" \
  --pre-pack "$out/clock.py" --seed "$seed" --report "$out/report.json" --detailed-timing-report -l "$out/nextpnr.log" \
  --timing-allow-fail --quiet
grep -A40 "Device utilisation" "$out/nextpnr.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18|RAMW" || true
clock=$(grep "Max frequency for clock 'clk'" "$out/nextpnr.log" | tail -1 | sed -n "s/.*'clk': *\([0-9.]*\) MHz.*/\1/p")
if [ -z "$clock" ]; then
  echo "timing: no clock figure in $out/nextpnr.log"
  exit 1
fi
echo "timing: variant $variant, seed $seed, clk $clock MHz after routing (floor $minimum MHz)"
awk -v clock="$clock" -v minimum="$minimum" 'BEGIN {exit !(clock + 0 >= minimum + 0)}' || {
  echo "timing: below the floor"
  exit 1
}
