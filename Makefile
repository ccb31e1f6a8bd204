# Ameland-D2D build

include tools/tools.mk
include flow/settings.mk
include model/model.mk
include ci.mk
include verify.mk
include signoff.mk

.DEFAULT_GOAL := all

FLOW_DIR := flow
export FLOW_DIR

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PDN_DIR       := $(BUILD)/pdn
PLACE_DIR     := $(BUILD)/place
CTS_DIR       := $(BUILD)/cts
ROUTE_DIR     := $(BUILD)/route
ECO_DIR       := $(BUILD)/eco
FINAL_DIR     := $(BUILD)/final

SYNTH_OUT     := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_OUT := $(FLOORPLAN_DIR)/$(DESIGN).odb
PDN_OUT       := $(PDN_DIR)/$(DESIGN).odb
PLACE_OUT     := $(PLACE_DIR)/$(DESIGN).odb
CTS_OUT       := $(CTS_DIR)/$(DESIGN).odb
ROUTE_OUT     := $(ROUTE_DIR)/$(DESIGN).odb
ECO_OUT       := $(ECO_DIR)/$(DESIGN).odb
FINAL_OUT     := $(FINAL_DIR)/$(DESIGN).gds

.PHONY: all synth floorplan pdn place cts route eco finish final checks test-checks feed-points check-feed-points clean ir ir-map \
    FORCE
all: place

# A stage is redone only when the content of its inputs changes: each stage's stamp holds the sums of its
# input files and of the settings' values, and is rewritten only when these differ. The previous checkpoint is
# an order-only prerequisite, so that its date alone never starts a stage. The build folder's own path is left
# out of the sums, so that the same build reached by another path is not redone.
define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(1) | sed 's|  $(BUILD)/|  build/|'; printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))') | md5sum; } > $@.new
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
PLACE_INPUTS := $(PDN_OUT) $(SDC_FUNC) flow/place.tcl flow/port_buffers.tcl flow/lane_place.tcl flow/scan_stitch.tcl \
    flow/scan_enable.tcl flow/load.tcl tools/tools.mk
$(PLACE_DIR)/inputs.md5: FORCE | $(PDN_OUT)
	$(call stamp,$(PLACE_INPUTS),$(PLACE_VARIABLES))

$(PLACE_OUT): $(PLACE_DIR)/inputs.md5
	STAGE_INPUT=$(PDN_OUT) STAGE_DIR=$(PLACE_DIR) \
	    $(PNR_RUN) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E '^(scan|place):' $(PLACE_DIR)/place.log
	@cat $(PLACE_DIR)/$(DESIGN).timing.txt

place: $(PLACE_OUT)

# clock trees, hold and setup repair
CTS_INPUTS := $(PLACE_OUT) $(SDC_FUNC) $(SDC_SHIFT) flow/cts.tcl flow/shift_hold.tcl flow/report.tcl flow/hold.tcl flow/load.tcl tools/tools.mk \
    $(PNR_SETUP)
$(CTS_DIR)/inputs.md5: FORCE | $(PLACE_OUT)
	$(call stamp,$(CTS_INPUTS),$(CTS_VARIABLES))

$(CTS_OUT): $(CTS_DIR)/inputs.md5
	STAGE_INPUT=$(PLACE_OUT) STAGE_DIR=$(CTS_DIR) \
	    $(PNR_RUN) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	STAGE_INPUT=$(CTS_OUT) STAGE_DIR=$(CTS_DIR) \
	    $(PNR_RUN) flow/shift_hold.tcl > $(CTS_DIR)/shift_hold.log 2>&1 || { tail -20 $(CTS_DIR)/shift_hold.log; exit 1; }
	@grep -E '^(shift clock|hold):' $(CTS_DIR)/shift_hold.log
	@grep -E '^cts:' $(CTS_DIR)/cts.log
	@cat $(CTS_DIR)/$(DESIGN).clocks.txt $(CTS_DIR)/$(DESIGN).timing.txt

cts: $(CTS_OUT)

# global and detailed routing, fill; every run's overflow and violation count go to the history
ROUTE_INPUTS := $(CTS_OUT) $(SDC_FUNC) flow/route.tcl flow/report.tcl flow/hold.tcl flow/load.tcl tools/tools.mk \
    $(PNR_SETUP)
$(ROUTE_DIR)/inputs.md5: FORCE | $(CTS_OUT)
	$(call stamp,$(ROUTE_INPUTS),$(ROUTE_VARIABLES))

$(ROUTE_OUT): $(ROUTE_DIR)/inputs.md5
	@rm -f $(ROUTE_DIR)/$(DESIGN).route.txt $(ROUTE_OUT) $(ROUTE_DIR)/$(DESIGN).def
	STAGE_INPUT=$(CTS_OUT) STAGE_DIR=$(ROUTE_DIR) \
	    $(PNR_RUN) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1; status=$$?; \
	    { date -u '+run %F %T'; cat $(ROUTE_DIR)/$(DESIGN).route.txt 2>/dev/null; } >> $(ROUTE_DIR)/history.txt; \
	    if [ $$status -ne 0 ]; then tail -20 $(ROUTE_DIR)/route.log; exit 1; fi
	@cat $(ROUTE_DIR)/$(DESIGN).route.txt $(ROUTE_DIR)/$(DESIGN).clocks.txt $(ROUTE_DIR)/$(DESIGN).timing.txt

route: $(ROUTE_OUT)

# ECO on the routed database: a copy of the driver for each clock leaf over the clock pins' slew limit, delay cells
# before the SI pins that still miss hold in the shift mode, then faster threshold voltages in place on the late core
# port registers' clock buffers and on the functional setup paths that still miss
ECO_INPUTS := $(ROUTE_OUT) $(SDC_SHIFT) $(SDC_FUNC) flow/eco_clock.tcl flow/eco.tcl flow/eco_setup.tcl flow/hold.tcl flow/timing.tcl \
    flow/report.tcl flow/load.tcl tools/tools.mk
$(ECO_DIR)/inputs.md5: FORCE | $(ROUTE_OUT)
	$(call stamp,$(ECO_INPUTS),$(ECO_VARIABLES))

$(ECO_OUT): $(ECO_DIR)/inputs.md5
	STAGE_INPUT=$(ROUTE_OUT) STAGE_DIR=$(ECO_DIR) \
	    $(PNR_RUN) flow/eco_clock.tcl > $(ECO_DIR)/eco_clock.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco_clock.log; rm -f $(ECO_OUT); exit 1; }
	STAGE_INPUT=$(ECO_OUT) STAGE_DIR=$(ECO_DIR) \
	    $(PNR_RUN) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; rm -f $(ECO_OUT); exit 1; }
	STAGE_INPUT=$(ECO_OUT) STAGE_DIR=$(ECO_DIR) \
	    $(PNR_RUN) flow/eco_setup.tcl > $(ECO_DIR)/eco_setup.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco_setup.log; rm -f $(ECO_OUT); exit 1; }
	STAGE_INPUT=$(ECO_OUT) STAGE_DIR=$(ECO_DIR) \
	    $(PNR_RUN) flow/timing.tcl > $(ECO_DIR)/timing.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/timing.log; rm -f $(ECO_OUT); exit 1; }
	@grep -E '^hold:' $(ECO_DIR)/eco.log
	@cat $(ECO_DIR)/$(DESIGN).eco_clock.txt $(ECO_DIR)/$(DESIGN).eco.txt $(ECO_DIR)/$(DESIGN).eco_setup.txt $(ECO_DIR)/$(DESIGN).timing.txt

eco: $(ECO_OUT)

# final DEF, netlist, GDS and pictures
FINAL_INPUTS := $(ECO_OUT) flow/finish.tcl flow/gds_merge.py flow/layout_picture.py flow/load.tcl tools/tools.mk
FINAL_VARIABLES := DESIGN KIT_DIR MACRO_MASTERS ROUTE_FILL_CELLS FINAL_GDS_ALLOW_EMPTY FINAL_PIN_DATATYPE \
    FINAL_DRAWN_DATATYPE IMAGE_FILES
FINAL_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACRO_MASTERS),$(KIT_DIR)/lef/$(macro).lef)
FINAL_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_PICTURE := $(if $(filter 1475,$(GRADE)),doc/layout.png,doc/layout_$(GRADE).png)
IMAGE_FILES := $(LAYOUT_PICTURE) $(IMAGE_SMALL_WIDTH) $(FINAL_DIR)/$(DESIGN).png $(IMAGE_LARGE_WIDTH)
$(FINAL_DIR)/inputs.md5: FORCE | $(ECO_OUT)
	$(call stamp,$(FINAL_INPUTS),$(FINAL_VARIABLES))

$(FINAL_OUT): $(FINAL_DIR)/inputs.md5
	STAGE_INPUT=$(ECO_OUT) STAGE_DIR=$(FINAL_DIR) \
	    $(PNR_RUN) flow/finish.tcl > $(FINAL_DIR)/finish.log 2>&1 || { tail -20 $(FINAL_DIR)/finish.log; exit 1; }
	$(LAYOUT_PYTHON) flow/gds_merge.py --def $(FINAL_DIR)/$(DESIGN).def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lef $(FINAL_LEF) --gds $(FINAL_GDS) --allow-empty '$(FINAL_GDS_ALLOW_EMPTY)' \
	    --pin-datatype $(FINAL_PIN_DATATYPE) --drawn-datatype $(FINAL_DRAWN_DATATYPE) --out $@.new \
	    > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	$(LAYOUT_PYTHON) flow/layout_picture.py --def $(FINAL_DIR)/$(DESIGN).def --lef $(filter-out %tech_1x_201209.lef,$(FINAL_LEF)) \
	    --out $(IMAGE_FILES) > $(FINAL_DIR)/image.log 2>&1 || { tail -20 $(FINAL_DIR)/image.log; exit 1; }
	@grep -E '^(finish|gds|picture):' $(FINAL_DIR)/finish.log $(FINAL_DIR)/gds.log $(FINAL_DIR)/image.log
	@mv $@.new $@

finish: $(FINAL_OUT)

final: $(FINAL_OUT)

# the project's own checks on the placed design, and the feed points of the power grid
checks: $(PLACE_OUT)
	$(PYTHON) scripts/check_utilization.py --def $(PLACE_DIR)/$(DESIGN).def --lef-dir $(KIT_DIR)/lef
	$(PYTHON) scripts/check_vt_share.py --def $(PLACE_DIR)/$(DESIGN).def
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/$(DESIGN).def --lef-dir $(KIT_DIR)/lef \
	    --bump-order $(PIN_BUMP_ORDER) --settings flow/settings.mk
	$(PYTHON) scripts/check_scan.py --def $(PLACE_DIR)/$(DESIGN).def --lef-dir $(KIT_DIR)/lef --chains $(SCAN_CHAINS)
	$(PYTHON) scripts/check_feed_points.py --committed $(FEED_POINTS) --written $(PDN_DIR)/$(DESIGN).feed_points.toml

# feed points of sign-off's drop analysis, copied from the power-grid stage; the check fails where they differ
FEED_POINTS := signoff/feed_points.toml
feed-points: $(PDN_OUT)
	cp $(PDN_DIR)/$(DESIGN).feed_points.toml $(FEED_POINTS)

check-feed-points: $(PDN_OUT)
	$(PYTHON) scripts/check_feed_points.py --committed $(FEED_POINTS) --written $(PDN_DIR)/$(DESIGN).feed_points.toml

# each check must fail on its bad case
test-checks:
	$(PYTHON) scripts/test_checks.py --lef-dir $(KIT_DIR)/lef

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PDN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR)

# static drop of each rail at the workload's power, on the placed design or on the grid alone (IR_STAGE=pdn)
IR_DIR := $(BUILD)/ir
ir: $(BUILD)/$(IR_STAGE)/$(DESIGN).odb $(PDN_OUT)
	@mkdir -p $(IR_DIR)
	STAGE_INPUT=$< STAGE_DIR=$(IR_DIR) FEED_POINTS=$(PDN_DIR)/$(DESIGN).feed_points.toml \
	    $(PNR_RUN) flow/ir.tcl > $(IR_DIR)/ir.log 2>&1 || { tail -20 $(IR_DIR)/ir.log; exit 1; }
	@grep -E '^ir:' $(IR_DIR)/ir.log

# drop map of both rails from the last drop analysis, for the run record
IR_MAP_RUN ?= $(IR_STAGE)
ir-map:
	$(PYTHON) scripts/ir_map.py --voltage VDD=$(IR_DIR)/VDD.voltage.csv VSS=$(IR_DIR)/VSS.voltage.csv \
	    --volts $(IR_VOLTS) --scale-pct 1.2 --pixel 1.0 --run '$(IR_MAP_RUN)' --out doc/ir_map.png
