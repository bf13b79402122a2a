#!/bin/sh
# builds and runs the walker unit testbench for both walker numbers; WALKER_RTL=<dir> takes another rtl tree
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${WALKER_RTL:-$root/rtl}
out=${WALKER_BUILD:-$root/build/walker}
status=0
for walker in 0 1; do
  dir=$out/tb_$walker
  mkdir -p "$dir"
  verilator --cc --exe --build -j "${WALKER_JOBS:-2}" -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module mce_walker -GWALKER=1\'b$walker -CFLAGS -DWALKER_NUMBER=$walker --Mdir "$dir" -o tb_walker \
    "$rtl/common/mce_pkg.sv" "$rtl/common/mce_fifo.sv" "$rtl/core/mce_walker.sv" \
    "$root/tests/unit/walker/tb_walker.cpp" > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; exit 1; }
  echo "walker $walker"
  "$dir/tb_walker" || status=1
done
exit $status
