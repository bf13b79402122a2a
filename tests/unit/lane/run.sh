#!/bin/sh
# builds and runs the lane unit testbench for both images, or for LANE_VARIANT alone
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${LANE_RTL:-$root/rtl}
for variant in ${LANE_VARIANT:-A B}; do
  out=${LANE_BUILD:-$root/build/lane/tb}_$variant
  flags=
  if [ "$variant" = B ]; then
    flags="-GVARIANT=8'h42 -CFLAGS -DLANE_VARIANT_B"
  fi
  mkdir -p "$out"
  verilator --cc --exe --build -j "${LANE_JOBS:-2}" -O2 --public-flat-rw -Wno-fatal -Wno-lint -Wno-style \
    --top-module mce_lane --Mdir "$out" -o tb_lane $flags "$@" \
    "$rtl/common/mce_pkg.sv" "$rtl/common/mce_fifo.sv" \
    "$rtl/core/mce_lane_ram.sv" "$rtl/core/mce_lane_fifo.sv" "$rtl/core/mce_lane_reports.sv" "$rtl/core/mce_lane_tables.sv" "$rtl/core/mce_lane_share.sv" "$rtl/core/mce_lane_nodes.sv" "$rtl/core/mce_lane_spill.sv" "$rtl/core/mce_lane.sv" \
    "$root/tests/unit/lane/tb_lane.cpp" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
  echo "lane testbench, variant $variant"
  "$out/tb_lane" "+known_misses=$root/tests/known_misses.txt"
done
