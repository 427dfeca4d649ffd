BUILD ?= build/mmr_frontend
THREADS ?= 6
RUN ?= dev

BACKEND_COMMON = flow/backend_common.tcl flow/common.tcl flow/settings.tcl
BACKEND_SDC = constraints/mmr_frontend.func.sdc constraints/mmr_frontend.shift.sdc
BACKEND_ENV = BUILD=$(BUILD) THREADS=$(THREADS) RUN=$(RUN)
BACKEND_OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

# a stage reruns only when the content of its inputs changes
define backend_stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

define backend_tool
	@echo "$(1): $(2)"
	@$(BACKEND_ENV) $(3) > $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: cts clock-report clock-check global-route route eco cut-repair open-repair timing-routed gds route-picture backend signoff-full FORCE
FORCE:

# clock trees and functional repair, shift-mode hold, both modes timed again, then the trees'
# structure, slew and order checked at three corners before the database is taken
CTS_STEPS = flow/cts.tcl flow/hold_shift.tcl flow/report_stage.tcl scripts/clock_report.tcl
$(BUILD)/cts.sha: $(BUILD)/4_place.odb $(CTS_STEPS) $(BACKEND_COMMON) $(BACKEND_SDC) FORCE
	$(backend_stamp)

$(BUILD)/5_cts.odb: $(BUILD)/cts.sha
	@rm -f $@
	$(call backend_tool,cts,openroad,timeout 7200 $(BACKEND_OPENROAD) flow/cts.tcl)
	$(call backend_tool,cts_shift,openroad,STAGE=cts IN=5_1_cts OUT=5_2_cts timeout 3600 $(BACKEND_OPENROAD) flow/hold_shift.tcl)
	$(call backend_tool,cts_timing,openroad,MODE=func STAGE=cts IN=5_2_cts PARASITICS=placement timeout 3600 $(BACKEND_OPENROAD) flow/report_stage.tcl)
	@cat $(BUILD)/reports/timing_cts.func.txt $(BUILD)/reports/timing_cts_shift.txt
	@$(MAKE) --no-print-directory clock-check DB=$(BUILD)/5_2_cts.odb
	@cp $(BUILD)/5_2_cts.odb $@

cts: $(BUILD)/5_cts.odb

# insertion delay and skew per domain at slow and fast, clock slew at typical, tree fanout and the
# sram read clocks; DB, LATENCY_LIMIT, SKEW_LIMIT and FANOUT_LIMIT may be given
clock-report: DB ?= $(BUILD)/5_cts.odb
clock-report: $(BUILD)/5_cts.odb clock-check

clock-check: DB ?= $(BUILD)/5_cts.odb
clock-check:
	@status=0; for corner in slow typ fast; do \
	  $(BACKEND_ENV) DB=$(DB) CORNER=$$corner $(if $(LATENCY_LIMIT),LATENCY_LIMIT=$(LATENCY_LIMIT)) $(if $(SKEW_LIMIT),SKEW_LIMIT=$(SKEW_LIMIT)) $(if $(FANOUT_LIMIT),FANOUT_LIMIT=$(FANOUT_LIMIT)) \
	    timeout 1800 $(BACKEND_OPENROAD) scripts/clock_report.tcl > $(BUILD)/logs/clock_report.$$corner.log 2>&1 || status=1; \
	  grep -A30 '^clock ' $(BUILD)/logs/clock_report.$$corner.log || { tail -20 $(BUILD)/logs/clock_report.$$corner.log; status=1; }; \
	done; exit $$status

# global route with functional repair, shift-mode hold with antennas and fill, both modes timed again
GLOBAL_ROUTE_STEPS = flow/global_route.tcl flow/hold_shift.tcl flow/report_stage.tcl
$(BUILD)/global_route.sha: $(BUILD)/5_cts.odb $(GLOBAL_ROUTE_STEPS) $(BACKEND_COMMON) $(BACKEND_SDC) FORCE
	$(backend_stamp)

$(BUILD)/6_1_global_route.odb: $(BUILD)/global_route.sha
	@rm -f $@
	$(call backend_tool,global_route,openroad,timeout 7200 $(BACKEND_OPENROAD) flow/global_route.tcl)
	$(call backend_tool,global_route_shift,openroad,STAGE=global_route IN=6_1_global_route_func OUT=6_1_global_route timeout 3600 $(BACKEND_OPENROAD) flow/hold_shift.tcl)
	$(call backend_tool,global_route_timing,openroad,MODE=func STAGE=global_route IN=6_1_global_route PARASITICS=global_routing timeout 3600 $(BACKEND_OPENROAD) flow/report_stage.tcl)
	@cat $(BUILD)/reports/global_route.txt $(BUILD)/reports/timing_global_route.func.txt $(BUILD)/reports/timing_global_route_shift.txt

global-route: $(BUILD)/6_1_global_route.odb

# detailed route
$(BUILD)/detail_route.sha: $(BUILD)/6_1_global_route.odb flow/detail_route.tcl $(BACKEND_COMMON) FORCE
	$(backend_stamp)

# the detailed route is most of the run and runs alone, so it takes every core but one
ROUTE_THREADS ?= 14
$(BUILD)/6_2_route.odb: $(BUILD)/detail_route.sha
	$(call backend_tool,detail_route,openroad,THREADS=$(ROUTE_THREADS) timeout 14400 openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/detail_route.tcl)

# extraction of the detailed route, for the repair below
$(BUILD)/route_extract.sha: $(BUILD)/6_2_route.odb flow/final.tcl $(BACKEND_COMMON) $(BACKEND_SDC) FORCE
	$(backend_stamp)

$(BUILD)/route.spef: $(BUILD)/route_extract.sha
	$(call backend_tool,route_extract,openroad,ROUTED=6_2_route OUT=route DRC_REPORT=route_drc.rpt timeout 3600 $(BACKEND_OPENROAD) flow/final.tcl)
	@cat $(BUILD)/reports/route.txt $(BUILD)/reports/timing_route.txt

# Repair on extracted parasitics for what the routed design still shows, with a new route of the
# nets that it changed. With nothing to repair the database passes through unrouted again.
$(BUILD)/eco.sha: $(BUILD)/6_2_route.odb $(BUILD)/route.spef flow/eco.tcl $(BACKEND_COMMON) $(BACKEND_SDC) FORCE
	$(backend_stamp)

$(BUILD)/6_3_eco.odb: $(BUILD)/eco.sha
	$(call backend_tool,eco,openroad,THREADS=$(ROUTE_THREADS) timeout 14400 openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco.tcl)
	@cat $(BUILD)/reports/eco.txt

eco: $(BUILD)/6_3_eco.odb

# cuts of different nets that the sign-off's extraction would join are routed again; with none the
# database passes through
$(BUILD)/cuts.sha: $(BUILD)/6_3_eco.odb flow/cut_repair.tcl $(BACKEND_COMMON) FORCE
	$(backend_stamp)

$(BUILD)/6_4_cuts.odb: $(BUILD)/cuts.sha
	$(call backend_tool,cut_repair,openroad,timeout 3600 $(BACKEND_OPENROAD) flow/cut_repair.tcl)

cut-repair: $(BUILD)/6_4_cuts.odb

# nets that the extraction splits into two resistor networks get their wires written again as one
# ordered tree of the same shapes; with none the database passes through
$(BUILD)/opens.sha: $(BUILD)/6_4_cuts.odb flow/open_repair.tcl flow/split_nets.py $(BACKEND_COMMON) FORCE
	$(backend_stamp)

$(BUILD)/6_5_opens.odb: $(BUILD)/opens.sha
	$(call backend_tool,open_extract,openroad,IN=6_4_cuts STEP=extract SPEF=$(BUILD)/6_4_cuts.spef timeout 3600 $(BACKEND_OPENROAD) flow/open_repair.tcl)
	@python3 flow/split_nets.py $(BUILD)/6_4_cuts.spef > $(BUILD)/reports/split_nets.txt
	$(call backend_tool,open_repair,openroad,IN=6_4_cuts STEP=route timeout 3600 $(BACKEND_OPENROAD) flow/open_repair.tcl)
	@cat $(BUILD)/reports/opens.txt

open-repair: $(BUILD)/6_5_opens.odb

# extraction, the route's figures and the final database
$(BUILD)/final.sha: $(BUILD)/6_5_opens.odb flow/final.tcl flow/split_nets.py $(BACKEND_COMMON) $(BACKEND_SDC) FORCE
	$(backend_stamp)

$(BUILD)/final.odb: $(BUILD)/final.sha
	$(call backend_tool,final,openroad,ROUTED=6_5_opens OUT=final DRC_REPORT=opens_drc.rpt timeout 3600 $(BACKEND_OPENROAD) flow/final.tcl)
	@cat $(BUILD)/reports/final.txt $(BUILD)/reports/timing_final.txt

route: $(BUILD)/final.odb

# gds through klayout, with the kit's cell and sram layouts
$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream_gds.py
	$(call backend_tool,gds,klayout,timeout 3600 $(PYTHON_EXE) flow/stream_gds.py $(BUILD)/final.def $@)

gds: $(BUILD)/final.gds

# layout picture of the routed design, cells coloured by unit
runs/floorplan.png: $(BUILD)/final.odb flow/route_picture.py
	$(call backend_tool,route_picture,klayout,$(PYTHON_EXE) flow/route_picture.py $(BUILD)/final.def $@)

route-picture: runs/floorplan.png

backend: $(BUILD)/final.gds runs/floorplan.png

# every check, on the final database and gds
signoff-full: $(BUILD)/final.gds
	signoff run signoff/mmr_frontend.toml -j $(THREADS) --out build/signoff-full

# routed timing per mode and corner, each in a session of its own
timing-routed: $(BUILD)/final.odb
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  $(BACKEND_ENV) MODE=$$mode CORNER=$$corner timeout 3600 $(BACKEND_OPENROAD) flow/report_routed.tcl \
	    > $(BUILD)/logs/timing_routed.$$mode.$$corner.log 2>&1 || { tail -20 $(BUILD)/logs/timing_routed.$$mode.$$corner.log; status=1; }; \
	done; done; cat $(BUILD)/reports/timing_routed.*.txt; exit $$status
