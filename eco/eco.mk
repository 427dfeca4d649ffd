.PHONY: eco-source eco-synth eco-bench eco-bench-frozen eco-route eco-gds eco-checks eco-signoff

# Release 1.1: the 1.0 database with the correction of the cut-chain refusal. rtl/, flow/ and
# constraints/ stay as frozen for 1.0; the corrected sources are a patched copy under ECO.
ECO ?= build/eco
ECO_SOURCE = $(ECO)/src
ECO_START ?= $(BUILD)/final.odb
ECO_CONFIG = signoff/mmr_frontend_eco.toml
ECO_THREADS ?= 8
ECO_PATCHES = eco/rtl.patch eco/tests.patch
ECO_TREE = design.json $(sort $(shell find rtl tb model -type f -not -path '*/__pycache__/*' 2>/dev/null))

# corrected copy: sources, reference model and bench runs
$(ECO)/source.sha: $(ECO_PATCHES) eco/design_json.py $(ECO_TREE) FORCE
	$(content_stamp)

$(ECO)/design.json: $(ECO)/source.sha
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@tar -c --exclude=__pycache__ $(ECO_TREE) | tar -x -C $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	@echo "eco: cases written by the corrected generator"
	@cd $(ECO_SOURCE) && python3 model/gen_cases.py > ../cases.log || { tail -20 ../cases.log; exit 1; }
	python3 eco/design_json.py $(ECO_SOURCE) > $@.tmp
	@mv $@.tmp $@

eco-source: $(ECO)/design.json

# synthesis of the corrected sources by the frozen script, the reference of the equivalence check
eco-synth: $(ECO)/design.json
	@$(MAKE) --no-print-directory BUILD=$(ECO)/synth DESIGN_JSON=$(ECO)/design.json $(ECO)/synth/synth.v

# the corrected bench, with the bound assertions
eco-bench: $(ECO)/design.json
	@$(MAKE) --no-print-directory BUILD=$(ECO)/tb BENCH_TB=$(ECO_SOURCE)/tb \
	  BENCH_RTL="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO)/design.json)" \
	  BENCH_CASES="$$(echo $$(ls -d ./$(ECO_SOURCE)/tests/cases/*/ | sed 's:/$$::'))" bench

# the corrected bench on the frozen 1.0 RTL, where cut_chain and stop_cases fail
eco-bench-frozen: $(ECO)/design.json
	@$(MAKE) --no-print-directory BUILD=$(ECO)/tb_frozen BENCH_TB=$(ECO_SOURCE)/tb \
	  BENCH_CASES="$$(echo $$(ls -d ./$(ECO_SOURCE)/tests/cases/*/ | sed 's:/$$::'))" bench

# the correction on the routed 1.0 database, then the cut repair, extraction and gds of the flow
ECO_OPENROAD = openroad -no_init -no_splash -exit -threads $(ECO_THREADS)
ECO_ENV = BUILD=$(ECO) THREADS=$(ECO_THREADS) START=$(ECO_START) RUN=$(RUN)

# a make called with BUILD=$(ECO), for a check of the corrected database, takes no stage of it
ifneq ($(ECO),$(BUILD))
define eco_tool
	@echo "eco $(1): $(2)"
	@$(ECO_ENV) $(3) > $(ECO)/logs/$(1).log 2>&1 || { tail -40 $(ECO)/logs/$(1).log; exit 1; }
endef

$(ECO)/eco.sha: $(ECO_START) eco/eco.tcl $(BACKEND_COMMON) $(BACKEND_SDC) FORCE
	$(backend_stamp)

$(ECO)/6_3_eco.odb: $(ECO)/eco.sha
	$(call eco_tool,eco,openroad,timeout 7200 $(ECO_OPENROAD) eco/eco.tcl)
	@cat $(ECO)/reports/eco.txt

$(ECO)/cuts.sha: $(ECO)/6_3_eco.odb flow/cut_repair.tcl $(BACKEND_COMMON) FORCE
	$(backend_stamp)

$(ECO)/6_4_cuts.odb: $(ECO)/cuts.sha
	$(call eco_tool,cut_repair,openroad,timeout 3600 $(ECO_OPENROAD) flow/cut_repair.tcl)

$(ECO)/final.sha: $(ECO)/6_4_cuts.odb flow/final.tcl $(BACKEND_COMMON) $(BACKEND_SDC) FORCE
	$(backend_stamp)

$(ECO)/final.odb: $(ECO)/final.sha
	$(call eco_tool,final,openroad,ROUTED=6_4_cuts OUT=final DRC_REPORT=cuts_drc.rpt timeout 3600 $(ECO_OPENROAD) flow/final.tcl)
	@cat $(ECO)/reports/final.txt $(ECO)/reports/timing_final.txt

$(ECO)/final.gds: $(ECO)/final.odb flow/stream_gds.py
	$(call eco_tool,gds,klayout,timeout 3600 $(PYTHON_EXE) flow/stream_gds.py $(ECO)/final.def $@)

endif

eco-route: $(ECO)/final.odb
eco-gds: $(ECO)/final.gds eco-synth

# the project's own checks on the corrected database and sources; the scan chains are the 1.0 ones
eco-checks: $(ECO)/final.odb $(ECO)/design.json
	@status=0; \
	$(MAKE) --no-print-directory clock-check DB=$(ECO)/final.odb BUILD=$(ECO) || status=1; \
	$(MAKE) --no-print-directory clock-report-shift DB=$(ECO)/final.odb BUILD=$(ECO) || status=1; \
	cp -p $(BUILD)/reports/scan_chains.txt $(ECO)/reports/ && DB=$(ECO)/final.odb $(MAKE) --no-print-directory scan-sim BUILD=$(ECO) || status=1; \
	DESIGN_JSON=$(ECO)/design.json WORK=build/checks/xcheck_eco $(MAKE) --no-print-directory xcheck || status=1; \
	DESIGN_JSON=$(ECO)/design.json SOURCE=$(ECO_SOURCE) WORK=build/checks/targets_eco BUILD=$(BUILD) $(MAKE) --no-print-directory targets-check || status=1; \
	exit $$status

eco-signoff: $(ECO)/final.gds eco-synth
	signoff run $(ECO_CONFIG) -j $(ECO_THREADS) $(SIGNOFF_ARGS) --out build/signoff-eco
