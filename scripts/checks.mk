CHECKS_DIR = build/checks

.PHONY: checks scan-sim scan-sim-bad xcheck xcheck-bad targets-check targets-check-bad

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
