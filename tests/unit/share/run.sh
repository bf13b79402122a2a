#!/bin/sh
# builds and runs the pro-rata share unit's testbench, SHARE_RTL=<dir> runs it against another copy of the rtl
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${SHARE_BUILD:-$root/build/share}
rtl=${SHARE_RTL:-$root/rtl}
mkdir -p "$out"
verilator --cc --exe --build -j 2 -O2 --public-flat-rw -Wno-fatal -Wno-lint -Wno-style \
  --top-module mce_lane_share --Mdir "$out" -o tb_share \
  "$rtl/core/mce_lane_share.sv" "$root/tests/unit/share/tb_share.cpp" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
"$out/tb_share"
