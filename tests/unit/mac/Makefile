ROOT := ../../..
BUILD := $(ROOT)/build/mac

RTL := $(ROOT)/rtl/common/mce_sync.sv $(ROOT)/rtl/common/mce_reset_sync.sv \
       $(ROOT)/rtl/shell/mce_crc32.sv \
       $(ROOT)/rtl/shell/mce_mac_event.sv $(ROOT)/rtl/shell/mce_mac_rx.sv \
       $(ROOT)/rtl/shell/mce_mac_tx.sv $(ROOT)/rtl/shell/mce_mac.sv
MODELS := $(ROOT)/tb/sim/FD1S3DX.sv $(ROOT)/tb/sim/IDDRX1F.sv $(ROOT)/tb/sim/ODDRX1F.sv $(ROOT)/tb/sim/DELAYG.sv

.PHONY: test lint sim sim-verilator mutants timing

test: lint sim

lint:
	verilator --lint-only -Wall --timescale 1ns/1ps $(RTL) $(MODELS) --top-module mce_mac -GORDER_PORT=1
	verilator --lint-only -Wall --timescale 1ns/1ps $(RTL) $(MODELS) --top-module mce_mac -GORDER_PORT=0
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_verilog -lib $$(yosys-config --datdir)/lattice/cells_sim_ecp5.v; read_slang -v $$(yosys-config --datdir)/lattice/cells_bb_ecp5.v --empty-blackboxes --top mce_mac $(RTL); synth_ecp5 -top mce_mac -nowidelut -json $(BUILD)/mce_mac.json; tee -q -o $(BUILD)/utilisation.txt stat"

sim:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_mac.vvp -s tb_mac tb_mac.sv $(RTL) $(MODELS)
	./run_sim.sh $(BUILD)/tb_mac.vvp

mutants:
	python3 mutants.py $(BUILD)/mutants

timing: lint
	./timing.sh $(BUILD)

# the same testbench under verilator with timing, as the top-level bench builds it
sim-verilator:
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing --top-module tb_mac --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --build-jobs 2 -Mdir $(BUILD)/verilator -o Vtb_mac tb_mac.sv $(RTL) $(MODELS) > $(BUILD)/verilator/build.log 2>&1
	$(BUILD)/verilator/Vtb_mac +ppm=0 > $(BUILD)/verilator/sim.log 2>&1; grep -E "^(PASS|FAIL)|ERROR" $(BUILD)/verilator/sim.log | head -20
	grep -q "^PASS" $(BUILD)/verilator/sim.log && ! grep -q "ERROR" $(BUILD)/verilator/sim.log
