SHELL := /bin/bash
CONFIG := signoff/mmr_frontend.toml
BUILD ?= build/mmr_frontend
THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all test cases model-check signoff signoff-early digests ci clean

all: place

include $(wildcard flow/flow.mk)
include $(wildcard flow/backend.mk)
include $(wildcard flow/handoff.mk)
include $(wildcard scripts/checks.mk)
include $(wildcard scripts/power.mk)
include $(wildcard scripts/clock_tree.mk)
include $(wildcard tb/bench.mk)
include $(wildcard murphi/model.mk)

# reference model and generated cases; gen_cases.py removes every folder it does not write,
# tests/cases/depth8 and tests/cases/boundaries among them, so the other generators run after it
cases:
	python3 model/gen_cases.py
	python3 model/gen_depth_cases.py
	python3 model/gen_own_cases.py

model-check:
	python3 -m unittest discover -s model -p 'test_*.py'

# the test command named in the README
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
test:
	@mkdir -p build
	@signoff run $(CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff-test > build/test.log 2>&1; \
	status=$$?; tail -n 40 build/test.log; exit $$status

signoff-early: place
	signoff run $(CONFIG) --early $(BUILD)/4_place.odb --out build/signoff-early

# From a clean checkout: the flow to gds, every check of signoff run, then the project's own
# checks. Every step runs, and the target fails if any of them failed. SIGNOFF_ARGS=--record writes
# the run's figures to runs/signoff.csv (runs of record, not in CI).
SIGNOFF_ARGS ?=
SIGNOFF_THREADS ?= 8
signoff: $(BUILD)/final.gds
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff-full > build/signoff-full.log 2>&1 || status=1; \
	tail -n 60 build/signoff-full.log; \
	echo "== own checks"; \
	$(MAKE) --no-print-directory digests || status=1; \
	$(MAKE) --no-print-directory clock-report DB=$(BUILD)/final.odb || status=1; \
	$(MAKE) --no-print-directory clock-report-shift DB=$(BUILD)/final.odb || status=1; \
	DB=$(BUILD)/final.odb $(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory targets-check || status=1; \
	exit $$status

# SHA-256 of the netlist and of every stage's database, so that two builds of one commit can be
# compared stage by stage
digests: $(BUILD)/final.odb
	@cd $(BUILD) && sha256sum synth.v $$(ls *.odb) > reports/digests.txt
	@cat $(BUILD)/reports/digests.txt

# feed points of the IR check where the chip grid crosses the block's straps
power-sources: $(BUILD)/3_pdn.odb
	DB=$(BUILD)/3_pdn.odb openroad -no_init -no_splash -exit scripts/power_sources.tcl

ci:
	bash .ci/run

clean:
	rm -rf build/mmr_frontend build/signoff build/signoff-full

# the committed cases equal what the generator writes
cases-check:
	python3 model/gen_cases.py --check
	python3 model/gen_depth_cases.py --check
	python3 model/gen_own_cases.py --check
