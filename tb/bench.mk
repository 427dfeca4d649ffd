BUILD ?= build/tb
BENCH_TB ?= tb

BENCH_DIR := $(BUILD)/bench
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
BENCH_MODELS ?= $(wildcard tb/models/*.sv)
BENCH_SOURCES := $(wildcard $(BENCH_TB)/*.sv)
BENCH_CASES ?= $(sort $(notdir $(patsubst %/,%,$(dir $(wildcard tests/cases/*/config.txt)))))
BENCH_BINARY := $(BENCH_DIR)/obj/mmr_frontend_tb

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -I$(BENCH_TB) --top-module mmr_frontend_tb \
	  -Mdir $(BENCH_DIR)/obj -o mmr_frontend_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)/mmr_frontend_tb.sv $(BENCH_TB)/mmr_frontend_checks.sv > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/verilator.log; exit 1; }

# the locked testbench against a copy of mmr_frontend.sv whose DESC_DEPTH default is 8, for the
# case folders under tests/cases/depth8 (model/gen_depth_cases.py)
DEPTH_DIR := $(BUILD)/bench_depth
DEPTH_TOP := $(DEPTH_DIR)/rtl/mmr_frontend.sv
DEPTH_SOURCE := $(filter %mmr_frontend.sv,$(BENCH_RTL))
DEPTH_RTL := $(foreach file,$(BENCH_RTL),$(if $(filter %mmr_frontend.sv,$(file)),$(DEPTH_TOP),$(file)))
DEPTH_CASES ?= $(sort $(notdir $(patsubst %/,%,$(dir $(wildcard tests/cases/depth8/*/config.txt)))))
DEPTH_BINARY := $(DEPTH_DIR)/obj/mmr_frontend_tb

$(DEPTH_TOP): $(DEPTH_SOURCE)
	@mkdir -p $(dir $@)
	@sed -E 's/^(  parameter int DESC_DEPTH = )2$$/\18/' $< > $@
	@grep -q '^  parameter int DESC_DEPTH = 8$$' $@ || { echo "DESC_DEPTH default not found in $<"; rm -f $@; exit 1; }

$(DEPTH_BINARY): $(DEPTH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(DEPTH_DIR)
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -I$(BENCH_TB) --top-module mmr_frontend_tb \
	  -Mdir $(DEPTH_DIR)/obj -o mmr_frontend_tb \
	  $(BENCH_MODELS) $(DEPTH_RTL) $(BENCH_TB)/mmr_frontend_tb.sv $(BENCH_TB)/mmr_frontend_checks.sv > $(DEPTH_DIR)/verilator.log 2>&1 \
	  || { tail -40 $(DEPTH_DIR)/verilator.log; exit 1; }

# directed tests of the reset and AXI rules on their own testbench (tb/directed), passing only on a
# last line of DIRECTED PASS
DIRECTED_DIR := $(BUILD)/directed
DIRECTED_RTL ?= $(BENCH_RTL)
DIRECTED_SOURCES := $(wildcard $(BENCH_TB)/directed/*.sv)
DIRECTED_BINARY := $(DIRECTED_DIR)/obj/mmr_frontend_directed

$(DIRECTED_BINARY): $(DIRECTED_RTL) $(BENCH_MODELS) $(DIRECTED_SOURCES)
	@mkdir -p $(DIRECTED_DIR)
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module mmr_frontend_directed \
	  -Mdir $(DIRECTED_DIR)/obj -o mmr_frontend_directed \
	  $(BENCH_MODELS) $(DIRECTED_RTL) $(DIRECTED_SOURCES) > $(DIRECTED_DIR)/verilator.log 2>&1 \
	  || { tail -40 $(DIRECTED_DIR)/verilator.log; exit 1; }

.PHONY: directed
directed: $(DIRECTED_BINARY)
	@timeout 120 $(DIRECTED_BINARY) > $(DIRECTED_DIR)/directed.log 2>&1; \
	code=$$?; \
	grep -v '^- ' $(DIRECTED_DIR)/directed.log; \
	verdict=$$(grep -v '^- ' $(DIRECTED_DIR)/directed.log | tail -1); \
	[ $$code -eq 0 ] && [ "$$verdict" = "DIRECTED PASS" ]

# every register word read over AXI in Icarus, so that an unknown bit fails as well as a wrong
# value, passing only on a last line of REGISTERS PASS. the kit's cell and SRAM models are read in
# place.
REGISTERS_DIR ?= $(BUILD)/registers
REGISTERS_RTL ?= $(BENCH_RTL)
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: registers registers-bad
registers:
	@mkdir -p $(REGISTERS_DIR)
	@test -n "$(PDK_ROOT)" || { echo "registers: PDK_ROOT is not set"; exit 1; }
	@timeout 300 iverilog -g2012 -DFUNCTIONAL -o $(REGISTERS_DIR)/registers.vvp -s mmr_frontend_registers \
	  $(BENCH_TB)/registers/mmr_frontend_registers.sv $(REGISTERS_RTL) \
	  $(KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  -l $(KIT_CELLS)/sg13g2_udp.v -l $(KIT_CELLS)/sg13g2_stdcell.v > $(REGISTERS_DIR)/iverilog.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(REGISTERS_DIR)/iverilog.log | tail -20; echo "REGISTERS FAIL (compile)"; exit 1; }
	@timeout 600 vvp -n $(REGISTERS_DIR)/registers.vvp > $(REGISTERS_DIR)/registers.log 2>&1; \
	code=$$?; \
	grep -E '^(ERROR|after|[0-9]+ reads)' $(REGISTERS_DIR)/registers.log; \
	verdict=$$(grep -v 'finish called' $(REGISTERS_DIR)/registers.log | tail -1); \
	echo "$$verdict"; \
	[ $$code -eq 0 ] && [ "$$verdict" = "REGISTERS PASS" ]

# bad input: a copy of core_regs.sv with one counter more per port than the map lists, whose
# increment nothing drives. the run passes only when the reads of COUNT[p][14] fail.
REGISTERS_BAD_DIR := $(BUILD)/registers_bad
REGISTERS_BAD_REGS := $(REGISTERS_BAD_DIR)/core_regs.sv

registers-bad:
	@mkdir -p $(REGISTERS_BAD_DIR)
	@sed -E 's/^(  localparam int COUNTERS = )14;$$/\115;/' $(filter %core_regs.sv,$(BENCH_RTL)) > $(REGISTERS_BAD_REGS)
	@grep -q '^  localparam int COUNTERS = 15;$$' $(REGISTERS_BAD_REGS) || { echo "registers-bad: COUNTERS not found"; exit 1; }
	@set -o pipefail; if $(MAKE) --no-print-directory registers REGISTERS_DIR=$(REGISTERS_BAD_DIR) \
	  REGISTERS_RTL="$(foreach file,$(BENCH_RTL),$(if $(filter %core_regs.sv,$(file)),$(REGISTERS_BAD_REGS),$(file)))" \
	  | tee $(REGISTERS_BAD_DIR)/summary.log; then echo "registers-bad: the extra counter passed"; exit 1; fi
	@grep -q 'read of 138 gave' $(REGISTERS_BAD_DIR)/summary.log
	@echo "registers-bad: COUNT[0][14] read wrong, as it must"

# runs the given cases of one binary side by side, then prints one line each in order,
# passing only on a last line of BENCH PASS: $(call bench_runs,binary,case prefix,cases,log folder)
define bench_runs
mkdir -p $(4); \
for run in $(3); do \
  ( begin=$$(date +%s.%N); \
    timeout 300 $(1) +case=$(2)$$run +period_ns=8.0 > $(4)/$$run.log 2>&1; \
    echo $$? $$begin $$(date +%s.%N) > $(4)/$$run.status ) & \
done; \
wait; \
failed=0; \
for run in $(3); do \
  read code begin end < $(4)/$$run.status; \
  verdict=$$(grep -v '^- ' $(4)/$$run.log | tail -1); \
  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then verdict="BENCH FAIL"; failed=1; fi; \
  printf '%-24s %s %6.1f s\n' $(2)$$run "$$verdict" $$(echo "$$end - $$begin" | bc); \
done; \
test $$failed -eq 0
endef

# every case folder is one run, then the depth-8 runs, the directed tests and the register reads;
# the binaries build side by side
.PHONY: bench bench-depth bench-binaries
bench-binaries:
	@$(MAKE) --no-print-directory -j 3 $(BENCH_BINARY) $(DEPTH_BINARY) $(DIRECTED_BINARY)

bench: bench-binaries
	@test -n "$(BENCH_CASES)" || { echo "no case under tests/cases"; exit 1; }
	@status=0; \
	{ $(call bench_runs,$(BENCH_BINARY),,$(BENCH_CASES),$(BENCH_DIR)/logs); } || status=1; \
	$(MAKE) --no-print-directory bench-depth || status=1; \
	$(MAKE) --no-print-directory directed || status=1; \
	$(MAKE) --no-print-directory registers || status=1; \
	exit $$status

bench-depth: $(DEPTH_BINARY)
	@test -n "$(DEPTH_CASES)" || { echo "no case under tests/cases/depth8"; exit 1; }
	@$(call bench_runs,$(DEPTH_BINARY),depth8/,$(DEPTH_CASES),$(DEPTH_DIR)/logs)

# each check task must pass, and its fault task, which plants a known fault, must fail
FORMAL_DIR := $(BUILD)/formal
FORMAL_CHECKS ?= $(sort $(basename $(notdir $(wildcard tb/formal/*.sby))))

.PHONY: formal
formal:
	@mkdir -p $(FORMAL_DIR)
	@test -n "$(FORMAL_CHECKS)" || { echo "no check under tb/formal"; exit 1; }
	@failed=0; \
	for check in $(FORMAL_CHECKS); do \
	  for task in check fault; do \
	    log=$(abspath $(FORMAL_DIR))/$${check}_$$task.log; \
	    ( cd tb/formal && timeout 1200 sby -f -d $(abspath $(FORMAL_DIR))/$${check}_$$task $$check.sby $$task ) > $$log 2>&1; \
	    status=$$(grep -o 'DONE ([A-Z]*' $$log | tail -1 | cut -c7-); \
	    expected=PASS; [ $$task = fault ] && expected=FAIL; \
	    if [ "$$status" = "$$expected" ]; then verdict=ok; else verdict="FAILED (got $${status:-no result})"; failed=1; fi; \
	    printf '%-16s %-6s %-5s %s\n' $$check $$task "$$status" "$$verdict"; \
	  done; \
	done; \
	exit $$failed
