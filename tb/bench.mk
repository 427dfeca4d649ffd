BUILD ?= build/tb

BENCH_DIR := $(BUILD)/bench
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
BENCH_MODELS ?= $(wildcard tb/models/*.sv)
BENCH_SOURCES := $(wildcard tb/*.sv)
BENCH_CASES ?= $(sort $(notdir $(patsubst %/,%,$(dir $(wildcard tests/cases/*/config.txt)))))
BENCH_BINARY := $(BENCH_DIR)/obj/mmr_frontend_tb

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -Itb --top-module mmr_frontend_tb \
	  -Mdir $(BENCH_DIR)/obj -o mmr_frontend_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) tb/mmr_frontend_tb.sv > $(BENCH_DIR)/verilator.log 2>&1 \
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
