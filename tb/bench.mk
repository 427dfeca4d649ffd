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

# every case folder is one run, passing only on a last line of BENCH PASS
.PHONY: bench
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@test -n "$(BENCH_CASES)" || { echo "no case under tests/cases"; exit 1; }
	@failed=0; \
	for run in $(BENCH_CASES); do \
	  log=$(BENCH_DIR)/logs/$$(basename $$run).log; \
	  begin=$$(date +%s.%N); \
	  timeout 300 $(BENCH_BINARY) +case=$$run +period_ns=8.0 > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then verdict="BENCH FAIL"; failed=1; fi; \
	  printf '%-24s %s %6.1f s\n' $$run "$$verdict" $$(echo "$$end - $$begin" | bc); \
	done; \
	exit $$failed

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
