#!/bin/sh
# usage: timing.sh [A|B] [out]   SEEDS="1 2" for more than seed 1
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
variant=${1:-A}
out=${2:-$root/build/port/timing_$variant}
mkdir -p "$out"
rtl=$root/rtl

port="$rtl/common/mce_pkg.sv $rtl/common/mce_fifo.sv $rtl/core/mce_port_risk.sv $rtl/core/mce_port_session.sv"
port="$port $rtl/core/mce_port_dispatch.sv $rtl/core/mce_port_replay.sv $rtl/core/mce_port_report.sv $rtl/core/mce_port.sv"

yosys -q -l "$out/yosys.log" -p "
  read_slang --top mce_port -G VARIANT=8'h$(printf '%02x' "'$variant") -G PORT=1 $port
  synth_ecp5 -nowidelut -top mce_port -json $out/mce_port.json
  tee -q -o $out/utilisation.txt stat"

# logic cells as the device counts them, against the port's share of the device
limit=${CELL_LIMIT:-4300}
cells=$(awk '$2=="LUT4"{l=$1} $2=="CCU2C"{c=$1} $2=="TRELLIS_DPR16X4"{d=$1} END {print l + 2*c + 4*d}' "$out/utilisation.txt")
awk '$2=="LUT4"{l=$1} $2=="CCU2C"{c=$1} $2=="TRELLIS_DPR16X4"{d=$1} $2=="TRELLIS_FF"{f=$1}
     END {printf "cells %d (LUT4 %d, CCU2C %d, DPR16X4 %d), FF %d\n", l + 2*c + 4*d, l, c, d, f}' "$out/utilisation.txt"
grep -E "DP16KD|MULT18X18D" "$out/utilisation.txt" | tr -s ' ' || true

status=0
if [ -z "$cells" ] || [ "$cells" -gt "$limit" ]; then
  echo "cells over the limit of $limit"
  status=1
fi

# block ram and multipliers are nearly used up in variant A, so these may not grow
ebr=$(awk '$2=="DP16KD"{n=$1} END {print n + 0}' "$out/utilisation.txt")
mult=$(awk '$2=="MULT18X18D"{n=$1} END {print n + 0}' "$out/utilisation.txt")
if [ "$ebr" -gt 9 ] || [ "$mult" -gt 3 ]; then
  echo "more than 9 DP16KD or 3 MULT18X18D"
  status=1
fi

# clk_core 120 MHz, a third over its 90 MHz
echo 'create_clock -period 8.333 -name clk [get_ports clk]' > "$out/port.sdc"

for seed in ${SEEDS:-1}; do
  if ! nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
      --json "$out/mce_port.json" --sdc "$out/port.sdc" --seed "$seed" \
      --report "$out/report_$seed.json" --log "$out/nextpnr_$seed.log" > /dev/null 2>&1; then
    echo "seed $seed: nextpnr failed, see $out/nextpnr_$seed.log"
    status=1
  fi
  grep "Max frequency for clock" "$out/nextpnr_$seed.log" | tail -1 | sed "s/^/seed $seed: /"
done
exit $status
