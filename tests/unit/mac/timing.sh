#!/bin/sh
set -eu
out=$1
root=../../..
mkdir -p "$out"

rtl="$root/rtl/common/mce_sync.sv $root/rtl/common/mce_reset_sync.sv"
rtl="$rtl $root/rtl/shell/mce_crc32.sv $root/rtl/shell/mce_mac_event.sv $root/rtl/shell/mce_mac_rx.sv"
rtl="$rtl $root/rtl/shell/mce_mac_tx.sv $root/rtl/shell/mce_mac.sv"

yosys -q -l "$out/ooc_synth.log" -p "read_verilog -lib $(yosys-config --datdir)/lattice/cells_sim_ecp5.v; read_slang --top mce_mac ooc_cells.sv $rtl; synth_ecp5 -top mce_mac -nowidelut -json $out/mce_mac_ooc.json; tee -q -o $out/ooc_utilisation.txt stat"

cat > "$out/ooc.sdc" <<SDC
create_clock -period 6.024 -name rx_clk [get_ports rgmii_rxc]
create_clock -period 6.024 -name clk_tx [get_ports clk_tx]
create_clock -period 8.333 -name clk_core [get_ports clk_core]
SDC

status=0
for seed in ${SEEDS:-1}; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 2 \
    --json "$out/mce_mac_ooc.json" --sdc "$out/ooc.sdc" --seed "$seed" \
    --report "$out/ooc_report_$seed.json" --log "$out/ooc_$seed.log" > /dev/null 2>&1 || status=1
  if [ $status -ne 0 ]; then
    echo "seed $seed: nextpnr failed, see $out/ooc_$seed.log"
  fi
  grep "Max frequency for clock" "$out/ooc_$seed.log" | tail -3 | sed "s/^/seed $seed: /"
done
exit $status
