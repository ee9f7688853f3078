# HOLD REPAIR TRIAL
# Hold repair tried again on a copy of a final top database, as in
#   make hold-trial TRIAL_START=build/enargite_switch/5_eco.odb TRIAL_FIXES="once lead leaves"
# The copy goes to a folder of its own under build/hold_trial, as a routed
# stage that make stage-power reads with POWER_SW set to that folder.
TRIAL_START ?= $(SW)/5_eco.odb
TRIAL_FIXES ?= once lead leaves
TRIAL_NAME ?= $(if $(strip $(TRIAL_FIXES)),$(subst $(eval) ,_,$(strip $(TRIAL_FIXES))),none)
TRIAL := build/hold_trial/$(TRIAL_NAME)

.PHONY: hold-trial
hold-trial:
	@test -f $(TRIAL_START) || { echo "TRIAL FAIL no start database $(TRIAL_START)"; exit 1; }
	@rm -rf $(TRIAL) && mkdir -p $(TRIAL)/reports $(TRIAL)/logs $(TRIAL)/partition
	@cp $(OP_NETLIST_SUM) $(TRIAL)/partition/
	@echo "  hold trial $(TRIAL_NAME) on $(TRIAL_START)"
	@$(subst DESIGN_BUILD=$(SW),DESIGN_BUILD=$(TRIAL),$(SW_ENV)) START_DB=$(TRIAL_START) FIXES="$(TRIAL_FIXES)" \
	  $(call run_pnr,flow/enargite_switch/hold_trial.tcl,$(TRIAL)/logs/hold_trial.log) \
	  || { tail -20 $(TRIAL)/logs/hold_trial.log; exit 1; }
	@cat $(TRIAL)/reports/hold_trial.rpt $(TRIAL)/reports/hold_trial_slack.rpt
