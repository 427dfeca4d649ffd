BUILD ?= build/mmr_frontend
THREADS ?= 8
DESIGN_JSON ?= design.json
RUN ?= dev

FLOW_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_SETTINGS = flow/settings.tcl
FLOW_SDC = constraints/mmr_frontend.func.sdc constraints/mmr_frontend.shift.sdc
FLOW_ENV = BUILD=$(BUILD) THREADS=$(THREADS) RUN=$(RUN)
OPENROAD = timeout 5400 openroad -no_init -no_splash -exit -threads $(THREADS)

# a stage reruns only when the content of its inputs changes
define content_stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

define run_tool
	@echo "$(1): $(2)"
	@$(FLOW_ENV) $(3) > $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: synth synth-report-bad floorplan pdn global-place place flow-ci check-floorplan flow-early FORCE
FORCE:

# synthesis
$(BUILD)/synth.sha: flow/synth.tcl flow/synth_report.tcl $(FLOW_SETTINGS) $(DESIGN_JSON) $(FLOW_RTL) FORCE
	$(content_stamp)

$(BUILD)/synth.v: $(BUILD)/synth.sha
	$(call run_tool,synth,yosys,TMPDIR=/tmp RTL_FILES="$(FLOW_RTL)" timeout 3600 yosys -c flow/synth.tcl)
	$(call run_tool,synth_report,openroad,NETLIST=$(BUILD)/synth.v.tmp $(OPENROAD) flow/synth_report.tcl)
	@mv $(BUILD)/synth.v.tmp $@
	@cat $(BUILD)/reports/synth_units.txt

synth: $(BUILD)/synth.v

# the synthesis report must fail on a netlist in which two tie cells are merged into one
SYNTH_BAD = build/checks/synth_bad
synth-report-bad: $(BUILD)/synth.v
	@mkdir -p $(SYNTH_BAD)/reports
	@python3 scripts/merge_ties.py $(BUILD)/synth.v $(SYNTH_BAD)/synth.v
	@if BUILD=$(SYNTH_BAD) NETLIST=$(SYNTH_BAD)/synth.v $(OPENROAD) flow/synth_report.tcl > $(SYNTH_BAD)/report.log 2>&1; then \
	  echo "synth-report-bad: the merged tie net passed"; exit 1; fi
	@grep -A1 '^tie cells' $(SYNTH_BAD)/reports/synth_units.txt
	@grep -q 'drives 2 pins' $(SYNTH_BAD)/reports/synth_units.txt
	@echo "synth-report-bad: the merged tie net failed, as it must"

# floorplan, scan replacement, macros and pins
$(BUILD)/floorplan.sha: $(BUILD)/synth.v flow/floorplan.tcl flow/common.tcl $(FLOW_SETTINGS) $(FLOW_SDC) FORCE
	$(content_stamp)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sha
	$(call run_tool,floorplan,openroad,$(OPENROAD) flow/floorplan.tcl)

floorplan: $(BUILD)/2_floorplan.odb

# power grid
$(BUILD)/pdn.sha: $(BUILD)/2_floorplan.odb flow/pdn.tcl flow/common.tcl $(FLOW_SETTINGS) FORCE
	$(content_stamp)

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.sha
	$(call run_tool,pdn,openroad,$(OPENROAD) flow/pdn.tcl)

pdn: $(BUILD)/3_pdn.odb

# global placement and scan stitching
$(BUILD)/global_place.sha: $(BUILD)/3_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/common.tcl $(FLOW_SETTINGS) $(FLOW_SDC) FORCE
	$(content_stamp)

$(BUILD)/4_1_global_place.odb: $(BUILD)/global_place.sha
	$(call run_tool,global_place,openroad,$(OPENROAD) flow/global_place.tcl)

global-place: $(BUILD)/4_1_global_place.odb

# detailed placement and placed timing
$(BUILD)/place.sha: $(BUILD)/4_1_global_place.odb flow/detail_place.tcl flow/report_timing.tcl flow/common.tcl $(FLOW_SETTINGS) $(FLOW_SDC) FORCE
	$(content_stamp)

$(BUILD)/4_place.odb: $(BUILD)/place.sha
	$(call run_tool,detail_place,openroad,$(OPENROAD) flow/detail_place.tcl)
	$(call run_tool,timing_func,openroad,MODE=func $(OPENROAD) flow/report_timing.tcl)
	$(call run_tool,timing_shift,openroad,MODE=shift $(OPENROAD) flow/report_timing.tcl)
	@cat $(BUILD)/reports/timing_summary.func.txt $(BUILD)/reports/timing_summary.shift.txt

place: $(BUILD)/4_place.odb

# continuous integration: through global placement, then the design checks
flow-ci: $(BUILD)/4_1_global_place.odb
	$(call run_tool,ci_checks_func,openroad,MODE=func DB=$(BUILD)/4_1_global_place.odb $(OPENROAD) flow/ci_checks.tcl)
	$(call run_tool,ci_checks_shift,openroad,MODE=shift DB=$(BUILD)/4_1_global_place.odb $(OPENROAD) flow/ci_checks.tcl)
	@cat $(BUILD)/reports/ci_checks.func.txt $(BUILD)/reports/ci_checks.shift.txt
	@$(FLOW_ENV) DB=$(BUILD)/4_1_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/mmr_frontend.toml --early $(BUILD)/4_1_global_place.odb

check-floorplan: DB ?= $(BUILD)/4_place.odb
check-floorplan:
	@$(FLOW_ENV) DB=$(DB) $(OPENROAD) scripts/check_floorplan.tcl

flow-early: DB ?= $(BUILD)/4_place.odb
flow-early:
	signoff run signoff/mmr_frontend.toml --early $(DB)

# layout picture of the placed design
runs/place_$(RUN).png: $(BUILD)/4_place.odb flow/picture.py
	$(call run_tool,picture,klayout,$(PYTHON_EXE) flow/picture.py $(BUILD)/4_place.def $@)
