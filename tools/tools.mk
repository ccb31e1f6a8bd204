# Tools and their fixed options

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

PNR          := laypnr
PNR_RUN       = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

SIM          := poppy
EQUIV        := eqcheck

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version
