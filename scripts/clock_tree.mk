.PHONY: clock-tree-report clock-report-latency-bad

# arrival distribution, latest branches, padding and power of the clock trees at slow; DB, SPEF_DIR
# (a sign-off run's parasitics) and POWER (its power/instances.tsv) may be given
clock-tree-report: DB ?= $(BUILD)/5_cts.odb
clock-tree-report:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@rm -f $(BUILD)/reports/clock_tree_report.txt $(BUILD)/reports/clock_tree_*.tsv
	@$(BACKEND_ENV) DB=$(DB) $(if $(SPEF_DIR),SPEF_DIR=$(SPEF_DIR)) $(if $(CTS_LOG),CTS_LOG=$(CTS_LOG)) \
	  timeout 3600 $(BACKEND_OPENROAD) scripts/clock_tree_report.tcl > $(BUILD)/logs/clock_tree_report.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/clock_tree_report.log; exit 1; }
	@set -o pipefail; python3 scripts/clock_tree_summary.py $(BUILD)/reports $(if $(POWER),--power $(POWER)) \
	  | tee -a $(BUILD)/reports/clock_tree_report.txt > /dev/null \
	  || { echo "clock-tree-report: the summary failed"; rm -f $(BUILD)/reports/clock_tree_report.txt; exit 1; }
	@cat $(BUILD)/reports/clock_tree_report.txt

# the insertion check still fails a tree over its limit: at 2.0 ns every domain must fail
clock-report-latency-bad: DB ?= $(BUILD)/final.odb
clock-report-latency-bad:
	@mkdir -p $(CHECKS_DIR) $(BUILD)/reports $(BUILD)/logs
	@set -o pipefail; if $(MAKE) --no-print-directory clock-check DB=$(DB) LATENCY_LIMIT=2.0 | tee $(CHECKS_DIR)/clock_report_latency_bad.log; then \
	  echo "clock-report-latency-bad: an insertion limit of 2.0 ns passed"; exit 1; fi
	@for domain in rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk axi_clk; do \
	  grep -q "^$$domain .* FAIL" $(CHECKS_DIR)/clock_report_latency_bad.log || { echo "clock-report-latency-bad: $$domain did not fail"; exit 1; }; \
	done
	@echo "clock-report-latency-bad: every domain failed, as it must"
