#!/bin/sh
# usage: run.sh   RTL=<dir> runs against another copy of the rtl tree, SEED=<n>
# changes the random traffic
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl}
out=${OUT:-$root/build/sram/unit}
mkdir -p "$out"

sources="$rtl/common/mce_pkg.sv $rtl/common/mce_sync.sv $rtl/common/mce_reset_sync.sv
  $rtl/shell/mce_sram_queue.sv $rtl/shell/mce_sram_return.sv $rtl/shell/mce_sram_arbiter.sv
  $rtl/shell/mce_sram_ecc.sv $rtl/shell/mce_sram_io.sv $rtl/shell/mce_sram_ctrl.sv
  $root/tb/sim/FD1S3AY.sv $root/tb/sim/FD1S3DX.sv $root/tb/sim/OFS1P3DX.sv $root/tb/sim/OFS1P3BX.sv $root/tb/sim/IFS1P3DX.sv $root/tb/sim/BB.sv
  $root/tb/sim/ODDRX1F.sv"

test=tb_sram_ctrl
if ! iverilog -g2012 -o "$out/$test.vvp" -s $test "$here/sram_chip.sv" $sources "$here/$test.sv" > "$out/$test.build.log" 2>&1; then
  echo "FAIL $test: build"
  cat "$out/$test.build.log"
  exit 1
fi
# a port of the wrong width is a build failure, because Icarus only warns
if grep -q "warning: Port .* expects" "$out/$test.build.log"; then
  echo "FAIL $test: port width mismatch"
  grep "warning: Port .* expects" "$out/$test.build.log"
  exit 1
fi
vvp -n "$out/$test.vvp" +seed=${SEED:-1} > "$out/$test.log" 2>&1
grep -v "^VCD" "$out/$test.log" | grep -v "^PASS\|^FAIL" | head -20
if grep -q "^FAIL" "$out/$test.log" || ! grep -q "^PASS $test\$" "$out/$test.log"; then
  grep "^FAIL" "$out/$test.log" | head -20 || true
  grep -q "^FAIL" "$out/$test.log" || echo "FAIL $test: no PASS line"
  exit 1
fi
echo "PASS $test"
