VARIANT ?= A
SEED ?= 1
BUILD := build

variant_code = $(if $(filter B,$(1)),66,65)

RTL_PKG := rtl/common/mce_pkg.sv
RTL := $(RTL_PKG) \
  $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/shell/*.sv)) \
  $(sort $(wildcard rtl/core/*.sv))
SIM_PRIMITIVES := $(sort $(wildcard tb/sim/*.sv))
LPF := constraints/mce.lpf
STAGE := python3 flow/stage.py
ECP5_LIB := $(shell dirname $$(which yosys))/../share/yosys/lattice
SLANG := read_verilog -lib $(ECP5_LIB)/cells_sim_ecp5.v; read_slang -v $(ECP5_LIB)/cells_bb_ecp5.v --empty-blackboxes

VERILATOR_LINT := verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY \
  --timescale 1ns/1ps --top-module mce_top

.PHONY: all lint unit refmodel tb synth pnr pnr-judge pack crossings resets resets-plant pins mutants test model release clean

all: test

# lint
lint: lint-A lint-B

lint-%:
	$(VERILATOR_LINT) -GVARIANT=8\'d$(call variant_code,$*) $(RTL) $(SIM_PRIMITIVES)
	yosys -q -p "$(SLANG) -G VARIANT=$(call variant_code,$*) --top mce_top $(RTL); hierarchy -check -top mce_top"
	iverilog -g2012 -o $(BUILD)/lint_$*.vvp -s mce_top -Pmce_top.VARIANT=$(call variant_code,$*) $(RTL) $(SIM_PRIMITIVES)

# unit testbenches, one run.sh per folder
UNIT_DIRS := $(sort $(dir $(wildcard tests/unit/*/run.sh)))

unit:
	@test -n "$(UNIT_DIRS)" || { echo "unit: no unit testbench found"; exit 1; }
	@fail=0; for d in $(UNIT_DIRS); do \
	  echo "unit: $$d"; sh $$d/run.sh || { echo "unit: FAILED $$d"; fail=1; }; \
	done; exit $$fail

# reference model self-test
refmodel:
	sh model/ref/run_tests.sh $(BUILD)/refmodel

# top-level testbench
-include tb/tb.mk

tb: tb-A

tb-%:
	$(MAKE) tb-run VARIANT=$*

# pin plan check
pins:
	mkdir -p $(BUILD)/pins
	$(STAGE) $(BUILD)/pins -i $(RTL) -o $(BUILD)/pins/ports.json -- \
	  yosys -q -p "$(SLANG) -G VARIANT=65 --top mce_top $(RTL); hierarchy -top mce_top; select mce_top; write_json -selected $(BUILD)/pins/ports.json"
	python3 flow/pinplan.py --check
	python3 flow/check_pins.py $(LPF) $(BUILD)/pins/ports.json

# synthesis
synth: synth-$(VARIANT)

synth-%:
	mkdir -p $(BUILD)/synth_$*
	$(STAGE) $(BUILD)/synth_$* -i $(RTL) flow/synth.tcl -o $(BUILD)/synth_$*/mce_top.json -- \
	  env VARIANT_CODE=$(call variant_code,$*) OUT=$(BUILD)/synth_$* RTL="$(RTL)" \
	  sh -c 'yosys -c flow/synth.tcl > $(BUILD)/synth_$*/yosys.log 2>&1 || { tail -30 $(BUILD)/synth_$*/yosys.log; exit 1; }'

# device fit after nextpnr's packing, in seconds
fit-%: synth-%
	mkdir -p $(BUILD)/fit_$*
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(BUILD)/synth_$*/mce_top.json --lpf $(LPF) \
	  --pack-only --log $(BUILD)/fit_$*/nextpnr.log > /dev/null 2>&1 || { tail -20 $(BUILD)/fit_$*/nextpnr.log; exit 1; }
	python3 flow/check_fit.py --known tests/known_misses.txt --check fit-$* $(BUILD)/fit_$*/nextpnr.log

# the shell alone with a stand-in core, placed, routed and packed
SHELL_RTL := $(filter-out rtl/core/%,$(RTL)) flow/shell_check/mce_core.sv

pack-shell:
	mkdir -p $(BUILD)/shell_check
	$(STAGE) $(BUILD)/shell_check -i $(SHELL_RTL) flow/synth.tcl flow/pnr.sh flow/floorplan.py $(LPF) -o $(BUILD)/shell_check/mce_top.bit -- \
	  sh -c 'env VARIANT_CODE=65 OUT=$(BUILD)/shell_check RTL="$(SHELL_RTL)" yosys -c flow/synth.tcl > $(BUILD)/shell_check/yosys.log 2>&1 && \
	         sh flow/pnr.sh $(BUILD)/shell_check/mce_top.json $(LPF) $(BUILD)/shell_check 1 --timing-allow-fail > /dev/null 2>&1 && \
	         ecppack --compress $(BUILD)/shell_check/mce_top.config $(BUILD)/shell_check/mce_top.bit'
	python3 flow/pnr_summary.py $(BUILD)/shell_check/nextpnr.log

# place, route and pack; CI packs without judging timing, the release judges it
pack: pack-$(VARIANT)

pack-%: fit-%
	$(STAGE) $(BUILD)/pack_$* -i $(BUILD)/synth_$*/mce_top.json $(LPF) flow/pnr.sh flow/floorplan.py -o $(BUILD)/pack_$*/mce_top.bit -- \
	  sh -c 'sh flow/pnr.sh $(BUILD)/synth_$*/mce_top.json $(LPF) $(BUILD)/pack_$* $(SEED) --timing-allow-fail > /dev/null && \
	         ecppack --compress $(BUILD)/pack_$*/mce_top.config $(BUILD)/pack_$*/mce_top.bit'

# full-size place and route on one seed, judged without allow-fail as the
# release judges a seed; the summary is printed even when nextpnr fails
pnr: pnr-$(VARIANT)

pnr-%: synth-%
	mkdir -p $(BUILD)/pnr_$*_s$(SEED)
	status=0; sh flow/pnr.sh $(BUILD)/synth_$*/mce_top.json $(LPF) $(BUILD)/pnr_$*_s$(SEED) $(SEED) > /dev/null 2>&1 || status=$$?; \
	python3 flow/pnr_summary.py $(BUILD)/pnr_$*_s$(SEED)/nextpnr.log --require-met --exit-status $$status

# the place and route judgement on made-up nextpnr logs, against the release's
pnr-judge:
	python3 tests/cases/pnr_logs/run.py

# clock crossings of a routed run against the crossing table of the specification
ROUTED = $(BUILD)/pnr_$(VARIANT)_s$(SEED)

crossings:
	python3 flow/crossings.py $(ROUTED)/routed.json $(ROUTED)/routed.sdf $(ROUTED)/report.json \
	  --list flow/crossings.csv --spec doc/spec/resets.rst \
	  --markdown $(BUILD)/crossings_$(VARIANT).md --json $(BUILD)/crossings_$(VARIANT).json

# resets and handshakes that clk_core logic sees, on the elaborated design
resets: resets-A resets-B

resets-%:
	mkdir -p $(BUILD)/resets_$*
	yosys -q -p "$(SLANG) -G VARIANT=$(call variant_code,$*) --top mce_top $(RTL); hierarchy -top mce_top; \
	  proc; flatten; opt_clean; memory_collect; select mce_top; write_json -selected $(BUILD)/resets_$*/mce_top.json" \
	  > $(BUILD)/resets_$*/yosys.log 2>&1 || { tail -20 $(BUILD)/resets_$*/yosys.log; exit 1; }
	python3 flow/reset_check.py $(BUILD)/resets_$*/mce_top.json --report $(BUILD)/resets_$*/report.txt

# the same check on a small design, clean and with planted reset paths
resets-plant:
	sh tests/cases/reset_plant/run.sh $(BUILD)/reset_plant

# planted faults
mutants:
	python3 flow/mutants.py run tests/mutants.tsv $(BUILD)/mutants

test:
	python3 flow/run_checks.py

# protocol models, outside CI
model:
	sh model/murphi/run.sh $(BUILD)/murphi

# full-size results from a clean checkout
release:
	python3 flow/release.py $(BUILD)/release

clean:
	rm -rf $(BUILD)/*

# full-load runs of the walkers, outside CI; FULLLOAD_SCALE=short runs the
# same harness on a few hundred orders
FULLLOAD_SCALE ?= full
FULLLOAD_OUT := $(BUILD)/fullload_$(VARIANT)$(if $(filter short,$(FULLLOAD_SCALE)),_short)

.PHONY: fullload
fullload:
	$(MAKE) tb-build VARIANT=$(VARIANT)
	python3 tb/fullload.py --variant $(VARIANT) --scale $(FULLLOAD_SCALE) --binary $(BUILD)/tb_$(VARIANT)/obj/Vtb_top \
	  --out $(FULLLOAD_OUT) --jobs 2 $(FULLLOAD_RUNS)
