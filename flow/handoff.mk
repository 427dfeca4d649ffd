.PHONY: handoff

# views for chip integration: gds, lef, liberty and spef per corner, netlist, constraints, pin order
HANDOFF ?= build/handoff
handoff: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	@for corner in slow fast; do \
	  echo "handoff: $$corner"; \
	  $(BACKEND_ENV) CORNER=$$corner OUT=$(HANDOFF) timeout 3600 $(BACKEND_OPENROAD) flow/handoff.tcl > $(BUILD)/logs/handoff.$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/handoff.$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/final.gds $(HANDOFF)/mmr_frontend.gds
	cp constraints/mmr_frontend.func.sdc constraints/mmr_frontend.shift.sdc $(HANDOFF)/
	@ls -l $(HANDOFF)
