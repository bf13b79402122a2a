#!/bin/sh
# usage: timing.sh [out]   SEEDS="1 2 3" for more than seed 1
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/sram/timing}
mkdir -p "$out"
rtl=$root/rtl

controller="$rtl/common/mce_pkg.sv $rtl/common/mce_sync.sv $rtl/common/mce_reset_sync.sv"
controller="$controller $rtl/shell/mce_sram_queue.sv $rtl/shell/mce_sram_return.sv $rtl/shell/mce_sram_arbiter.sv"
controller="$controller $rtl/shell/mce_sram_ecc.sv $rtl/shell/mce_sram_io.sv $rtl/shell/mce_sram_ctrl.sv"
freelist="$rtl/common/mce_pkg.sv $rtl/common/mce_fifo.sv $rtl/core/mce_freelist.sv"

yosys -q -l "$out/sram_synth.log" -p "read_verilog -lib $(yosys-config --datdir)/lattice/cells_sim_ecp5.v; read_slang --top ooc_sram $controller $here/ooc_sram.sv; hierarchy -top ooc_sram; proc; flatten; tribuf -merge -logic; synth_ecp5 -top ooc_sram -nowidelut -json $out/mce_sram_ctrl.json; tee -q -o $out/sram_utilisation.txt stat"
yosys -q -l "$out/freelist_synth.log" -p "read_slang --top mce_freelist $freelist; synth_ecp5 -top mce_freelist -nowidelut -json $out/mce_freelist.json; tee -q -o $out/freelist_utilisation.txt stat"

# clk_sram 200 MHz, clk_core 120 MHz
cat > "$out/sram.sdc" <<SDC
create_clock -period 5.000 -name clk_sram [get_ports clk_sram]
create_clock -period 8.333 -name clk_core [get_ports clk_core]
SDC
cat > "$out/freelist.sdc" <<SDC
create_clock -period 8.333 -name clk [get_ports clk]
SDC

status=0
for unit in sram freelist; do
  json=$out/mce_sram_ctrl.json
  [ $unit = freelist ] && json=$out/mce_freelist.json
  for seed in ${SEEDS:-1}; do
    if ! nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
        --json "$json" --sdc "$out/$unit.sdc" --seed "$seed" \
        --report "$out/${unit}_report_$seed.json" --log "$out/${unit}_$seed.log" > /dev/null 2>&1; then
      echo "$unit seed $seed: nextpnr failed, see $out/${unit}_$seed.log"
      status=1
    fi
    grep "Max frequency for clock" "$out/${unit}_$seed.log" | tail -2 | sed "s/^/$unit seed $seed: /"
  done
done
exit $status
