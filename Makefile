# Ameland-D2D build

include tools/tools.mk
include flow/settings.mk

FLOW_DIR := flow
export FLOW_DIR

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PDN_DIR       := $(BUILD)/pdn
PLACE_DIR     := $(BUILD)/place

SYNTH_OUT     := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_OUT := $(FLOORPLAN_DIR)/$(DESIGN).odb
PDN_OUT       := $(PDN_DIR)/$(DESIGN).odb
PLACE_OUT     := $(PLACE_DIR)/$(DESIGN).odb

.PHONY: all synth floorplan pdn place checks test-checks clean FORCE
all: place

# A stage is redone only when the content of its inputs changes: each stage's stamp holds the sums of its
# input files and of the settings' values, and is rewritten only when these differ. The previous checkpoint is
# an order-only prerequisite, so that its date alone never starts a stage.
define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(1); printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))') | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# synthesis
SYNTH_INPUTS := $(SYNTH_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk
$(SYNTH_DIR)/inputs.md5: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VARIABLES))

$(SYNTH_OUT): $(SYNTH_DIR)/inputs.md5
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_RTL="$(SYNTH_RTL)" SYNTH_SDC=$(SDC_FUNC) \
	    $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|area|registers) ' $(SYNTH_DIR)/$(DESIGN).results.txt

synth: $(SYNTH_OUT)

# floorplan, pins, taps and scan flops
FLOORPLAN_INPUTS := $(SYNTH_OUT) $(SDC_FUNC) $(PIN_BUMP_ORDER) flow/floorplan.tcl flow/pins.tcl \
    flow/scan_replace.tcl flow/load.tcl tools/tools.mk
$(FLOORPLAN_DIR)/inputs.md5: FORCE | $(SYNTH_OUT)
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_VARIABLES))

$(FLOORPLAN_OUT): $(FLOORPLAN_DIR)/inputs.md5
	STAGE_INPUT=$(SYNTH_OUT) STAGE_DIR=$(FLOORPLAN_DIR) \
	    $(PNR_RUN) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -E '^(floorplan|scan):' $(FLOORPLAN_DIR)/floorplan.log

floorplan: $(FLOORPLAN_OUT)

# power grid
PDN_INPUTS := $(FLOORPLAN_OUT) $(SDC_FUNC) flow/pdn.tcl flow/load.tcl tools/tools.mk
$(PDN_DIR)/inputs.md5: FORCE | $(FLOORPLAN_OUT)
	$(call stamp,$(PDN_INPUTS),$(PDN_VARIABLES))

$(PDN_OUT): $(PDN_DIR)/inputs.md5
	STAGE_INPUT=$(FLOORPLAN_OUT) STAGE_DIR=$(PDN_DIR) \
	    $(PNR_RUN) flow/pdn.tcl > $(PDN_DIR)/pdn.log 2>&1 || { tail -20 $(PDN_DIR)/pdn.log; exit 1; }
	@grep -E '^pdn:' $(PDN_DIR)/pdn.log

pdn: $(PDN_OUT)

# placement, scan stitching and repair
PLACE_INPUTS := $(PDN_OUT) $(SDC_FUNC) flow/place.tcl flow/scan_stitch.tcl flow/load.tcl tools/tools.mk
$(PLACE_DIR)/inputs.md5: FORCE | $(PDN_OUT)
	$(call stamp,$(PLACE_INPUTS),$(PLACE_VARIABLES))

$(PLACE_OUT): $(PLACE_DIR)/inputs.md5
	STAGE_INPUT=$(PDN_OUT) STAGE_DIR=$(PLACE_DIR) \
	    $(PNR_RUN) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E '^scan:' $(PLACE_DIR)/place.log
	@cat $(PLACE_DIR)/$(DESIGN).timing.txt

place: $(PLACE_OUT)

# the project's own checks on the placed design
checks: $(PLACE_OUT)
	$(PYTHON) scripts/check_utilization.py --def $(PLACE_DIR)/$(DESIGN).def --lef-dir $(KIT_DIR)/lef
	$(PYTHON) scripts/check_vt_share.py --def $(PLACE_DIR)/$(DESIGN).def
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/$(DESIGN).def --lef-dir $(KIT_DIR)/lef \
	    --bump-order $(PIN_BUMP_ORDER) --settings flow/settings.mk
	$(PYTHON) scripts/check_scan.py --def $(PLACE_DIR)/$(DESIGN).def --lef-dir $(KIT_DIR)/lef --chains $(SCAN_CHAINS)

# each check must fail on its bad case
test-checks:
	$(PYTHON) scripts/test_checks.py --lef-dir $(KIT_DIR)/lef

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PDN_DIR) $(PLACE_DIR)
