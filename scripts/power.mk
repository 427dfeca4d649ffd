POWER_DIR = $(BUILD)/power
POWER_SOURCE ?= .
POWER_RTL = $(addprefix $(POWER_SOURCE)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(POWER_SOURCE)/design.json))
POWER_BENCH = $(wildcard $(POWER_SOURCE)/tb/models/*.sv) $(POWER_SOURCE)/tb/mmr_frontend_tb.sv $(POWER_SOURCE)/tb/mmr_frontend_checks.sv
POWER_BINARY = $(POWER_DIR)/obj/power_trace
POWER_SCOPE ?= power_trace_top/tb/dut
POWER_THREADS ?= 4

# window of the dump in ns; a length of 0 dumps the whole run
POWER_FROM_NS ?= 0
POWER_LENGTH_NS ?= 0

.PHONY: power-place

# the bench under a top of its own that dumps the design
$(POWER_BINARY): $(POWER_RTL) $(POWER_BENCH) scripts/power_trace_top.sv
	@mkdir -p $(POWER_DIR)
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style --trace --trace-max-array 256 \
	  --timescale 1ns/1ps -I$(POWER_SOURCE)/tb --top-module power_trace_top \
	  -Mdir $(POWER_DIR)/obj -o power_trace \
	  $(POWER_BENCH) $(POWER_RTL) scripts/power_trace_top.sv > $(POWER_DIR)/verilator.log 2>&1 \
	  || { tail -40 $(POWER_DIR)/verilator.log; exit 1; }

# workload activity on the placed or clock-tree database, at typical
power-place: DB ?= $(if $(wildcard $(BUILD)/5_cts.odb),$(BUILD)/5_cts.odb,$(BUILD)/4_place.odb)
power-place: $(POWER_BINARY)
	@mkdir -p $(POWER_DIR) $(BUILD)/reports $(BUILD)/logs
	@set -o pipefail; timeout 600 $(POWER_BINARY) +case=$(abspath $(POWER_SOURCE))/tests/cases/workload +period_ns=8.0 \
	  +vcd=$(POWER_DIR)/workload.vcd +from_ns=$(POWER_FROM_NS) +length_ns=$(POWER_LENGTH_NS) > $(POWER_DIR)/workload.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/workload.log; exit 1; }
	@grep -E '^(BENCH PASS|power trace:)' $(POWER_DIR)/workload.log || { tail -20 $(POWER_DIR)/workload.log; exit 1; }
	@BUILD=$(BUILD) THREADS=$(POWER_THREADS) DB=$(DB) VCD=$(POWER_DIR)/workload.vcd SCOPE=$(POWER_SCOPE) \
	  WINDOW="$(if $(filter 0,$(POWER_LENGTH_NS)),whole run,$(POWER_LENGTH_NS) ns from $(POWER_FROM_NS) ns)" \
	  timeout 3600 openroad -no_init -no_splash -exit -threads $(POWER_THREADS) scripts/power_place.tcl > $(BUILD)/logs/power_place.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/power_place.log; exit 1; }
	@cat $(BUILD)/reports/power_place.txt
