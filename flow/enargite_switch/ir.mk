# STATIC IR DROP OF BOTH LEVELS
# The routed top and the routed partition are read from their build
# folders, or from others given as IR_SW and IR_OP (the same files). The
# workload's activity comes from a simulation of both final netlists.
# IR_SEED picks the bench's seed, and with it the permutation: seed 70's
# draws the most since the head lanes close on the far side (plan, section
# Head lanes), so the drop is taken at both (make ir ir-seed70).
IR_SEED ?= 1
IR ?= build/ir$(if $(filter-out 1,$(IR_SEED)),-seed$(IR_SEED))
IR_SW ?= $(SW)
IR_OP ?= $(OP)
IR_RUN ?= $(shell git rev-parse --short HEAD)
IR_SCALE := 1.25
IR_LIMIT_PCT := 3.0
IR_TOP_SHARE_PCT := 1.9                 # of the supply at the workload's own power
IR_PARTITION_SHARE_PCT := 0.5
IR_PARTITIONS := $(foreach port,0 1 2 3 4 5 6 7,u_port$(port))
IR_SCOPE := power_dump/bench/dut
IR_SOURCES ?= $(IR_SW)/grid
IR_SRAM_MODEL := tb/models/fakeregfile_64x64.sv

IR_ENV := DESIGN_BUILD=$(IR) LIB_TT="$(LIB_TT) $(SRAM_LIB) $(IR_OP)/views/output_port_tt.lib" \
    IR_SCALE=$(IR_SCALE) IR_SCOPE=$(IR_SCOPE) IR_VCD=$(IR)/sim/workload.vcd

.PHONY: ir ir-fault ir-seed70

ir: $(IR)/ir.rpt

ir-seed70:
	@$(MAKE) --no-print-directory ir IR_SEED=70

# WORKLOAD WINDOW
# The bench reports the steady-state window of its fixed permutation, the
# workload run's first phase, which must pass on the RTL.
IR_RTL := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

# CONTENT STAMP
# Every stage below is redone when the content of any of these changes.
IR_INPUTS = $(IR_RTL) $(IR_SRAM_MODEL) $(IR_SW)/enargite_switch.v $(IR_OP)/views/output_port.v \
    tb/power/power_dump.sv scripts/cell_models.py $(IR_OP)/5_eco.odb $(IR_OP)/views/output_port.spef \
    $(IR_SW)/5_eco.odb $(IR_SW)/enargite_switch.spef $(IR_SOURCES)/VDD.vsrc $(IR_SOURCES)/VSS.vsrc \
    $(IR_SOURCES)/bumps.txt flow/lib/drop.tcl flow/enargite_switch/ir_partition.tcl flow/enargite_switch/ir_top.tcl \
    $(SW_FLOW) scripts/ir_sum.py scripts/ir_map.py $(LIB_TT) $(SRAM_LIB) $(IR_OP)/views/output_port_tt.lib

$(IR)/inputs.stamp: FORCE $(LIB_TT)
	@for file in $(IR_INPUTS); do test -r $$file || { echo "IR FAIL input $$file is missing"; exit 1; }; done
	$(call stamp,$(IR_INPUTS),$(PNR_VERSION) $(IR_SCALE) $(IR_SEED))

$(IR)/window/window.txt: $(IR)/inputs.stamp
	@mkdir -p $(@D)
	@printf '%s\n' $(IR_RTL) $(IR_SRAM_MODEL) +test=workload +phase=permutation +seed=$(IR_SEED) > $(@D)/files.f
	@echo "  workload window on the RTL"
	@$(call run_sim,$(@D)/files.f,enargite_tb,$(@D)/rtl.log) && grep -q '^BENCH PASS' $(@D)/rtl.log \
	  || { echo "the fixed permutation failed on the RTL"; tail -20 $(@D)/rtl.log; exit 1; }
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "workload_window_start_ns" { print $$3 }' $(@D)/rtl.log); \
	  end=$$(awk '$$1 == "FIGURE" && $$2 == "workload_window_end_ns" { print $$3 }' $(@D)/rtl.log); \
	  [ -n "$$start" -a -n "$$end" ] || { echo "no workload window in $(@D)/rtl.log"; tail -20 $(@D)/rtl.log; exit 1; }; \
	  echo "$$start $$end" > $@; echo "  window $$start to $$end ns"

# WORKLOAD DUMP
# Both final netlists run the bench under a wrapper that dumps their nets
# over the window. The netlists' run must report the same window, or the
# dump would hold other traffic.
$(IR)/sim/workload.vcd: $(IR)/window/window.txt
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --skip dff.v --out $(@D)/cells.v > /dev/null
	@read start end < $<; printf '%s\n' $(@D)/cells.v $(IR_SRAM_MODEL) $(IR_SW)/enargite_switch.v \
	  $(IR_OP)/views/output_port.v tb/enargite_tb.sv tb/power/power_dump.sv +test=workload +phase=permutation +seed=$(IR_SEED) \
	  +dump_file=$@ +dump_from_ns=$$start +dump_to_ns=$$end > $(@D)/files.f
	@echo "  workload dump of the final netlists"
	@rm -f $@; $(call run_sim,$(@D)/files.f,power_dump,$(@D)/sim.log,,gates) \
	  || { tail -20 $(@D)/sim.log; rm -f $@; exit 1; }
	@read start end < $<; \
	  got_start=$$(awk '$$1 == "FIGURE" && $$2 == "workload_window_start_ns" { print $$3 }' $(@D)/sim.log); \
	  got_end=$$(awk '$$1 == "FIGURE" && $$2 == "workload_window_end_ns" { print $$3 }' $(@D)/sim.log); \
	  grep -h '^FIGURE \(throughput\|slowest\)' $(@D)/sim.log; \
	  if [ "$$got_start" != "$$start" -o "$$got_end" != "$$end" ] || ! grep -q '^POWER DUMP' $(@D)/sim.log; then \
	    echo "the netlists' window ($$got_start to $$got_end ns) is not the RTL's ($$start to $$end ns)"; \
	    rm -f $@; exit 1; fi

# PARTITION INSTANCES
# Each instance is analyzed on its own activity, with its pins as ideal
# sources. Two threads each, so that four run side by side.
IR_PARTITION_REPORTS := $(foreach instance,$(IR_PARTITIONS),$(IR)/partition/$(instance)/drop.rpt)

$(IR_PARTITION_REPORTS): THREADS := 2
$(IR_PARTITION_REPORTS): $(IR)/partition/%/drop.rpt: $(IR)/sim/workload.vcd
	@mkdir -p $(@D)
	@echo "  drop of partition $*"
	@rm -f $@; $(IR_ENV) IR_INSTANCE=$* IR_OUT=$(@D) IR_DB=$(IR_OP)/5_eco.odb FUNC_SDC=$(OP_FUNC_SDC) \
	  IR_SPEF=$(IR_OP)/views/output_port.spef $(call run_pnr,flow/enargite_switch/ir_partition.tcl,$(@D)/ir.log) \
	  || { tail -20 $(@D)/ir.log; rm -f $@; exit 1; }

$(IR)/partition/power.txt: $(IR_PARTITION_REPORTS)
	@for report in $^; do awk '$$1 == "instance" { print $$2, $$4 }' $$report; done > $@
	@[ $$(wc -l < $@) -eq $(words $(IR_PARTITIONS)) ] || { echo "a partition report lacks its power"; exit 1; }

# TOP
# IR_POWER_TABLE, when set, gives the instance powers of an earlier run in
# place of the dump.
$(IR)/top/drop.rpt: $(IR)/sim/workload.vcd $(IR)/partition/power.txt
	@mkdir -p $(@D)
	@echo "  drop of the top"
	@rm -f $@; $(IR_ENV) IR_OUT=$(@D) IR_DB=$(IR_SW)/5_eco.odb FUNC_SDC=$(SW_FUNC_SDC) IR_SPEF=$(IR_SW)/enargite_switch.spef \
	  IR_SOURCES=$(IR_SOURCES) IR_PARTITION_POWER=$(IR)/partition/power.txt \
	  $(call run_pnr,flow/enargite_switch/ir_top.tcl,$(@D)/ir.log) || { tail -20 $(@D)/ir.log; rm -f $@; exit 1; }

# SUM, MAPS AND GRID DRAWING
# The maps are drawn before the verdict, so that a failing run shows where.
IR_SUM = python3 scripts/ir_sum.py --limit-pct $(IR_LIMIT_PCT) --top-share-pct $(IR_TOP_SHARE_PCT) \
    --partition-share-pct $(IR_PARTITION_SHARE_PCT) --run $(IR_RUN)

$(IR)/ir.rpt: $(IR)/top/drop.rpt $(IR_PARTITION_REPORTS)
	@$(IR_SUM) --top $(IR)/top --partitions $(IR)/partition --points $(IR)/points.tsv --out $(IR)/sum.rpt; \
	  status=$$?; \
	  if grep -q '^IR \(PASS\|FAIL\) run' $(IR)/sum.rpt; then \
	    python3 scripts/ir_map.py --points $(IR)/points.tsv --summary $(IR)/sum.rpt --top $(IR)/top --partitions $(IR)/partition \
	      --bumps $(IR_SOURCES)/bumps.txt --limit-pct $(IR_LIMIT_PCT) --run $(IR_RUN) --out-dir $(IR)/img || status=1; \
	  fi; \
	  [ $$status -eq 0 ] && cp $(IR)/sum.rpt $@

# BAD INPUTS
# The check must fail on a bump array with only its southern row left, and
# on a partition instance whose VSS voltages are missing. Both reuse the
# instance powers of the run above.
IR_FAULT := $(IR)/fault
IR_FAULT_ROW_UM := 50                   # feed points below this height are kept

ir-fault: $(IR)/top/drop.rpt $(IR_PARTITION_REPORTS)
	@rm -rf $(IR_FAULT) && mkdir -p $(IR_FAULT)/sources $(IR_FAULT)/top
	@for net in VDD VSS; do awk -F, '$$2 < $(IR_FAULT_ROW_UM)' $(IR_SOURCES)/$$net.vsrc > $(IR_FAULT)/sources/$$net.vsrc; done
	@echo "fault bumps"
	@echo "  $$(wc -l < $(IR_FAULT)/sources/VDD.vsrc) of $$(wc -l < $(IR_SOURCES)/VDD.vsrc) VDD feed points kept"
	@$(IR_ENV) IR_OUT=$(IR_FAULT)/top IR_DB=$(IR_SW)/5_eco.odb FUNC_SDC=$(SW_FUNC_SDC) IR_SPEF=$(IR_SW)/enargite_switch.spef \
	  IR_SOURCES=$(IR_FAULT)/sources IR_PARTITION_POWER=$(IR)/partition/power.txt IR_POWER_TABLE=$(IR)/top/power.tsv \
	  $(call run_pnr,flow/enargite_switch/ir_top.tcl,$(IR_FAULT)/top/ir.log) || { tail -20 $(IR_FAULT)/top/ir.log; exit 1; }
	@if $(IR_SUM) --top $(IR_FAULT)/top --partitions $(IR)/partition --out $(IR_FAULT)/bumps.rpt > /dev/null; then \
	  echo "  the check passed"; exit 1; fi
	@grep '^\(VDD sum\|VSS sum\|IR FAIL\)' $(IR_FAULT)/bumps.rpt | sed 's/^/  /'
	@echo "fault missing_voltages"
	@mkdir -p $(IR_FAULT)/partition && cp -r $(IR)/partition/u_port* $(IR_FAULT)/partition/
	@rm $(IR_FAULT)/partition/u_port3/VSS.voltage.csv
	@if $(IR_SUM) --top $(IR)/top --partitions $(IR_FAULT)/partition --out $(IR_FAULT)/missing.rpt > /dev/null; then \
	  echo "  the check passed"; exit 1; fi
	@grep '^IR FAIL' $(IR_FAULT)/missing.rpt | sed 's/^/  /'

# DOCUMENT PICTURES
# The maps and the grid drawing are written small enough to commit as they are.
.PHONY: ir-images
ir-images: $(IR)/ir.rpt
	@mkdir -p doc/img
	cp $(IR)/img/ir_vdd.png $(IR)/img/ir_vss.png $(IR)/img/power_grid.png doc/img/
