#!/bin/sh
# usage: run.sh   RTL=<dir> runs against another copy of the rtl tree
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl}
out=${OUT:-$root/build/async_fifo}
mkdir -p "$out"

if ! iverilog -g2012 -o "$out/tb_async_fifo.vvp" -s tb_async_fifo "$here/tb_async_fifo.sv" \
    "$rtl/common/mce_sync.sv" "$rtl/common/mce_async_fifo.sv" > "$out/build.log" 2>&1; then
  echo "FAIL tb_async_fifo: build"
  cat "$out/build.log"
  exit 1
fi
vvp -n "$out/tb_async_fifo.vvp" > "$out/tb_async_fifo.log" 2>&1
if grep -q "^FAIL" "$out/tb_async_fifo.log" || ! grep -q "^PASS tb_async_fifo\$" "$out/tb_async_fifo.log"; then
  grep "^FAIL" "$out/tb_async_fifo.log" | head -20
  grep -q "^FAIL" "$out/tb_async_fifo.log" || echo "FAIL tb_async_fifo: no PASS line"
  exit 1
fi
echo "PASS tb_async_fifo"
