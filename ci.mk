# Continuous integration targets

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
SIGNOFF_JOBS   ?= 4
CI_DIR         := $(BUILD)/ci

.PHONY: ci ci-function ci-function-1475 ci-function-1600 ci-layout-1600 ci-early ci-flow test-route-gate

# run every check that CI holds a landing to: the function group of both speed grades beside the 1.6 GHz grade's
# layout with its gates, then the checks' own bad cases. Each part is a make of its own at one job, so that the
# layout's checks start only once its flow has ended
CI_JOBS ?= 3
ci:
	$(MAKE) -j 3 ci-function-1475 ci-function-1600 ci-layout-1600
	$(MAKE) -j 1 test-checks test-route-gate test-handoff
	@echo "ci: all steps passed"

ci-function-1475 ci-function-1600: ci-function-%:
	$(MAKE) -j 1 GRADE=$* SIGNOFF_JOBS=$(CI_JOBS) ci-function

ci-layout-1600: ci-layout-%:
	$(MAKE) -j 1 GRADE=$* ci-flow ci-early checks equivalence handoff

# lock, testbench, coverage and mutants; an open item passes only when signoff/pending lists it
ci-function:
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function \
	    | tee $(CI_DIR)/function.log
	@tail -1 $(CI_DIR)/function.log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' || { echo "ci: function checks failed"; exit 1; }

# the flow at full size through detailed routing and the ECO, which fixes the last violations on the routed
# database; router violations and negative slack after it must be pending
ci-flow: final
	$(PYTHON) scripts/check_route_gate.py --route $(ROUTE_DIR)/$(DESIGN).route.txt \
	    --timing $(ECO_DIR)/$(DESIGN).timing.txt --pending signoff/pending \
	    --drc $(ECO_DIR)/$(DESIGN).drc.rpt --drc-later --def $(FINAL_DIR)/$(DESIGN).def

# the route gate must fail on router violations that the pending list does not name
test-route-gate:
	@mkdir -p $(CI_DIR)
	@$(PYTHON) scripts/check_route_gate.py --route tests/cases/route_gate_violations.route.txt \
	    --timing tests/cases/route_gate.timing.txt --pending tests/cases/route_gate_no_routing.pending \
	    > $(CI_DIR)/route_gate_bad.log 2>&1; status=$$?; cat $(CI_DIR)/route_gate_bad.log; \
	    if [ $$status -eq 1 ] && grep -q 'has no route_markers row' $(CI_DIR)/route_gate_bad.log; then \
	    echo "test-route-gate: the gate failed its bad case, as it must"; \
	    else echo "test-route-gate: FAIL, the gate did not fail its bad case for its violations"; exit 1; fi
	@$(PYTHON) scripts/check_route_gate.py --route tests/cases/route_gate_stray.route.txt \
	    --timing tests/cases/route_gate.timing.txt --pending tests/cases/route_gate_stray.pending \
	    --drc tests/cases/route_gate_stray.drc.rpt --def tests/cases/route_gate_stray.def \
	    > $(CI_DIR)/route_gate_stray.log 2>&1; status=$$?; cat $(CI_DIR)/route_gate_stray.log; \
	    if [ $$status -eq 1 ] && grep -q 'away from the notch edges' $(CI_DIR)/route_gate_stray.log; then \
	    echo "test-route-gate: the gate failed its bad case for a marker away from the notch, as it must"; \
	    else echo "test-route-gate: FAIL, the gate did not fail its bad case for a marker away from the notch"; exit 1; fi

# constraints and taps on the placed design
ci-early: place
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACE_DIR)/$(DESIGN).def --out $(CI_DIR)/early \
	    | tee $(CI_DIR)/early.log
	@tail -1 $(CI_DIR)/early.log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' || { echo "ci: early checks failed"; exit 1; }
