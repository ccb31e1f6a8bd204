# Tools and their fixed options

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

PNR          := laypnr
PNR_RUN       = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_SETUP    := tools/pnr_setup.tcl
export PNR_SETUP

LAYOUT_PYTHON := python3

SIM          := poppy
EQUIV        := eqcheck

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version

# the layout tool at a thread count of the caller's, for checks that run beside the flow
PNR_RUN_THREADS = $(PNR) -no_init -no_splash -threads $(1) -exit
EQUIV_HOOK    := tools/eqcheck.sh
