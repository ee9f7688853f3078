# FLAT TIMING
# Each mode and corner is timed in a session of its own, because with
# several corners loaded the latencies of one leak into the other. The
# inputs are the live builds unless pointed at a copy of a layout, as in
#   make flat-timing FLAT_TOP_DIR=DIR FLAT_PARTITION_VIEWS=DIR
# where the top's folder keeps the partition views that it was built on in
# DIR/partition.
FLAT ?= build/flat
FLAT_TOP_DIR ?= $(SW)
FLAT_PARTITION_VIEWS ?= $(OP)/views
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/enargite_switch.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_DIR)/enargite_switch.spef
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_VIEWS)/output_port.v
FLAT_PARTITION_SPEF ?= $(FLAT_PARTITION_VIEWS)/output_port.spef
FLAT_PARTITION_SUM ?= $(FLAT_TOP_DIR)/partition/output_port.v.md5
FLAT_func_SDC ?= $(SW_FUNC_SDC)
FLAT_shift_SDC ?= $(SW_SHIFT_SDC)
FLAT_RUN ?= live build
FLAT_INSTANCES := $(foreach number,0 1 2 3 4 5 6 7,u_port$(number))
FLAT_SESSIONS ?= func_SS func_FF shift_SS shift_FF

# Output pins without a load have no wire and are only counted. Every
# driver with a load must have parasitics.
FLAT_UNANNOTATED_LIMIT := 0

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) \
    $(FLAT_PARTITION_SUM) $(FLAT_func_SDC) $(FLAT_shift_SDC) $(SRAM_LIB)
FLAT_SCRIPTS := scripts/flat_timing.tcl scripts/flat_report.py
flat_report = python3 scripts/flat_report.py $(1) $(addprefix $(FLAT)/,$(FLAT_SESSIONS)) \
    --partitions $(FLAT_INSTANCES) --unannotated-limit $(FLAT_UNANNOTATED_LIMIT) --run "$(FLAT_RUN)" --out $(2)

.PHONY: flat-timing clock-skew flat-timing-faults

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session)/timing.txt)
	@$(call flat_report,timing,$(FLAT)/flat_timing.rpt)

clock-skew: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session)/timing.txt)
	@$(call flat_report,clock,$(FLAT)/clock_skew.rpt)

# A missing input fails here, before any session starts, and so does a
# partition netlist other than the one that the top's views of the
# partition were written from.
$(FLAT)/inputs.stamp: FORCE $(LIB_SS) $(LIB_FF)
	@for file in $(FLAT_INPUTS); do \
	  test -r $$file || { echo "FLAT FAIL missing input $$file"; exit 1; }; \
	done
	@recorded=$$(cat $(FLAT_PARTITION_SUM)); actual=$$(md5sum < $(FLAT_PARTITION_NETLIST) | cut -d' ' -f1); \
	  [ -n "$$recorded" -a "$$actual" = "$$recorded" ] || { echo "FLAT FAIL partition netlist $(FLAT_PARTITION_NETLIST)" \
	  "is not the one that the top's partition views came from: md5 $$actual, recorded $$recorded in $(FLAT_PARTITION_SUM)"; \
	  exit 1; }
	$(call stamp,$(FLAT_INPUTS) $(LIB_SS) $(LIB_FF) $(FLAT_SCRIPTS),$(PNR_VERSION))

# SESSIONS
# One session a folder MODE_CORNER. The register file has a typical view
# only, which the constraints derate.
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

$(FLAT)/%/timing.txt: $(FLAT)/inputs.stamp
	@mkdir -p $(@D)
	@echo "  flat timing $*"
	@OUT_DIR=$(@D) TOP=enargite_switch MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) \
	  FLAT_LIBS="$(LIB_$(call flat_corner,$*)) $(SRAM_LIB)" MODE_SDC=$(FLAT_$(call flat_mode,$*)_SDC) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	  PARTITION_INSTANCES="$(FLAT_INSTANCES)" $(call run_pnr,scripts/flat_timing.tcl,$(@D)/session.log) \
	  || { tail -20 $(@D)/session.log; echo "FLAT FAIL session $*: the timer stopped"; exit 1; }

# BAD INPUTS
# Each broken copy must fail flat timing with its own reason, one that the
# unbroken layout does not give: a partition SPEF with the capacitance of one
# register's output net scaled up ten thousand times, a partition SPEF with
# twenty nets left out, a functional SDC with a shorter period, a functional
# SDC that names a pin of a partition instance, a missing partition SPEF, a
# partition netlist with one cell changed, and a session's figures with one
# value removed, and, for the skew report, a session's clock arrivals without
# those of u_port3. One session each is enough.
FLAT_FAULTS := $(FLAT)/faults
FLAT_FAULT_PIN := u_arbiter.grant[1]$$_DFF_P_/QN
FLAT_FAULT_CELL := BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L

# flat_fault NAME,OVERRIDES,REASON: a shell command that passes only when flat
# timing fails with a FLAT FAIL line that matches REASON
flat_fault = echo "fault $(1)"; \
  if $(MAKE) --no-print-directory FLAT=$(FLAT_FAULTS)/$(1) FLAT_SESSIONS=func_SS $(2) flat-timing \
    > $(FLAT_FAULTS)/$(1).log 2>&1; then echo "  flat timing passed"; exit 1; fi; \
  grep -h '^FLAT FAIL.*$(3)' $(FLAT_FAULTS)/$(1).log | head -3 | sed 's/^/  /' | grep . \
    || { echo "  no FLAT FAIL line for: $(3)"; tail -5 $(FLAT_FAULTS)/$(1).log; exit 1; }

flat-timing-faults: $(FLAT_PARTITION_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_func_SDC)
	@rm -rf $(FLAT_FAULTS) && mkdir -p $(FLAT_FAULTS)
	@python3 scripts/spef_fault.py $(FLAT_PARTITION_SPEF) --scale-pin '$(FLAT_FAULT_PIN)' 10000 \
	  --out $(FLAT_FAULTS)/scaled.spef
	@python3 scripts/spef_fault.py $(FLAT_PARTITION_SPEF) --drop-nets 20 --out $(FLAT_FAULTS)/dropped.spef
	@python3 scripts/netlist_fault.py $(FLAT_PARTITION_NETLIST) --swap-cell $(FLAT_FAULT_CELL) --out $(FLAT_FAULTS)/swapped.v
	@sed 's/-period 937.5 /-period 700 /' $(FLAT_func_SDC) > $(FLAT_FAULTS)/period.sdc
	@! cmp -s $(FLAT_func_SDC) $(FLAT_FAULTS)/period.sdc || { echo "fault period: the copy is unchanged"; exit 1; }
	@{ cat $(FLAT_func_SDC); echo 'set_false_path -hold -through [get_pins {u_port0/grant[0]}]'; } \
	  > $(FLAT_FAULTS)/module_pin.sdc
	@$(call flat_fault,scaled,FLAT_PARTITION_SPEF=$(FLAT_FAULTS)/scaled.spef,setup slack .* inside a partition)
	@$(call flat_fault,dropped,FLAT_PARTITION_SPEF=$(FLAT_FAULTS)/dropped.spef,have no parasitics)
	@$(call flat_fault,period,FLAT_func_SDC=$(FLAT_FAULTS)/period.sdc,setup slack .* inside a partition)
	@$(call flat_fault,module_pin,FLAT_func_SDC=$(FLAT_FAULTS)/module_pin.sdc,of a module instance)
	@$(call flat_fault,missing,FLAT_PARTITION_SPEF=$(FLAT_FAULTS)/none.spef,missing input)
	@$(call flat_fault,swapped,FLAT_PARTITION_NETLIST=$(FLAT_FAULTS)/swapped.v,is not the one)
	@mkdir -p $(FLAT_FAULTS)/absent && cp -r $(FLAT_FAULTS)/period/func_SS $(FLAT_FAULTS)/absent/
	@sed -i '/^hold_boundary_worst_ps /d' $(FLAT_FAULTS)/absent/func_SS/timing.txt
	@$(call flat_fault,absent,-o $(FLAT_FAULTS)/absent/func_SS/timing.txt -o $(FLAT_FAULTS)/absent/inputs.stamp,no value for hold_boundary_worst_ps)
	@echo "fault arrivals"
	@mkdir -p $(FLAT_FAULTS)/arrivals && cp -r $(FLAT_FAULTS)/period/func_SS $(FLAT_FAULTS)/arrivals/
	@sed -i '/u_port3/d' $(FLAT_FAULTS)/arrivals/func_SS/arrivals.tsv
	@if python3 scripts/flat_report.py clock $(FLAT_FAULTS)/arrivals/func_SS --partitions $(FLAT_INSTANCES) \
	  --unannotated-limit $(FLAT_UNANNOTATED_LIMIT) --run fault --out $(FLAT_FAULTS)/arrivals/clock_skew.rpt \
	  > $(FLAT_FAULTS)/arrivals.log 2>&1; then echo "  the skew report passed"; exit 1; fi
	@grep -h '^FLAT FAIL' $(FLAT_FAULTS)/arrivals.log | head -2 | sed 's/^/  /'
