VARIANT ?= A
TB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TB_DIR ?= $(TB_ROOT)/build/tb_$(VARIANT)
TB_BIN := $(TB_DIR)/obj/Vtb_top
TB_JOBS ?= 2

# design under test and primitive models, from another tree for a planted fault
TB_DUT ?= $(TB_ROOT)
TB_RTL := $(TB_DUT)/rtl/common/mce_pkg.sv \
  $(filter-out %/mce_pkg.sv,$(wildcard $(TB_DUT)/rtl/common/*.sv)) \
  $(wildcard $(TB_DUT)/rtl/shell/*.sv) \
  $(wildcard $(TB_DUT)/rtl/core/*.sv) \
  $(wildcard $(TB_DUT)/tb/sim/*.sv)
TB_SV := $(TB_ROOT)/tb/tb_top.sv $(TB_ROOT)/tb/tb_phy.sv $(TB_ROOT)/tb/tb_sram.sv
TB_CPP := $(TB_ROOT)/tb/bench_phy.cpp $(TB_ROOT)/tb/bench_run.cpp $(TB_ROOT)/tb/walk_records.cpp \
  $(filter-out $(wildcard $(TB_ROOT)/model/ref/test_*.cpp),$(wildcard $(TB_ROOT)/model/ref/*.cpp))

# the lanes may keep their level tables in a submodule
TB_TABLES := $(if $(shell grep -ls 'u_tables' $(TB_DUT)/rtl/core/mce_lane*.sv 2>/dev/null),u_lane.u_tables,u_lane)
TB_DEFINES := +define+TB_LANE_TABLES=$(TB_TABLES) $(if $(filter B,$(VARIANT)),+define+TB_VARIANT_B)

TB_VERILATOR := verilator --binary --timing --top-module tb_top --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --build-jobs $(TB_JOBS) -Mdir $(TB_DIR)/obj -o Vtb_top \
  -CFLAGS "-O1 -std=c++17 -I$(TB_ROOT)/tb -I$(TB_ROOT)/model/ref"

# The known misses apply to the full set only, so a case named in CASES (as
# the release flow names the full-load cases) passes or fails on its own.
CASES ?=
TB_TIMEOUT ?= 1200

.PHONY: tb-build tb-run tb-selftest tb-planted tb-inject tb-records tb-fullload-judge

tb-build: $(TB_BIN)

$(TB_BIN): $(TB_RTL) $(TB_SV) $(TB_CPP) $(wildcard $(TB_ROOT)/tb/*.h) $(wildcard $(TB_ROOT)/model/ref/*.h)
	mkdir -p $(TB_DIR)
	$(TB_VERILATOR) $(TB_DEFINES) $(TB_RTL) $(TB_SV) $(TB_CPP) > $(TB_DIR)/build.log 2>&1 || \
	  { tail -40 $(TB_DIR)/build.log; exit 1; }

tb-run: $(TB_BIN)
	python3 $(TB_ROOT)/tb/run_cases.py --binary $(TB_BIN) --variant $(VARIANT) --out $(TB_DIR) \
	  --jobs $(TB_JOBS) --timeout $(TB_TIMEOUT) \
	  $(if $(CASES),$(CASES),--known $(TB_ROOT)/tests/cases/known_misses.txt --all $(TB_ROOT)/tests/cases)

# the phy models and the frame checks against a loopback stand-in for the design
TB_STUB_DIR := $(TB_ROOT)/build/tb_stub
tb-selftest:
	mkdir -p $(TB_STUB_DIR)
	verilator --binary --timing --top-module tb_top --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --build-jobs $(TB_JOBS) -Mdir $(TB_STUB_DIR)/obj -o Vtb_top \
	  -CFLAGS "-O1 -std=c++17 -I$(TB_ROOT)/tb -I$(TB_ROOT)/model/ref" \
	  $(TB_ROOT)/rtl/common/mce_pkg.sv $(TB_ROOT)/tb/selftest/loopback_top.sv $(TB_SV) $(TB_CPP) \
	  > $(TB_STUB_DIR)/build.log 2>&1 || { tail -40 $(TB_STUB_DIR)/build.log; exit 1; }
	python3 $(TB_ROOT)/tb/run_cases.py --binary $(TB_STUB_DIR)/obj/Vtb_top --variant A --out $(TB_STUB_DIR) \
	  --jobs 1 --timeout 300 --plusarg +loopback --expect-fail loopback_bad \
	  $(TB_ROOT)/tb/selftest/loopback_good.case $(TB_ROOT)/tb/selftest/loopback_bad.case

# each planted fault must make the smoke case fail
TB_FAULTS := ack_field ack_drop level_total sram_capture_early sram_capture_late
tb-planted:
	@for fault in $(TB_FAULTS); do \
	  python3 $(TB_ROOT)/tb/selftest/plant.py --root $(TB_ROOT) --out $(TB_ROOT)/build/tb_plant/$$fault $$fault || exit 1; \
	  $(MAKE) --no-print-directory -f $(TB_ROOT)/tb/tb.mk tb-build VARIANT=$(VARIANT) \
	    TB_DUT=$(TB_ROOT)/build/tb_plant/$$fault TB_DIR=$(TB_ROOT)/build/tb_plant/$$fault/tb || exit 1; \
	done
	python3 $(TB_ROOT)/tb/run_cases.py --variant $(VARIANT) --jobs $(TB_JOBS) --timeout $(TB_TIMEOUT) \
	  $(foreach f,$(TB_FAULTS),--run $(f)=$(TB_ROOT)/build/tb_plant/$(f)/tb/obj/Vtb_top) \
	  --out $(TB_ROOT)/build/tb_plant --expect-fail all $(TB_ROOT)/tests/cases/smoke.case

# an injected error that no walk quarantines must reach the integrity walk
tb-inject: $(TB_BIN)
	python3 $(TB_ROOT)/tb/run_cases.py --binary $(TB_BIN) --variant $(VARIANT) --out $(TB_DIR) \
	  --jobs 1 --timeout $(TB_TIMEOUT) --expect-fail inject_unwalked $(TB_ROOT)/tb/selftest/inject_unwalked.case

# the split of walk cancel records against the reference model's checker
tb-records:
	mkdir -p $(TB_ROOT)/build/tb_records
	g++ -std=c++17 -O2 -Wall -Wextra -I$(TB_ROOT)/tb -I$(TB_ROOT)/model/ref -o $(TB_ROOT)/build/tb_records/walk_records_test \
	  $(TB_ROOT)/tb/selftest/walk_records_test.cpp $(TB_ROOT)/tb/walk_records.cpp \
	  $(TB_ROOT)/model/ref/mce_model.cpp $(TB_ROOT)/model/ref/mce_checker.cpp $(TB_ROOT)/model/ref/mce_integrity.cpp
	$(TB_ROOT)/build/tb_records/walk_records_test
	sh $(TB_ROOT)/tests/cases/records_block/run.sh $(TB_ROOT)/build/tb_records/block

# the full-load figures judged on made-up runs, one good and five bad
tb-fullload-judge:
	python3 $(TB_ROOT)/tb/selftest/fullload_judge.py
