yosys -import

# VARIANT is passed as its character code (65 for A, 66 for B)
set variant $::env(VARIANT_CODE)
set out $::env(OUT)
set sources [split [string trim $::env(RTL)]]

# the I/O register and buffer cells are declared only in the simulation library
set library [file join [file dirname [exec which yosys]] .. share yosys lattice]
read_verilog -lib [file join $library cells_sim_ecp5.v]
read_slang -v [file join $library cells_bb_ecp5.v] --empty-blackboxes -G VARIANT=$variant --top mce_top {*}$sources

synth_ecp5 -top mce_top -nowidelut -run :map_gates

# Adders and comparators of up to 16 bits are built from LUTs, because nextpnr
# packs every carry chain with a feed-in and a feed-out cell (four TRELLIS_COMB).
techmap -map +/techmap.v {t:$alu} r:Y_WIDTH<=16 %i
select -assert-none {t:$alu} r:Y_WIDTH<=16 %i

synth_ecp5 -top mce_top -nowidelut -run map_gates: -json $out/mce_top.json
tee -o $out/utilisation.txt stat
