# Whole sign-off: every level from the committed files to GDS, the sign-off command and the project's own checks

SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)

.PHONY: signoff

# rebuild, run the whole sign-off, then every own check; fail where either fails
signoff: final
	@mkdir -p $(dir $(SIGNOFF_OUT))
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) | tee $(SIGNOFF_OUT).log
	@status=0; $(MAKE) -k verify checks || status=1; \
	    tail -1 $(SIGNOFF_OUT).log | grep -Eq '^SIGNOFF (PASS|OPEN)' || status=1; \
	    tail -1 $(SIGNOFF_OUT).log; exit $$status

# hand-off views: abstract, timing views at each corner in a session of its own, parasitics, netlist and constraints
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SDC := $(HANDOFF_DIR)/$(DESIGN)_func_views.sdc

.PHONY: handoff
handoff: final
	@mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(HANDOFF_SDC)
	for corner in slow fast; do \
	    STAGE_INPUT=$(ROUTE_OUT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_SDC) \
	        $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	    grep '^handoff:' $(HANDOFF_DIR)/$$corner.log; \
	done
	cp $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).v $(SDC_FUNC) constraints/$(DESIGN)_shift.sdc $(HANDOFF_DIR)/
	@echo "handoff: views in $(HANDOFF_DIR)"
