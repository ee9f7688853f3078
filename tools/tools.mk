# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null | head -1)

# run_synthesis OUT_DIR: the design comes in the environment
run_synthesis = $(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1

# PLACE AND ROUTE
PNR := laypnr
PNR_VERSION = $(shell $(PNR) -version 2>/dev/null | head -1)

# run_pnr SCRIPT LOG: the flow's scripts reach the router's own options
# through the procs of PNR_HOOKS
run_pnr = PNR_HOOKS=tools/pnr_hooks.tcl $(PNR) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null

# SIMULATION AND EQUIVALENCE
SIM := poppy
EQUIV := eqcheck

# run_sim FILE_LIST,TOP,LOG,INCLUDE_DIR,GATES: compiles and runs a testbench in
# four states, and fails on $fatal, $error or a failed assertion. With GATES
# set, the cells' timing paths and checks are left out.
run_sim = $(SIM) sim --threads $(THREADS) $(if $(5),-nospecify) $(if $(4),-I $(4)) -f $(1) --top $(2) > $(3) 2>&1

# The timer's warnings for a constraint whose object is not found, or whose
# command is left with nothing to act on
PNR_SDC_MISS := \[WARNING STA-[0-9]+\] .*(not found|does nothing|empty)

# sdc_gate LOG: prints a FLOW-GATE line for each such warning in a stage log,
# and fails if there is one
sdc_gate = ! grep -E '$(PNR_SDC_MISS)' $(1) | awk '!seen[$$0]++ { print "FLOW-GATE constraint matches nothing: " $$0 }' | grep .

# EQUIVALENCE
# equiv_check TOP,RTL,NETLIST,HINTS,DIR,CLOCKS,REMOVED_OUTPUTS,HELD_LOW,MACRO_LIBS
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real path of DIR, with its inputs in DIR/in and
# the libraries and hints by their real paths. The reference and a copy of
# the netlist both lose REMOVED_OUTPUTS, and HELD_LOW inputs are held at 0.
# MACRO_LIBS are the views of macros and partitions, which both sides keep
# as boxes compared at their pins.
# The checker's guard against pulses and races takes a single clock, so
# with more than one clock the job turns it off (control_rule: off). Glitches
# and crossings are then left to the sign-off's crossing check.
EQUIV_JOB := tools/equiv.yaml
EQUIV_BUDGET_S := 600

define equiv_check
	@rm -rf $(5) && mkdir -p $(5)/in
	@$(SYNTH) ref --top $(1) $(foreach lib,$(LIB_SS) $(9),--lib $(lib)) $(foreach port,$(7),--remove-port $(port)) \
	  --findings $(5)/in/findings.txt -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	@python3 scripts/strip_netlist.py --top $(1) --remove-ports $(7) --out $(5)/in/net.v $(3)
	@libraries=$$(for lib in $(LIB_SS) $(9); do printf "'%s', " "$$(realpath $$lib)"; done); \
	  clocks=$$(for clock in $(6); do printf "'%s', " $$clock; done); \
	  held=$$(for port in $(8); do printf "%s: 0, " $$port; done); \
	  sed -e "s|@TOP@|$(1)|" -e "s|@LIBRARIES@|$${libraries%, }|" -e "s|@CLOCKS@|$${clocks%, }|" \
	    -e "s|@HELD@|$${held%, }|" -e "s|@HINTS@|$$(realpath $(4))|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" $(EQUIV_JOB) > $(5)/job.yaml
	@$(if $(word 2,$(6)),echo 'control_rule: off' >> $(5)/job.yaml)
	@cd $$(realpath $(5)) && start=$$(date +%s); \
	  $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  grep -h 'Verdict:' equiv.log | tail -1 | sed 's/^.*\] //'; \
	  echo "equivalence of $(1): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef
