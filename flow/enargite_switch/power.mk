# POWER OF ONE STAGE
# The top's power at TT on the workload's activity, by group of instances,
# for any stage of a top build folder and any bench seed, as in
#   make stage-power POWER_STAGE=5_eco POWER_SEED=70
# Each stage and seed has a folder of its own. POWER_COMPARE names the
# instances.tsv or groups.tsv of an earlier run to print beside it.
POWER_SW ?= $(SW)
POWER_OP ?= $(OP)
POWER_STAGE ?= 2_place
POWER_SEED ?= 1
POWER_OUT ?= build/power/$(POWER_STAGE)-seed$(POWER_SEED)
POWER_STAGES := 2_place 3_cts 4_route 5_eco
POWER_DB = $(POWER_SW)/$(POWER_STAGE).odb
POWER_SPEF = $(if $(filter 5_eco,$(POWER_STAGE)),$(POWER_SW)/enargite_switch.spef)
POWER_SCOPE := power_dump/bench/dut
POWER_NETLIST = $(POWER_OUT)/netlist/enargite_switch.v

# The partitions' timing views carry no power, so each partition instance
# is taken at the figure of the partition's own sign-off run (4.252 mW, run
# P6, at the workload's seed 1), and each register file at the
# specification's figure.
POWER_PARTITION_MW ?= 4.252
POWER_REGISTER_FILE_MW := 1.0
POWER_MIN_DUMP_SHARE := 0.95            # of the pins, as the drop analysis takes it

POWER_RTL := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: stage-power

stage-power: $(POWER_OUT)/instances.tsv
	@python3 scripts/power_groups.py $< --partition-mw $(POWER_PARTITION_MW) --register-file-mw $(POWER_REGISTER_FILE_MW) \
	  --tsv $(POWER_OUT)/groups.tsv --out $(POWER_OUT)/groups.txt $(if $(POWER_COMPARE),--compare $(POWER_COMPARE))

# power_inputs FILES: fails on a stage that this flow does not know and on a
# missing input
power_inputs = case " $(POWER_STAGES) " in *" $(POWER_STAGE) "*) ;; \
    *) echo "POWER FAIL stage $(POWER_STAGE) is not one of $(POWER_STAGES)"; exit 1 ;; esac; \
  for file in $(1); do test -r $$file || { echo "POWER FAIL input $$file is missing"; exit 1; }; done

# WORKLOAD WINDOW
# The bench's steady-state window of the fixed permutation on the RTL, for
# the seed given
POWER_WINDOW_INPUTS = $(POWER_RTL) $(SRAM_MODEL)

$(POWER_OUT)/window.stamp: FORCE
	@$(call power_inputs,$(POWER_WINDOW_INPUTS))
	$(call stamp,$(POWER_WINDOW_INPUTS),seed $(POWER_SEED))

$(POWER_OUT)/window/window.txt: $(POWER_OUT)/window.stamp
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_RTL) $(SRAM_MODEL) +test=workload +phase=permutation +seed=$(POWER_SEED) > $(@D)/files.f
	@echo "  workload window on the RTL, seed $(POWER_SEED)"
	@$(call run_sim,$(@D)/files.f,enargite_tb,$(@D)/rtl.log) && grep -q '^BENCH PASS' $(@D)/rtl.log \
	  || { echo "POWER FAIL the permutation of seed $(POWER_SEED) failed on the RTL"; tail -20 $(@D)/rtl.log; exit 1; }
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "workload_window_start_ns" { print $$3 }' $(@D)/rtl.log); \
	  end=$$(awk '$$1 == "FIGURE" && $$2 == "workload_window_end_ns" { print $$3 }' $(@D)/rtl.log); \
	  [ -n "$$start" -a -n "$$end" ] || { echo "POWER FAIL no workload window in $(@D)/rtl.log"; exit 1; }; \
	  echo "$$start $$end" > $@; echo "  window $$start to $$end ns"

# STAGE NETLIST
$(POWER_OUT)/netlist.stamp: FORCE
	@$(call power_inputs,$(POWER_DB) scripts/write_netlist.tcl)
	$(call stamp,$(POWER_DB) scripts/write_netlist.tcl,$(PNR_VERSION) $(POWER_STAGE))

$(POWER_NETLIST): $(POWER_OUT)/netlist.stamp
	@mkdir -p $(@D)
	@echo "  netlist of $(POWER_DB)"
	@DATABASE=$(POWER_DB) NETLIST=$@ $(call run_pnr,scripts/write_netlist.tcl,$(@D)/netlist.log) \
	  || { tail -20 $(@D)/netlist.log; exit 1; }

# WORKLOAD DUMP
# The stage's netlist and the partition's final netlist run the bench and
# dump the top's nets over the window. The partition netlist must be the one
# that the top's views of the partition came from, and the netlists' run must
# report the RTL's window, or the dump would hold other traffic.
POWER_DUMP_INPUTS = $(POWER_OP)/views/output_port.v $(POWER_SW)/partition/output_port.v.md5 $(SRAM_MODEL) \
    tb/enargite_tb.sv tb/power/power_dump.sv scripts/cell_models.py

$(POWER_OUT)/dump.stamp: FORCE
	@$(call power_inputs,$(POWER_DUMP_INPUTS))
	@recorded=$$(cat $(POWER_SW)/partition/output_port.v.md5); \
	  actual=$$(md5sum < $(POWER_OP)/views/output_port.v | cut -d' ' -f1); \
	  [ -n "$$recorded" -a "$$actual" = "$$recorded" ] || { echo "POWER FAIL partition netlist" \
	  "$(POWER_OP)/views/output_port.v is not the one that the top's partition views came from:" \
	  "md5 $$actual, recorded $$recorded in $(POWER_SW)/partition/output_port.v.md5"; exit 1; }
	$(call stamp,$(POWER_DUMP_INPUTS),)

$(POWER_OUT)/sim/workload.vcd: $(POWER_OUT)/window/window.txt $(POWER_NETLIST) $(POWER_OUT)/dump.stamp
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --skip dff.v --out $(@D)/cells.v > /dev/null
	@read start end < $<; printf '%s\n' $(@D)/cells.v $(SRAM_MODEL) $(POWER_NETLIST) $(POWER_OP)/views/output_port.v \
	  tb/enargite_tb.sv tb/power/power_dump.sv +test=workload +phase=permutation +seed=$(POWER_SEED) \
	  +dump_file=$@ +dump_from_ns=$$start +dump_to_ns=$$end > $(@D)/files.f
	@echo "  workload dump of the netlists"
	@rm -f $@; $(call run_sim,$(@D)/files.f,power_dump,$(@D)/sim.log,,gates) \
	  || { tail -20 $(@D)/sim.log; rm -f $@; exit 1; }
	@read start end < $<; \
	  got_start=$$(awk '$$1 == "FIGURE" && $$2 == "workload_window_start_ns" { print $$3 }' $(@D)/sim.log); \
	  got_end=$$(awk '$$1 == "FIGURE" && $$2 == "workload_window_end_ns" { print $$3 }' $(@D)/sim.log); \
	  grep -h '^FIGURE \(throughput\|slowest\)' $(@D)/sim.log | sed 's/^/  /'; \
	  if [ "$$got_start" != "$$start" -o "$$got_end" != "$$end" ] || ! grep -q '^POWER DUMP' $(@D)/sim.log; then \
	    echo "POWER FAIL the netlists' window ($$got_start to $$got_end ns) is not the RTL's ($$start to $$end ns)"; \
	    rm -f $@; exit 1; fi

# INSTANCE TABLE
# The register file's view is read without its placeholder power, as
# sign-off reads it.
POWER_LIBS = $(LIB_TT) $(SRAM_POWER_LIB) $(POWER_OP)/views/output_port_tt.lib
POWER_TABLE_INPUTS = $(POWER_DB) $(POWER_SPEF) $(POWER_LIBS) $(SW_FUNC_SDC) $(SW_FLOW) flow/enargite_switch/power.tcl

$(POWER_OUT)/table.stamp: FORCE $(LIB_TT) $(SRAM_POWER_LIB)
	@$(call power_inputs,$(POWER_TABLE_INPUTS))
	$(call stamp,$(POWER_TABLE_INPUTS),$(PNR_VERSION) $(POWER_STAGE) $(POWER_MIN_DUMP_SHARE))

$(POWER_OUT)/instances.tsv: $(POWER_OUT)/table.stamp $(POWER_OUT)/sim/workload.vcd
	@echo "  power of $(POWER_STAGE) at TT"
	@rm -f $@; DESIGN_BUILD=$(POWER_OUT) POWER_OUT=$(POWER_OUT) POWER_STAGE=$(POWER_STAGE) POWER_DB=$(POWER_DB) \
	  POWER_SPEF=$(POWER_SPEF) FUNC_SDC=$(SW_FUNC_SDC) LIB_TT="$(POWER_LIBS)" POWER_SCOPE=$(POWER_SCOPE) \
	  POWER_VCD=$(POWER_OUT)/sim/workload.vcd POWER_MIN_DUMP_SHARE=$(POWER_MIN_DUMP_SHARE) \
	  $(call run_pnr,flow/enargite_switch/power.tcl,$(POWER_OUT)/power.log) \
	  || { grep -h 'POWER FAIL' $(POWER_OUT)/power.log || tail -20 $(POWER_OUT)/power.log; rm -f $@; exit 1; }
	@grep -h '^activity from the dump' $(POWER_OUT)/power.log | sed 's/^/  /'

# PEAK OF THE HEAD LANES
# With the head lanes closed on the far side, seed 70's permutation draws
# the most (plan, section Head lanes). Its power on the final layout is one
# of the own checks, beside sign-off's figure at the workload's seed 1. The
# partition's own run measures seed 1 only, so each partition is taken at
# release 1.0's 5.106 mW (run P5), when every drop toggled, as a bound
# that seed 70's more open lanes cannot pass.
.PHONY: peak-power
peak-power:
	@$(MAKE) --no-print-directory stage-power POWER_STAGE=5_eco POWER_SEED=70 POWER_PARTITION_MW=5.106
