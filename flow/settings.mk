# Flow settings by stage

# design and kit
DESIGN        := ameland_d2d
FLOW_HOME     ?= /opt/orfs/flow
KIT_DIR       ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR   := $(KIT_DIR)/lib/NLDM
MACRO_MASTERS := fakeregfile_64x64 fakeram7_64x28
THREADS       := 8
PYTHON        ?= python3

# speed grade: the grade sets the core clock's period in the constraints (1475 for 677.9 ps, 1600 for 625.0 ps), and
# each grade has its own sign-off configuration and build folder
GRADE      ?= 1475
CORE_GRADE := $(GRADE)
GRADE_NAME := $(if $(filter 1475,$(GRADE)),$(DESIGN),$(DESIGN)_$(GRADE))
BUILD      := $(if $(filter 1475,$(GRADE)),build,build/$(GRADE))
$(if $(filter 1475 1600,$(GRADE)),,$(error GRADE is 1475 or 1600, not $(GRADE)))

# synthesis
SYNTH_RTL      ?= $(sort $(wildcard rtl/*.v))
SDC_FUNC       ?= constraints/ameland_d2d_func.sdc
SDC_SHIFT      ?= constraints/ameland_d2d_shift.sdc
SDC_HELPER_DIR ?= /opt/signoff

# floorplan: size, rows and taps
FP_SITE             := asap7sc7p5t
FP_UTILIZATION      := 0.63
# the outline frozen with the RTL: the square box that the utilization above gave the netlists of releases 1.0 and 1.1
FP_OUTLINE_SIDE     := 217.62
FP_CORE_MARGIN      := 1.08
FP_TAP_CELL         := TAPCELL_ASAP7_75t_L
FP_TAP_DISTANCE     := 25
FP_MACRO_HALO       := 1.0
FP_SLOT_WIDTH       := 0.5
FP_SLOT_LAYERS      := M1 M2 M3
FP_LANE_BAND        := 15
FP_CELL_CHANNEL     := 16
ROUTE_SIGNAL_LAYERS := M2-M7
ROUTE_CLOCK_LAYERS  := M4-M7
SCAN_TWINS          := DFFHQN:SDFH DFFLQN:SDFL

# floorplan: macros by module and function, as patterns on instance names
FP_MACROS_WCB0  ?= ^link\[0\]\.u_wcb\.data
FP_MACROS_MASK0 ?= ^link\[0\]\.u_wcb\.u_mask_ram
FP_MACROS_RB0   ?= ^link\[0\]\.u_return_buffer\.data
FP_MACROS_META0 ?= ^link\[0\]\.u_miss\.
FP_MACROS_WCB1  ?= ^link\[1\]\.u_wcb\.data
FP_MACROS_MASK1 ?= ^link\[1\]\.u_wcb\.u_mask_ram
FP_MACROS_RB1   ?= ^link\[1\]\.u_return_buffer\.data
FP_MACROS_META1 ?= ^link\[1\]\.u_miss\.

# floorplan: each module's toggles, synchronizers and pick registers fenced beside its return buffer; the awaited flags,
# which only feed the unpacker, stay outside
FP_FENCE_SYNC0   ?= ^(link\[0\]\.u_unpacker\.fill_toggle|u_return\.part\[0\]\.(?!awaited_flags))
FP_FENCE_SYNC1   ?= ^(link\[1\]\.u_unpacker\.fill_toggle|u_return\.part\[1\]\.(?!awaited_flags))
FP_FENCE_DENSITY := 0.5
# a strip free of cells inside module 1's fence along its west edge, over the core's M5 pair 0.4 um inside it
FP_FENCE_SYNC1_STRIP := 1.0

# floorplan: pins
PIN_BUMP_ORDER             := views/bump_order.csv
PIN_CORNER_CLEARANCE       := 2.0
PIN_LAYERS_VERTICAL_EDGE   := M4 M6
PIN_LAYERS_HORIZONTAL_EDGE := M5 M7

# power grid: M8 and M9 straps of both rails interleaved at the widest M8 that the LEF allows and its wide-wire
# spacing, wide M5 straps over the macros and M6 straps over the short ones, and the pitch per rail at which
# the die grid's straps cross M9
PDN_TOP_WIDTH      := 2.0
PDN_TOP_SPACING    := 1.0
PDN_TOP_PITCH      := 6.0
PDN_TOP_OFFSET     := 1.0
PDN_MACRO_WIDTH    := 0.312
PDN_MACRO_SPACING  := 1.038
PDN_MACRO_PITCH    := 2.7
PDN_SHORT_M6_PITCH := 2.7
PDN_FEED_PITCH     := 12

# static drop: the kit's sheet and cut resistances in ohms, the cells at the workload's total of run full2
# (clock, sequential and combinational), and each macro clock pin at the highest duty of its port's enable
IR_STAGE      ?= place
IR_VOLTS      := 0.7
IR_CELL_MW    := 56.2
IR_MACRO_DUTY := wclk 0.28 rclk 0.30 clk 0.38
IR_LIMITS     := signoff/ameland_d2d.limits.toml
IR_LAYER_OHMS := M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 \
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401

# placement and scan
PLACE_DENSITY      := 0.66
PLACE_SETUP_MARGIN := 0
PLACE_LANE_INSET   := 2.0
PLACE_LANE_BUFFER  := BUFx2_ASAP7_75t_R
PLACE_DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL \
    SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
PLACE_PORT_BUFFER  := BUFx4_ASAP7_75t_SL
SCAN_CHAINS        := 16
SCAN_LOCKUP_CELL   := DLLx1_ASAP7_75t_L
SCAN_BUFFER_CELL   := BUFx4_ASAP7_75t_L
SCAN_ENABLE_PORT   := scan_en
SCAN_IN_PORT       := scan_in
SCAN_OUT_PORT      := scan_out

# scan enable tree: at most this many loads a buffer, leaf clusters within this width plus height in um, each level
# twice as wide, a repeater at every reach in um of a longer wire, and a buffer's strength chosen so that each unit of
# it (BUFx4 has four) drives this many fF
SCAN_ENABLE_FANOUT  := 24
SCAN_ENABLE_SPAN    := 30
SCAN_ENABLE_REACH   := 40
SCAN_ENABLE_LOAD    := 5
SCAN_ENABLE_BUFFERS := BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# clock trees: roots at the clock pins, LVT buffers, wires priced on M5; delay cells for hold alone
CTS_ROOT_PORTS     := core_clk tx_clk rx0_clk rx1_clk ring_clk
CTS_FORWARD_PORTS  := tx0_fwd_clk tx1_fwd_clk
# buffers ahead of each forwarded-clock inverter, for the lane registers' clock to output
CTS_FORWARD_STAGES := 2
CTS_WIRE_LAYER     := M5
CTS_BUFFERS        := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER    := BUFx16f_ASAP7_75t_L
CTS_MAX_SKEW       := 40
CTS_MAX_SLEW       := 60
CTS_SETUP_MARGIN   := 0
CTS_HOLD_MARGIN    := 10
# setup slack that a path keeps before the hold repair's cells on it are moved to branches with slack to spare, and
# the cells that then trim hold, slowest first
CTS_HOLD_SETUP_MARGIN := 25
HOLD_TRIM_CELLS       := HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
SHIFT_HOLD_MARGIN  := 10
ECO_SHIFT_HOLD_MARGIN := 5
# the deck's least corner-to-corner space between two V1 cuts (um), which the router holds only between nets: the
# ECO routes again each net whose own cuts stand closer
ECO_CUT_VIA     := VIA12
ECO_CUT_SPACING := 0.023
# functional setup ECO: the paths under this setup slack get faster threshold voltages in place, where hold keeps
# this margin, since sign-off read the worst hold at FF 4.8 ps under the route stage's on run study1600
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN  := 10
# the mode ports, constant in both modes, whose nets the ECO holds under the slew limit less this margin at SS; the
# flow's extracted wires read these nets' slew 20 ps over sign-off's on flow runs 29 and 1600-1
ECO_SLEW_PORTS  := scan_mode scan_en
ECO_SLEW_MARGIN := 10
# the clock pins' slew limit at TT that sign-off holds the registers to on this kit; the ECO splits each leaf that
# drives a register's clock pin over it less the margin, since the flow's extraction read the worst pin 5.9 ps under
# sign-off's on flow run 1600-2 (74.0 against 79.9 ps, run rel-1600) and 1.4 ps over on flow run 30. A split moves
# its sinks' clock earlier: with a margin of 10 ps the 1.475 GHz layout's leaf at 51.5 ps was split too and its
# return-pick registers lost 3 ps of setup, so the margin covers the offset seen and no more
CLOCK_SLEW_LIMIT      := 60
ECO_CLOCK_SLEW_MARGIN := 8
# the core port registers' clock arrivals stay within this share of the core period of their mean at SS and FF, as
# sign-off holds them, less a margin, since the flow read the late register 0.9 ps over sign-off at SS and 3.6 ps at
# FF on flow run 30
ECO_PORT_SKEW_CLOCK  := core_clk
ECO_PORT_SKEW_SHARE  := 0.05
ECO_PORT_SKEW_MARGIN := 5
CTS_HOLD_CELLS     := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# the repeaters of scan_clk on its way to the root muxes, which only the shift mode times
SHIFT_CLOCK_INVERTER := INVx8_ASAP7_75t_L
SHIFT_CLOCK_BUFFER   := BUFx12f_ASAP7_75t_L
CTS_HOLD_CROSSINGS := core_clk:ring_clk
CTS_HOLD_FREE_INPUTS := rx0_data* rx1_data*
TOGGLE_REGISTER    := link\[%d\].u_unpacker.fill_toggle\[%d\]*
TOGGLE_SYNC        := u_return.part\[%d\].u_toggle_sync.bits\[%d\].u_first

# routing: stop before detailed routing where setup at global route misses by over 150 ps, since it read about
# 50 ps worse there than on the extracted wires; fill the rows of each threshold voltage with its own fill cells
ROUTE_STOP_SLACK   := -150
ROUTE_SETUP_MARGIN := 0
ROUTE_HOLD_MARGIN  := 15
ROUTE_HOLD_SETUP_MARGIN := 15
ROUTE_TIME_LIMIT   := 5400
ROUTE_FILL_CELLS   := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# final views: black boxes for the macros, which have no layout, and the pin and drawn datatypes of the kit
FINAL_GDS_ALLOW_EMPTY := fake.*
FINAL_PIN_DATATYPE    := 251
FINAL_DRAWN_DATATYPE  := 0
IMAGE_SMALL_WIDTH     := 800
IMAGE_LARGE_WIDTH     := 2400

# settings whose values each stage's stamp holds; ROUTE_STOP_SLACK only gates a stage and changes no result
export ROUTE_STOP_SLACK
SYNTH_VARIABLES := DESIGN CORE_GRADE KIT_DIR MACRO_MASTERS SYNTH_RTL SDC_FUNC SDC_HELPER_DIR
FLOORPLAN_VARIABLES := DESIGN CORE_GRADE KIT_DIR MACRO_MASTERS SDC_FUNC FP_SITE FP_UTILIZATION FP_OUTLINE_SIDE FP_CORE_MARGIN FP_TAP_CELL \
    FP_TAP_DISTANCE FP_MACRO_HALO FP_SLOT_WIDTH FP_SLOT_LAYERS FP_LANE_BAND FP_CELL_CHANNEL ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS SCAN_TWINS \
    FP_MACROS_WCB0 FP_MACROS_MASK0 FP_MACROS_RB0 FP_MACROS_META0 FP_MACROS_WCB1 FP_MACROS_MASK1 FP_MACROS_RB1 \
    FP_MACROS_META1 FP_FENCE_SYNC0 FP_FENCE_SYNC1 FP_FENCE_DENSITY FP_FENCE_SYNC1_STRIP PIN_BUMP_ORDER PIN_CORNER_CLEARANCE PIN_LAYERS_VERTICAL_EDGE PIN_LAYERS_HORIZONTAL_EDGE
PDN_VARIABLES := DESIGN CORE_GRADE KIT_DIR MACRO_MASTERS SDC_FUNC FP_MACRO_HALO PDN_TOP_WIDTH PDN_TOP_SPACING PDN_TOP_PITCH \
    PDN_TOP_OFFSET PDN_MACRO_WIDTH PDN_MACRO_SPACING PDN_MACRO_PITCH PDN_SHORT_M6_PITCH PDN_FEED_PITCH
PLACE_VARIABLES := DESIGN CORE_GRADE KIT_DIR MACRO_MASTERS SDC_FUNC SCAN_TWINS PLACE_DENSITY PLACE_SETUP_MARGIN PLACE_DONT_USE \
    PLACE_LANE_INSET PLACE_LANE_BUFFER FP_CORE_MARGIN PLACE_PORT_BUFFER CTS_ROOT_PORTS CTS_FORWARD_PORTS \
    TOGGLE_REGISTER TOGGLE_SYNC \
    SCAN_CHAINS SCAN_LOCKUP_CELL SCAN_BUFFER_CELL SCAN_ENABLE_PORT SCAN_IN_PORT SCAN_OUT_PORT \
    SCAN_ENABLE_FANOUT SCAN_ENABLE_SPAN SCAN_ENABLE_REACH SCAN_ENABLE_LOAD SCAN_ENABLE_BUFFERS
CTS_VARIABLES := DESIGN CORE_GRADE KIT_DIR MACRO_MASTERS SDC_FUNC SDC_SHIFT SHIFT_HOLD_MARGIN SHIFT_CLOCK_INVERTER SHIFT_CLOCK_BUFFER PLACE_DONT_USE CTS_ROOT_PORTS CTS_FORWARD_PORTS CTS_FORWARD_STAGES CTS_WIRE_LAYER \
    CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW CTS_SETUP_MARGIN CTS_HOLD_MARGIN CTS_HOLD_SETUP_MARGIN HOLD_TRIM_CELLS CTS_HOLD_CELLS \
    CTS_HOLD_CROSSINGS CTS_HOLD_FREE_INPUTS TOGGLE_REGISTER TOGGLE_SYNC
IR_VARIABLES := DESIGN CORE_GRADE KIT_DIR MACRO_MASTERS SDC_FUNC FP_TAP_CELL IR_VOLTS IR_CELL_MW IR_MACRO_DUTY IR_LIMITS \
    IR_LAYER_OHMS
ECO_VARIABLES := DESIGN CORE_GRADE KIT_DIR MACRO_MASTERS SDC_FUNC SDC_SHIFT PLACE_DONT_USE CTS_HOLD_CELLS ECO_SHIFT_HOLD_MARGIN \
    ECO_CUT_VIA ECO_CUT_SPACING \
    ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_PORTS ECO_SLEW_MARGIN CLOCK_SLEW_LIMIT ECO_CLOCK_SLEW_MARGIN \
    ECO_PORT_SKEW_CLOCK ECO_PORT_SKEW_SHARE ECO_PORT_SKEW_MARGIN ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS ROUTE_FILL_CELLS
ROUTE_VARIABLES := DESIGN CORE_GRADE KIT_DIR MACRO_MASTERS SDC_FUNC PLACE_DONT_USE CTS_WIRE_LAYER CTS_HOLD_CELLS \
    CTS_HOLD_CROSSINGS CTS_HOLD_FREE_INPUTS ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN ROUTE_HOLD_SETUP_MARGIN HOLD_TRIM_CELLS ROUTE_TIME_LIMIT \
    ROUTE_FILL_CELLS TOGGLE_REGISTER TOGGLE_SYNC

export $(sort $(SYNTH_VARIABLES) $(FLOORPLAN_VARIABLES) $(PDN_VARIABLES) $(PLACE_VARIABLES) $(CTS_VARIABLES) $(ECO_VARIABLES) \
    $(ROUTE_VARIABLES) $(IR_VARIABLES) FINAL_GDS_ALLOW_EMPTY) \
    KIT_LIB_DIR THREADS BUILD CORE_GRADE
