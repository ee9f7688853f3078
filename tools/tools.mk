# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null | head -1)

# run_synthesis OUT_DIR: the design comes in the environment
run_synthesis = $(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1

# PLACE AND ROUTE
PNR := laypnr
PNR_VERSION = $(shell $(PNR) -version 2>/dev/null | head -1)

# run_pnr SCRIPT LOG
run_pnr = $(PNR) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null

# SIMULATION AND EQUIVALENCE
SIM := poppy
EQUIV := eqcheck
