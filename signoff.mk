# Whole sign-off: every level from the committed files to GDS, the sign-off command and the project's own checks

SIGNOFF_OUT := $(BUILD)/signoff/$(GRADE_NAME)
SIGNOFF_FLAGS ?=

.PHONY: signoff

# rebuild, run the whole sign-off, then every own check; fail where either fails
signoff: final
	@mkdir -p $(dir $(SIGNOFF_OUT))
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) | tee $(SIGNOFF_OUT).log
	@status=0; $(MAKE) -k verify checks || status=1; \
	    tail -1 $(SIGNOFF_OUT).log | grep -Eq '^SIGNOFF (PASS|OPEN)' || status=1; \
	    tail -1 $(SIGNOFF_OUT).log; exit $$status

# hand-off views: the routed database, DEF, GDS and netlist, the abstract, timing models and parasitics at each corner
# in a session of its own, and the constraints of both modes with their port budgets resolved; then each view is read
# back. They go to the speed grade's build folder (build/handoff or build/1600/handoff), and HANDOFF_LAYOUT= takes the
# layout that this folder holds without rerunning the flow.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_LAYOUT  ?= final
HANDOFF_MODES   := func shift
HANDOFF_OBSTRUCT := M1 M2 M3 M4 M5 M6 M7 M8
HANDOFF_PLACER  ?= openroad -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_TIMER   ?= sta -no_init -no_splash -exit
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)
HANDOFF_FILES    = $(ECO_OUT) $(FINAL_DIR)/$(DESIGN).def $(FINAL_OUT) $(FINAL_DIR)/$(DESIGN).v
HANDOFF_ENV      = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(ECO_OUT)
HANDOFF_CHECKS  := $(HANDOFF_WORK)/readback.txt

# run one session of the hand-off script with its log in the work folder
define handoff_session
	$(HANDOFF_ENV) $(2) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
endef

.PHONY: handoff test-handoff bump-order-table
handoff: SHELL := /bin/bash
handoff: $(HANDOFF_LAYOUT)
	@for file in $(HANDOFF_FILES); do test -f $$file || { echo "handoff: FAIL, missing $$file"; exit 2; }; done
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)
	@start=$$(date +%s); \
	cp $(ECO_OUT) $(HANDOFF_DIR)/$(DESIGN).odb && cp $(FINAL_DIR)/$(DESIGN).def $(FINAL_OUT) $(FINAL_DIR)/$(DESIGN).v \
	    $(HANDOFF_DIR)/ || exit 1; \
	echo "handoff: routed database, DEF, GDS and netlist from $(ECO_OUT) and $(FINAL_DIR)"; \
	for mode in $(HANDOFF_MODES); do \
	    $(call handoff_session,$$mode.constraints,HANDOFF_STEP=constraints HANDOFF_MODE=$$mode \
	        HANDOFF_SDC_SOURCE=constraints/$(DESIGN)_$$mode.sdc); \
	    $(PYTHON) scripts/handoff_sdc.py --timer-sdc $(HANDOFF_WORK)/$$mode.timer.sdc --netlist $(FINAL_DIR)/$(DESIGN).v \
	        --mode $$mode --source constraints/$(DESIGN)_$$mode.sdc --out $(HANDOFF_DIR)/$(DESIGN)_$$mode.sdc \
	        $$([ $$mode = func ] && echo --views-out $(HANDOFF_WORK)/func.views.sdc) || exit 1; \
	done; \
	for corner in slow fast; do \
	    $(call handoff_session,$$corner,HANDOFF_STEP=corner HANDOFF_CORNER=$$corner \
	        HANDOFF_SDC=$(HANDOFF_WORK)/func.views.sdc); \
	    echo "handoff: $$corner SPEF and Liberty"; \
	done; \
	$(PYTHON) scripts/abstract_lef.py --lef $(HANDOFF_WORK)/abstract.lef --def $(FINAL_DIR)/$(DESIGN).def \
	    --obstruct $(HANDOFF_OBSTRUCT) --out $(HANDOFF_DIR)/$(DESIGN).lef || exit 1; \
	for mode in $(HANDOFF_MODES); do \
	    reference=$(HANDOFF_WORK)/$$mode/$(DESIGN).timing.txt; \
	    [ $$mode = func ] && reference=$(ECO_DIR)/$(DESIGN).timing.txt; \
	    for corners in slow_fast slow fast; do \
	        $(call handoff_session,$$mode.readback.$$corners,HANDOFF_STEP=timing HANDOFF_MODE=$$mode \
	            HANDOFF_CORNERS="$${corners/_/ }" HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN)_$$mode.sdc); \
	        $(PYTHON) scripts/compare_timing.py --label "timing $$mode $${corners/_/ and }" --reference $$reference \
	            --corners $${corners/_/ } --readback $(HANDOFF_WORK)/readback/$$mode.$$corners/$(DESIGN).timing.txt \
	            | tee -a $(HANDOFF_CHECKS); \
	        [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	    done; \
	done; \
	HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_PLACER) scripts/read_views.tcl > $(HANDOFF_WORK)/views_placer.log 2>&1; \
	status=$$?; grep '^views:' $(HANDOFF_WORK)/views_placer.log >> $(HANDOFF_CHECKS); \
	[ $$status -eq 0 ] || { tail -20 $(HANDOFF_WORK)/views_placer.log; exit 1; }; \
	HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_TIMER) scripts/read_views.tcl > $(HANDOFF_WORK)/views_timer.log 2>&1; \
	status=$$?; grep '^views:' $(HANDOFF_WORK)/views_timer.log >> $(HANDOFF_CHECKS); \
	[ $$status -eq 0 ] || { tail -20 $(HANDOFF_WORK)/views_timer.log; exit 1; }; \
	grep -h 'PASS' $(HANDOFF_WORK)/views_placer.log $(HANDOFF_WORK)/views_timer.log; \
	$(HANDOFF_PYTHON) scripts/read_gds.py --gds $(HANDOFF_DIR)/$(DESIGN).gds --top $(DESIGN) \
	    --def $(HANDOFF_DIR)/$(DESIGN).def --pin-datatype $(FINAL_PIN_DATATYPE) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    | tee -a $(HANDOFF_CHECKS) | grep -v '^gds: top'; \
	[ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	$(PYTHON) scripts/check_bump_order.py --def $(HANDOFF_DIR)/$(DESIGN).def --bump-order $(PIN_BUMP_ORDER) \
	    --phy-view views/d2d_phy.v | tee -a $(HANDOFF_CHECKS) | grep -E 'FAIL|PASS'; \
	[ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	echo "handoff: PASS, views built in $(HANDOFF_DIR) and read back in $$(( $$(date +%s) - start )) s"

# the bump order, abstract, hand-off SDC, read-back timing and view read-back checks must fail on their bad cases
test-handoff:
	$(PYTHON) scripts/test_handoff.py --kit-dir $(KIT_DIR)

# the bump order table of the integration notes, from the final DEF of the layout in build/
bump-order-table:
	$(PYTHON) scripts/check_bump_order.py --def $(FINAL_DIR)/$(DESIGN).def --bump-order $(PIN_BUMP_ORDER) \
	    --phy-view views/d2d_phy.v --document doc/integration.rst \
	    --source "the final DEF of flow run $(or $(LAYOUT_RUN),unnamed) (commit $(or $(LAYOUT_COMMIT),not named))"
