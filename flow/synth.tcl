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

# Adders and comparators with a constant operand of up to 16 bits, and all of up to
# 8 bits, are built from LUTs, because nextpnr packs every carry chain with a feed-in
# and a feed-out cell (four TRELLIS_COMB). Wider ones between two signals stay on the
# carry chain, which is faster than their LUT form.
proc select_soft_alu {} {
  select -set variable_a {t:$alu} {%ci1:+$alu[A]} w:* %i {%co1:+$alu[A]} {t:$alu} %i
  select -set variable_b {t:$alu} {%ci1:+$alu[B]} w:* %i {%co1:+$alu[B]} {t:$alu} %i
  select -set soft_alu {t:$alu} r:Y_WIDTH<=16 %i @variable_a @variable_b %i %d {t:$alu} r:Y_WIDTH<=8 %i %u
}

select_soft_alu
select -count @soft_alu
techmap -map +/techmap.v @soft_alu
select_soft_alu
select -assert-none @soft_alu

synth_ecp5 -top mce_top -nowidelut -run map_gates:map_luts

# LUT mapping as synth_ecp5 does it, with a second round of choices, mapping and
# resubstitution on the mapped network. The script stops unless ABC's log shows
# both mappings.
check -latchonly -assert
techmap -map +/lattice/latches_map.v
tee -q -o $out/abc9.log abc9 -maxlut 4 -W 300 -script {+&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,-W,300,-v;&mfs;&st;&dch,-f,-r;&if,-W,300,-v;&mfs;&ps,-l}
clean
set abc_log [open $out/abc9.log]
set mappings [regexp -all {ABC: \+ &if -W 300 -v} [read $abc_log]]
close $abc_log
if {$mappings != 2} {
  error "abc9 ran $mappings LUT mappings instead of 2"
}

synth_ecp5 -top mce_top -nowidelut -run map_cells: -json $out/mce_top.json
tee -o $out/utilisation.txt stat
