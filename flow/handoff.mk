.PHONY: handoff

# views for chip integration from the routed database, with the timing and ir reports of its sign-off run
HANDOFF ?= build/handoff
HANDOFF_BUILD ?= $(BUILD)
SIGNOFF_OUT ?= build/signoff-full
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)
HANDOFF_ENV = $(BACKEND_ENV) BUILD=$(HANDOFF_BUILD) HANDOFF=$(HANDOFF) COMMIT=$(HANDOFF_COMMIT)
HANDOFF_LOGS = $(HANDOFF)/logs

handoff_session = $(HANDOFF_ENV) $(1) timeout 3600 $(BACKEND_OPENROAD) $(2) > $(HANDOFF_LOGS)/$(3).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(3).log; exit 1; }

handoff: $(HANDOFF_BUILD)/final.gds
	@test -n "$(HANDOFF_COMMIT)" || { echo "handoff: no commit to name"; exit 1; }
	@test -f $(SIGNOFF_OUT)/report.json || { echo "handoff: no sign-off run in $(SIGNOFF_OUT)"; exit 1; }
	@rm -rf $(HANDOFF_LOGS) $(HANDOFF)/reports $(HANDOFF)/mmr_frontend.* $(HANDOFF)/README.txt
	@mkdir -p $(HANDOFF_LOGS)
	python3 flow/handoff_reports.py --signoff $(SIGNOFF_OUT) --database $(HANDOFF_BUILD)/final.odb --sources signoff/power_sources.toml \
	  --out $(HANDOFF)/reports

	@# liberty per corner, each corner on its own extraction; netlists, abstract and pin order with the slow one
	@for corner in slow typ fast; do \
	  echo "handoff: $$corner corner"; \
	  $(call handoff_session,CORNER=$$corner,flow/handoff.tcl,handoff.$$corner); \
	done

	@# one set of extraction rules, so every corner must have extracted the same parasitics
	@for corner in typ fast; do \
	  cmp -s <(grep -v '^\*DATE' $(HANDOFF_LOGS)/mmr_frontend.slow.spef) <(grep -v '^\*DATE' $(HANDOFF_LOGS)/mmr_frontend.$$corner.spef) \
	    || { echo "handoff: the $$corner parasitics differ from the slow ones"; exit 1; }; \
	done
	@mv $(HANDOFF_LOGS)/mmr_frontend.slow.spef $(HANDOFF)/mmr_frontend.spef
	@rm $(HANDOFF_LOGS)/mmr_frontend.typ.spef $(HANDOFF_LOGS)/mmr_frontend.fast.spef

	python3 flow/handoff_lef.py --abstract $(HANDOFF_LOGS)/mmr_frontend.abstract.lef --port-cells $(HANDOFF_LOGS)/mmr_frontend.port_cells.tsv \
	  --cell-lefs $(HANDOFF_LOGS)/mmr_frontend.cell_lefs.txt \
	  --pins $(HANDOFF)/mmr_frontend.pins.csv --signal-layer Metal4 --supply-layer TopMetal1 --out $(HANDOFF)/mmr_frontend.lef

	@# constraints per mode and corner, each read back and timed against the project's
	@for mode in func shift; do for corner in slow typ fast; do \
	  echo "handoff: $$mode constraints at the $$corner corner"; \
	  $(call handoff_session,MODE=$$mode CORNER=$$corner,flow/handoff_sdc.tcl,sdc.$$mode.$$corner); \
	  $(call handoff_session,MODE=$$mode CORNER=$$corner,flow/handoff_sdc_check.tcl,sdc_check.$$mode.$$corner); \
	  grep '^sdc check:' $(HANDOFF_LOGS)/sdc_check.$$mode.$$corner.log; \
	done; done

	cp $(HANDOFF_BUILD)/final.gds $(HANDOFF)/mmr_frontend.gds

	@# the abstract and every timing view read back
	@$(call handoff_session,,flow/handoff_check.tcl,check)
	@grep '^read-back:' $(HANDOFF_LOGS)/check.log
	python3 flow/handoff_views.py --handoff $(HANDOFF) --signoff $(SIGNOFF_OUT) --database $(HANDOFF_BUILD)/final.odb \
	  --run $(RUN) --commit $(HANDOFF_COMMIT)
