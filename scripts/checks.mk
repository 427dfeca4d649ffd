CHECKS_DIR = build/checks

.PHONY: scan-en-slew checks scan-sim scan-sim-bad xcheck xcheck-bad targets-check targets-check-bad clock-report-bad clock-report-shift clock-report-shift-bad worst-paths

checks: scan-sim xcheck targets-check

# scan shift through every chain of the newest stitched database
scan-sim:
	@BUILD=$(BUILD) scripts/scan_shift/run.sh

# each demonstration passes only when its check fails on the bad input
scan-sim-bad:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; if BUILD=$(BUILD) scripts/scan_shift/run.sh --break 3 | tee $(CHECKS_DIR)/scan_sim_bad.log; then \
	  echo "scan-sim-bad: the broken chain passed"; exit 1; fi
	@grep -q '^ERROR chain 3: the pattern arrives intact after' $(CHECKS_DIR)/scan_sim_bad.log
	@echo "scan-sim-bad: chain 3 failed, as it must"

# four-state simulation of the RTL: no unknown control output after reset
xcheck:
	@scripts/xcheck/run.sh

xcheck-bad:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; if scripts/xcheck/run.sh --missing-reset | tee $(CHECKS_DIR)/xcheck_bad.log; then \
	  echo "xcheck-bad: the missing reset passed"; exit 1; fi
	@grep -q '^ERROR .*s_axi_rvalid is x' $(CHECKS_DIR)/xcheck_bad.log
	@echo "xcheck-bad: s_axi_rvalid unknown, as it must be"

# outline, utilization, pin side and order, stop and restart
targets-check:
	@BUILD=$(BUILD) scripts/targets.py

targets-check-bad:
	@BUILD=$(BUILD) scripts/targets.py --bad

# insertion and skew of each functional domain under scan_clk at slow and fast; DB, LATENCY_LIMIT and
# SKEW_LIMIT may be given
clock-report-shift: DB ?= $(BUILD)/final.odb
clock-report-shift:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@status=0; for corner in slow fast; do \
	  report=$(BUILD)/reports/clock_report_shift.$$corner.txt; log=$(BUILD)/logs/clock_report_shift.$$corner.log; rm -f $$report; \
	  $(BACKEND_ENV) DB=$(DB) CORNER=$$corner $(if $(LATENCY_LIMIT),LATENCY_LIMIT=$(LATENCY_LIMIT)) $(if $(SKEW_LIMIT),SKEW_LIMIT=$(SKEW_LIMIT)) \
	    timeout 3600 $(BACKEND_OPENROAD) scripts/clock_report_shift.tcl > $$log 2>&1 || status=1; \
	  if [ -s $$report ]; then cat $$report; grep '^clock report shift:' $$log; else tail -20 $$log; echo "clock-report-shift: no report at the $$corner corner"; status=1; fi; \
	done; exit $$status

clock-report-shift-bad: DB ?= $(BUILD)/final.odb
clock-report-shift-bad:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; if $(MAKE) --no-print-directory clock-report-shift DB=$(DB) SKEW_LIMIT=0.1 | tee $(CHECKS_DIR)/clock_report_shift_bad.log; then \
	  echo "clock-report-shift-bad: a skew limit of 0.1 ns passed"; exit 1; fi
	@grep -q '^rx_clk0 .* FAIL$$' $(CHECKS_DIR)/clock_report_shift_bad.log
	@echo "clock-report-shift-bad: the domains failed, as they must"

# the tree fanout check still counts every load but a diode
clock-report-bad: DB ?= $(BUILD)/final.odb
clock-report-bad:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; if $(MAKE) --no-print-directory clock-check DB=$(DB) FANOUT_LIMIT=7 | tee $(CHECKS_DIR)/clock_report_bad.log; then \
	  echo "clock-report-bad: a fanout limit of 7 passed"; exit 1; fi
	@grep -q '^tree nets .* FAIL$$' $(CHECKS_DIR)/clock_report_bad.log
	@echo "clock-report-bad: the tree fanout failed, as it must"

# worst setup and hold path of each mode at slow and fast, from a sign-off run's timing reports
worst-paths:
	@python3 scripts/worst_paths.py --signoff $(SIGNOFF_OUT)

# worst slew on the scan_en tree at slow, with its pin's limit; DB and SPEF may be given
scan-en-slew: DB ?= $(BUILD)/final.odb
scan-en-slew:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@$(BACKEND_ENV) DB=$(DB) SPEF=$(SPEF) timeout 1800 $(BACKEND_OPENROAD) scripts/scan_en_slew.tcl > $(BUILD)/logs/scan_en_slew.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/scan_en_slew.log; exit 1; }
	@cat $(BUILD)/reports/scan_en_slew.txt
