#!/bin/sh
# usage: run.sh [test ...]   RTL=<dir> runs against another copy of the rtl tree
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl}
out=${OUT:-$root/build/shell/unit}
mkdir -p "$out"

sources_tb_spi_regs="$rtl/common/mce_pkg.sv $rtl/common/mce_sync.sv $rtl/shell/mce_spi.sv $rtl/shell/mce_mdio.sv $rtl/shell/mce_counters.sv $rtl/shell/mce_regs.sv"
sources_tb_monitor="$rtl/shell/mce_monitor.sv"
sources_tb_clocks="$rtl/common/mce_sync.sv $rtl/common/mce_reset_sync.sv $rtl/shell/mce_clocks.sv $root/tb/sim/EHXPLLL.sv"

tests=${*:-"tb_spi_regs tb_monitor tb_clocks"}
failed=0
for test in $tests; do
  eval sources=\$sources_$test
  if [ -z "$sources" ]; then
    echo "FAIL $test: unknown test"
    failed=1
    continue
  fi
  if ! iverilog -g2012 -o "$out/$test.vvp" -s "$test" $sources "$here/$test.sv" > "$out/$test.build.log" 2>&1; then
    echo "FAIL $test: build"
    cat "$out/$test.build.log"
    failed=1
    continue
  fi
  vvp -n "$out/$test.vvp" > "$out/$test.log" 2>&1
  if grep -q "^FAIL" "$out/$test.log" || ! grep -q "^PASS $test\$" "$out/$test.log"; then
    grep "^FAIL" "$out/$test.log" || echo "FAIL $test: no PASS line"
    failed=1
  else
    echo "PASS $test"
  fi
done
exit $failed
