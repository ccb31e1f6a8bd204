# Checks of the layout and the netlists: clock trees, lane table, scan shift, four-state reset and equivalence

REPORT_DIR     := $(BUILD)/reports
NETLIST_DIR    := $(BUILD)/netlist
SIM_HOOK       := tools/simulate.sh
VERIFY_THREADS := 4
VERIFY_PNR      = $(call PNR_RUN_THREADS,$(VERIFY_THREADS))
LANE_DOCUMENT   = $(if $(LAYOUT_RUN),doc/lane_table$(if $(filter-out 1475,$(GRADE)),_$(GRADE)).rst,$(REPORT_DIR)/lane_table.rst)
LAYOUT_RUN     ?=
LAYOUT_COMMIT  ?=
SCAN_REPORT    := $(BUILD)/place/$(DESIGN).scan_chains.txt
SYNTH_NETLIST  := $(BUILD)/synth/$(DESIGN).v
SIM_LIBERTY     = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
    $(firstword $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
export REPORT_DIR FLOW_DIR

# Each check takes the last layout that the flow has written when the check starts, routed or else the tree or the
# placement, so that it follows the flow's stages in the same make run; VERIFY_STAGE names one instead. Extraction
# refuses a routed layout with shorts or opens, and EXTRACT_ALLOW_FAULTS=1 extracts it anyway under another name.
LAYOUT_STAGE    = $(or $(VERIFY_STAGE),$(shell for stage in final eco route cts place; do \
    if [ -f $(BUILD)/$$stage/$(DESIGN).odb ]; then echo $$stage; break; fi; done))
LAYOUT_DB       = $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).odb
LAYOUT_SPEF     = $(if $(filter final eco route,$(LAYOUT_STAGE)),$(REPORT_DIR)/$(DESIGN).$(LAYOUT_STAGE)$(if $(filter 1,$(EXTRACT_ALLOW_FAULTS)),.with_faults).spef)
export EXTRACT_ALLOW_FAULTS

# The netlist checks take the final netlist where it is newer than the last database, without its physical cells
FINAL_NETLIST  := $(BUILD)/final/$(DESIGN).v
NETLIST_STAGE   = $(if $(and $(if $(VERIFY_STAGE),,1),$(shell [ -f $(FINAL_NETLIST) ] && [ $(FINAL_NETLIST) -nt $(LAYOUT_DB) ] \
    && echo 1)),final,$(LAYOUT_STAGE))
LAYOUT_NETLIST  = $(NETLIST_DIR)/$(NETLIST_STAGE).v

.PHONY: clock-check lane-table hold-classes path-classes scan-sim shift-proof si-proof fourstate equivalence equivalence-synth test-verify verify

# every check of this file, as make signoff runs them
verify: clock-check lane-table scan-sim shift-proof si-proof fourstate equivalence

# find the last netlist: the final one without taps, fill and decap, or else the last database's, written where it is
# older than its source
define layout_netlist
	@test -n "$(LAYOUT_STAGE)" -a -f "$(LAYOUT_DB)" || { echo "$@: FAIL, no layout database in $(BUILD)"; exit 2; }
	@mkdir -p $(NETLIST_DIR)
	@if [ "$(NETLIST_STAGE)" = final ]; then \
	    echo "$@: the final netlist $(FINAL_NETLIST)"; \
	    if [ ! $(LAYOUT_NETLIST) -nt $(FINAL_NETLIST) ]; then \
	        $(PYTHON) scripts/netlist_strip_physical.py $(FINAL_NETLIST) $(LAYOUT_NETLIST) || exit 1; \
	    fi; \
	else \
	    echo "$@: the netlist of the $(LAYOUT_STAGE) database $(LAYOUT_DB)"; \
	    if [ ! $(LAYOUT_NETLIST) -nt $(LAYOUT_DB) ]; then \
	        NETLIST_INPUT=$(LAYOUT_DB) NETLIST_OUTPUT=$(LAYOUT_NETLIST) $(VERIFY_PNR) scripts/write_netlist.tcl \
	            > $(NETLIST_DIR)/$(LAYOUT_STAGE).log 2>&1 || { tail -20 $(NETLIST_DIR)/$(LAYOUT_STAGE).log; exit 1; }; \
	        grep '^netlist:' $(NETLIST_DIR)/$(LAYOUT_STAGE).log; \
	    fi; \
	fi
endef

# find the layout, and extract a routed one's parasitics where they are older than the database; the kit has one set
# of rules for every corner
define layout_parasitics
	@test -n "$(LAYOUT_STAGE)" -a -f "$(LAYOUT_DB)" || { echo "$@: FAIL, no layout database in $(BUILD)"; exit 2; }
	@echo "$@: the $(LAYOUT_STAGE) database $(LAYOUT_DB)"
	@mkdir -p $(REPORT_DIR)
	@if [ -n "$(LAYOUT_SPEF)" ] && [ ! $(LAYOUT_SPEF) -nt $(LAYOUT_DB) ]; then \
	    EXTRACT_INPUT=$(LAYOUT_DB) EXTRACT_OUTPUT=$(LAYOUT_SPEF) $(VERIFY_PNR) scripts/extract.tcl \
	        > $(REPORT_DIR)/extract.$(LAYOUT_STAGE).log 2>&1 || { tail -20 $(REPORT_DIR)/extract.$(LAYOUT_STAGE).log; exit 1; }; \
	    grep '^extract:' $(REPORT_DIR)/extract.$(LAYOUT_STAGE).log; \
	fi
endef

# clock trees: insertion, skew, slew, and the fill window of the speed grade, one corner per session; the tables and
# logs go to CLOCK_REPORT_DIR, so that a test can keep them apart from the layout's
CLOCK_REPORT_DIR ?= $(REPORT_DIR)
clock-check:
	$(layout_parasitics)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@for corner in slow fast; do \
	    echo "clock-check: $$corner corner"; \
	    REPORT_DIR=$(CLOCK_REPORT_DIR) CLOCK_CORNER=$$corner CLOCK_DB=$(LAYOUT_DB) CLOCK_STAGE=$(LAYOUT_STAGE) \
	        CLOCK_SPEF=$(LAYOUT_SPEF) $(VERIFY_PNR) scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/clock_check.$$corner.log 2>&1 \
	        || { tail -20 $(CLOCK_REPORT_DIR)/clock_check.$$corner.log; exit 1; }; \
	    grep '^clock:' $(CLOCK_REPORT_DIR)/clock_check.$$corner.log; \
	done
	REPORT_DIR=$(CLOCK_REPORT_DIR) tclsh scripts/clock_report.tcl

# lane margins and skew at both corners; the table is written even where a lane is outside its budget, and names the
# flow run and commit of the layout given as LAYOUT_RUN and LAYOUT_COMMIT. Only a named run replaces the committed
# table of its speed grade in doc/ (lane_table.rst, or lane_table_1600.rst at 1.6 GHz); otherwise it goes to the
# reports folder.
lane-table:
	$(layout_parasitics)
	@for corner in slow fast; do \
	    echo "lane-table: $$corner corner"; \
	    LANE_CORNER=$$corner LANE_DB=$(LAYOUT_DB) LANE_STAGE=$(LAYOUT_STAGE) LANE_SPEF=$(LAYOUT_SPEF) \
	        $(VERIFY_PNR) scripts/lane_table.tcl > $(REPORT_DIR)/lane_table.$$corner.log 2>&1 \
	        || { tail -20 $(REPORT_DIR)/lane_table.$$corner.log; exit 1; }; \
	    grep '^lane:' $(REPORT_DIR)/lane_table.$$corner.log; \
	done
	LANE_DOCUMENT=$(LANE_DOCUMENT) LANE_RUN="$(LAYOUT_RUN)" LANE_COMMIT="$(LAYOUT_COMMIT)" tclsh scripts/lane_table.tcl

# count the hold delay cells of the last layout, or of HOLD_DB, by what they repair
HOLD_DB    ?= $(LAYOUT_DB)
HOLD_TABLE ?= $(REPORT_DIR)/hold_classes.$(LAYOUT_STAGE).txt
hold-classes:
	@test -f "$(HOLD_DB)" || { echo "$@: FAIL, no layout database $(HOLD_DB)"; exit 2; }
	@mkdir -p $(REPORT_DIR) $(dir $(HOLD_TABLE))
	HOLD_DB=$(HOLD_DB) HOLD_OUTPUT=$(HOLD_TABLE) $(VERIFY_PNR) scripts/hold_classes.tcl \
	    > $(HOLD_TABLE:.txt=.log) 2>&1 || { tail -20 $(HOLD_TABLE:.txt=.log); exit 1; }
	@cat $(HOLD_TABLE)

# failing and nearly failing core_clk ends of the last layout at SS by class, with the hold repair's delay on the
# worst paths of each class
CLASS_SLACK ?= 0
CLASS_TABLE ?= $(REPORT_DIR)/path_classes.$(LAYOUT_STAGE).$(CLASS_SLACK).txt
path-classes:
	$(layout_parasitics)
	CLASS_DB=$(LAYOUT_DB) CLASS_STAGE=$(LAYOUT_STAGE) CLASS_SPEF=$(LAYOUT_SPEF) CLASS_SLACK=$(CLASS_SLACK) \
	    CLASS_OUTPUT=$(CLASS_TABLE) CLASS_DETAIL=$(CLASS_TABLE:.txt=.paths.txt) $(VERIFY_PNR) scripts/path_classes.tcl \
	    > $(CLASS_TABLE:.txt=.log) 2>&1 || { tail -20 $(CLASS_TABLE:.txt=.log); exit 1; }
	@grep '^classes:' $(CLASS_TABLE:.txt=.log)
	@cat $(CLASS_TABLE) $(CLASS_TABLE:.txt=.paths.txt)

# shift a pattern through every chain of the last netlist
scan-sim:
	$(layout_netlist)
	SIM_THREADS=$(VERIFY_THREADS) $(PYTHON) scripts/scan_sim.py --netlist $(LAYOUT_NETLIST) \
	    --chains-report $(SCAN_REPORT) --chains $(SCAN_CHAINS) --liberty $(SIM_LIBERTY) \
	    --work $(BUILD)/scan_sim/$(NETLIST_STAGE) --simulate $(SIM_HOOK)

# the shift mode's hold exceptions on the last netlist: no output of their flops, nor of the link resets' registers,
# reaches an SI, SE, clock or asynchronous pin of a shifting register
SDC_SHIFT           ?= constraints/ameland_d2d_shift.sdc
SHIFT_PROOF_RESETS  := u_link.link_wr_rst_n* u_link.link_rd_rst_n*
SHIFT_PROOF_EXTRA   ?=
SHIFT_PROOF_NETLIST ?=
SHIFT_PROOF_LOG     ?= $(REPORT_DIR)/shift_proof.log
shift-proof:
	$(layout_netlist)
	@mkdir -p $(dir $(SHIFT_PROOF_LOG))
	@PROOF_NETLIST=$(or $(SHIFT_PROOF_NETLIST),$(LAYOUT_NETLIST)) PROOF_SDC=$(SDC_SHIFT) PROOF_EXTRA_SDC=$(SHIFT_PROOF_EXTRA) \
	    PROOF_RESETS="$(SHIFT_PROOF_RESETS)" $(VERIFY_PNR) scripts/shift_proof.tcl > $(SHIFT_PROOF_LOG) 2>&1 \
	    || { grep '^shift-proof:' $(SHIFT_PROOF_LOG); tail -3 $(SHIFT_PROOF_LOG); exit 1; }
	@grep '^shift-proof:' $(SHIFT_PROOF_LOG)
	@grep -q '^shift-proof: PASS' $(SHIFT_PROOF_LOG)

# the functional mode's hold exceptions inside the design on the last netlist: each ends on, or reaches only, SI pins
# of scan flops whose SE is held at 0
SDC_FUNC         ?= constraints/ameland_d2d_func.sdc
SI_PROOF_EXTRA   ?=
SI_PROOF_NETLIST ?=
SI_PROOF_LOG     ?= $(REPORT_DIR)/si_proof.log
si-proof:
	$(layout_netlist)
	@mkdir -p $(dir $(SI_PROOF_LOG))
	@PROOF_NETLIST=$(or $(SI_PROOF_NETLIST),$(LAYOUT_NETLIST)) PROOF_SDC=$(SDC_FUNC) PROOF_EXTRA_SDC=$(SI_PROOF_EXTRA) \
	    $(VERIFY_PNR) scripts/si_proof.tcl > $(SI_PROOF_LOG) 2>&1 \
	    || { grep '^si-proof:' $(SI_PROOF_LOG); tail -3 $(SI_PROOF_LOG); exit 1; }
	@grep '^si-proof:' $(SI_PROOF_LOG)
	@grep -q '^si-proof: PASS' $(SI_PROOF_LOG)

# no control output unknown after the minimum reset lengths, on the RTL from unknown state
FOURSTATE_DIR ?= $(BUILD)/fourstate
FOURSTATE_RTL ?= $(SYNTH_RTL)
fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	$(PYTHON) scripts/liberty_models.py --liberty $(SIM_LIBERTY) --netlist $(FOURSTATE_RTL) \
	    --own tests/models/clock_gate.v --output $(FOURSTATE_DIR)/cell_models.v
	@printf '%s\n' $(FOURSTATE_DIR)/cell_models.v tests/models/clock_gate.v $(wildcard rtl/macros/*.v) \
	    $(FOURSTATE_RTL) tests/fourstate_tb.sv > $(FOURSTATE_DIR)/files.f
	SIM_THREADS=$(VERIFY_THREADS) $(SIM_HOOK) $(FOURSTATE_DIR)/files.f fourstate_tb $(FOURSTATE_DIR)/sim.log \
	    || { grep -E '^(fourstate:|FOURSTATE)' $(FOURSTATE_DIR)/sim.log; tail -5 $(FOURSTATE_DIR)/sim.log; exit 1; }
	@grep -E '^(fourstate:|FOURSTATE)' $(FOURSTATE_DIR)/sim.log
	@grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/sim.log

# the last netlist of the flow against the RTL, and the synthesized one
equivalence:
	$(layout_netlist)
	EQUIV_THREADS=$(VERIFY_THREADS) $(EQUIV_HOOK) $(NETLIST_STAGE) $(LAYOUT_NETLIST)

equivalence-synth:
	@test -f $(SYNTH_NETLIST) || { echo "equivalence-synth: FAIL, missing $(SYNTH_NETLIST)"; exit 2; }
	EQUIV_THREADS=$(VERIFY_THREADS) $(EQUIV_HOOK) synth $(SYNTH_NETLIST)

# each check must fail on its bad input
test-verify:
	$(layout_netlist)
	SIM_THREADS=$(VERIFY_THREADS) EQUIV_THREADS=$(VERIFY_THREADS) $(PYTHON) scripts/test_verify.py \
	    --netlist $(LAYOUT_NETLIST) --synth-netlist $(SYNTH_NETLIST) --chains-report $(SCAN_REPORT) \
	    --liberty $(SIM_LIBERTY) --simulate $(SIM_HOOK) --equivalence $(EQUIV_HOOK) --work $(BUILD)/test_verify \
	    $(if $(TEST_VERIFY_ONLY),--only "$(TEST_VERIFY_ONLY)")
