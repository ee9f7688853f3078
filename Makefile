include tools/tools.mk
include flow/extract.mk

SHELL := /bin/bash
comma := ,
export THREADS ?= 8
export TMPDIR := /tmp
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT := build/kit

.PHONY: all place-output_port synth-output_port floorplan-output_port cts-output_port route-output_port \
        eco-output_port views-output_port gds-output_port picture-output_port check-output_port \
        signoff-output_port early-output_port clean-output_port FORCE
.DELETE_ON_ERROR:

all: place-output_port

# KIT
# Run-time copies of the slow, typical and fast Liberty, unpacked for the timer.
# LVT comes first everywhere, so it sets the units.
VTS := LVT RVT SLVT
lib_files = $(foreach vt,$(VTS),$(patsubst %,$(KIT)/lib/asap7sc7p5t_%.lib,\
    AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 OA_$(vt)_$(1)_nldm_211120 \
    SIMPLE_$(vt)_$(1)_nldm_211120 SEQ_$(vt)_$(1)_nldm_220123))
export LIB_SS := $(call lib_files,SS)
export LIB_TT := $(call lib_files,TT)
export LIB_FF := $(call lib_files,FF)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(patsubst %,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_%_1x_220121a.lef,L R SL)

$(KIT)/lib/%.lib:
	@mkdir -p $(@D)
	@source=$(PLATFORM_DIR)/lib/NLDM/$*.lib; \
	if [ -f $$source.gz ]; then gunzip -c $$source.gz > $@; else cp $$source $@; fi

# CONTENT STAMPS
# A stamp holds the sums of a stage's inputs and its settings, and is rewritten
# only when they change, so a stage is redone on new content, never on a new date.
# stamp FILES,SETTINGS
# The new sums go to a file of the shell's own, so that two makes that judge
# one stamp at once do not read each other's half-written sums.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { md5sum $(1); echo '$(2)'; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "  $@: inputs changed"; fi
endef

# OUTPUT_PORT
OP := build/output_port
OP_RTL := $(addprefix rtl/,output_port.sv age_arbiter.sv xbar_column.sv output_staging.sv egress_credit.sv clock_gate.sv)
OP_FUNC_SDC := constraints/output_port/func.sdc
OP_SHIFT_SDC := constraints/output_port/shift.sdc
OP_FLOW := flow/lib/flow.tcl flow/output_port/setup.tcl
OP_DONT_USE := DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

PYTHON_EXE ?= python3
OP_GDS := $(OP)/output_port.gds
CELL_GDS := $(patsubst %,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_%_220121a.gds,L R SL)

OP_ENV := DESIGN_BUILD=$(OP) FUNC_SDC=$(OP_FUNC_SDC) SHIFT_SDC=$(OP_SHIFT_SDC) DONT_USE="$(OP_DONT_USE)"

synth-output_port: $(OP)/synth/output_port.v
floorplan-output_port: $(OP)/1_floorplan.odb
place-output_port: $(OP)/2_place.odb $(OP)/reports/place_timing.rpt
cts-output_port: $(OP)/3_cts.odb
route-output_port: $(OP)/4_route.odb
eco-output_port: $(OP)/5_eco.odb
views-output_port: $(OP)/views/output_port.lef
picture-output_port: $(OP)/output_port.png
gds-output_port: $(OP_GDS) $(OP)/output_port.png

# SYNTHESIS
$(OP)/synth.stamp: FORCE $(LIB_SS)
	$(call stamp,$(OP_RTL) $(OP_FUNC_SDC) $(SYNTH_SCRIPT) $(LIB_SS),$(SYNTH_VERSION) $(OP_DONT_USE))

$(OP)/synth/output_port.v: $(OP)/synth.stamp
	@mkdir -p $(@D)
	@echo "  synthesis of output_port"
	@$(OP_ENV) DESIGN=output_port RTL_FILES="$(OP_RTL)" SDC_FILE=$(OP_FUNC_SDC) SDC_DIR=/opt/signoff \
	  LIB_FILES="$(LIB_SS)" OUT_DIR=$(@D) $(call run_synthesis,$(@D)) || { tail -20 $(@D)/synth.log; exit 1; }
	@python3 scripts/count_cells.py $@ $(LIB_SS) > $(@D)/cells.txt
	@cat $(@D)/cells.txt

# FLOORPLAN
$(OP)/floorplan.stamp: FORCE $(OP)/synth/output_port.v
	$(call stamp,$(OP)/synth/output_port.v $(OP_FUNC_SDC) $(OP_FLOW) flow/lib/pins.tcl flow/lib/scan.tcl \
	  flow/output_port/floorplan.tcl flow/output_port/pdn.tcl,$(PNR_VERSION))

$(OP)/1_floorplan.odb: $(OP)/floorplan.stamp
	@mkdir -p $(OP)/logs
	@echo "  floorplan of output_port"
	@$(OP_ENV) $(call run_pnr,flow/output_port/floorplan.tcl,$(OP)/logs/1_floorplan.log) || { tail -20 $(OP)/logs/1_floorplan.log; exit 1; }

# PLACEMENT
$(OP)/place.stamp: FORCE $(OP)/1_floorplan.odb
	$(call stamp,$(OP)/1_floorplan.def $(OP_FUNC_SDC) $(OP_FLOW) flow/lib/scan.tcl flow/lib/checks.tcl \
	  flow/output_port/place.tcl,$(PNR_VERSION))

# The stage stops on its own gates. Constraints that match nothing are only
# warnings to the timer, so they are caught from the log.
$(OP)/2_place.odb $(OP)/reports/place_timing.rpt &: $(OP)/place.stamp
	@mkdir -p $(OP)/logs $(OP)/reports
	@echo "  placement of output_port"
	@$(OP_ENV) $(call run_pnr,flow/output_port/place.tcl,$(OP)/logs/2_place.log) \
	  || { tail -20 $(OP)/logs/2_place.log; $(call sdc_gate,$(OP)/logs/2_place.log); exit 1; }
	@$(call sdc_gate,$(OP)/logs/2_place.log)
	@grep -A3 "^worst setup slack" $(OP)/reports/place_timing.rpt

# CLOCK TREE
$(OP)/cts.stamp: FORCE $(OP)/2_place.odb $(LIB_FF)
	$(call stamp,$(OP)/2_place.def $(OP_FUNC_SDC) $(OP_FLOW) $(LIB_FF) flow/output_port/clock.tcl,$(PNR_VERSION))

$(OP)/3_cts.odb: $(OP)/cts.stamp
	@echo "  clock tree of output_port"
	@$(OP_ENV) $(call run_pnr,flow/output_port/clock.tcl,$(OP)/logs/3_cts.log) || { tail -20 $(OP)/logs/3_cts.log; exit 1; }
	@cat $(OP)/reports/cts_slack.rpt

# ROUTING
$(OP)/route.stamp: FORCE $(OP)/3_cts.odb
	$(call stamp,$(OP)/3_cts.def $(OP_FUNC_SDC) $(OP_FLOW) $(LIB_FF) flow/output_port/route.tcl,$(PNR_VERSION))

$(OP)/4_route.odb: $(OP)/route.stamp
	@echo "  routing of output_port"
	@$(OP_ENV) $(call run_pnr,flow/output_port/route.tcl,$(OP)/logs/4_route.log) || { tail -20 $(OP)/logs/4_route.log; exit 1; }
	@cat $(OP)/reports/route_slack.rpt

# ECO
# A scripted round on the routed database against extracted wires. It runs
# and reports even when it has nothing to mend.
$(OP)/eco.stamp: FORCE $(OP)/4_route.odb
	$(call stamp,$(OP)/4_route.def $(OP_FUNC_SDC) $(OP_FLOW) $(LIB_FF) flow/lib/eco.tcl flow/output_port/eco.tcl,$(PNR_VERSION))

$(OP)/5_eco.odb: $(OP)/eco.stamp
	@echo "  ECO of output_port"
	@$(OP_ENV) $(call run_pnr,flow/output_port/eco.tcl,$(OP)/logs/5_eco.log) || { tail -20 $(OP)/logs/5_eco.log; exit 1; }
	@cat $(OP)/reports/eco.rpt $(OP)/reports/eco_slack.rpt

# VIEWS
# Each corner's timing view is written in a session of its own, from the
# functional constraints without the driving cells. The sum of the netlist
# goes with the views, so that flat timing can tell whether a netlist is the
# one that the top's views of the partition came from.
$(OP)/views/views.sdc: $(OP_FUNC_SDC)
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

$(OP)/spef.stamp: FORCE $(OP)/5_eco.odb
	$(call stamp,$(OP)/5_eco.def flow/lib/extract.tcl,$(EXTRACT_VERSION))

$(OP)/views/output_port.spef: $(OP)/spef.stamp
	@mkdir -p $(@D)
	@echo "  extraction of output_port"
	@$(call extract,$(OP)/5_eco.def,$@,$(CELL_LEFS),$(OP)/logs/5_eco_spef.log)

$(OP)/views.stamp: FORCE $(OP)/5_eco.odb $(OP)/views/output_port.spef $(OP)/views/views.sdc $(LIB_TT) $(LIB_FF)
	$(call stamp,$(OP)/5_eco.def $(OP)/views/output_port.spef $(OP)/views/views.sdc $(OP_FLOW) flow/lib/views.tcl \
	  flow/output_port/views.tcl,$(PNR_VERSION))

$(OP)/views/output_port.lef: $(OP)/views.stamp
	@echo "  views of output_port"
	@for corner in SS TT FF; do \
	  $(OP_ENV) CORNER=$$corner $(call run_pnr,flow/output_port/views.tcl,$(OP)/logs/views_$$corner.log) \
	    || { tail -20 $(OP)/logs/views_$$corner.log; exit 1; }; \
	done
	@md5sum < $(OP)/views/output_port.v | cut -d' ' -f1 > $(OP)/views/output_port.v.md5

# GDS
# The cells' own layouts replace their LEF views, and the port pins are
# drawn on the metal's drawn datatype as well.
$(OP)/gds.stamp: FORCE $(OP)/5_eco.odb
	$(call stamp,$(OP)/5_eco.def flow/lib/stream_gds.py $(CELL_GDS),)

$(OP_GDS): $(OP)/gds.stamp
	@echo "  GDS of output_port"
	@$(PYTHON_EXE) flow/lib/stream_gds.py --def $(OP)/5_eco.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) --cells $(CELL_GDS) --top output_port --out $@ > $(OP)/logs/gds.log 2>&1 \
	  || { tail -20 $(OP)/logs/gds.log; exit 1; }
	@tail -1 $(OP)/logs/gds.log

# PICTURE
$(OP)/picture.stamp: FORCE $(OP)/5_eco.odb
	$(call stamp,$(OP)/5_eco.def flow/lib/picture.tcl,)

$(OP)/output_port.png: $(OP)/picture.stamp
	@QT_QPA_PLATFORM=offscreen DEF=$(OP)/5_eco.def IMAGE=$@ \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl > $(OP)/logs/picture.log 2>&1 \
	  || { tail -20 $(OP)/logs/picture.log; exit 1; }

# CHECKS
check-output_port: $(OP)/2_place.odb
	python3 scripts/check_floorplan.py --def $(OP)/2_place.def --settings flow/output_port/setup.tcl \
	  --lef $(TECH_LEF) $(CELL_LEFS)

# SIGN-OFF
# The whole run takes minutes and writes build/signoff/output_port.
# SIGN-OFF RUNS
# A level's sign-off runs again only when the content of what it reads
# changes: the project's sources, the level's configuration and the files
# that it includes, and the level's built files. The verdict file is written
# on SIGNOFF PASS, and on SIGNOFF OPEN, where every failure stands in the
# pending list, so that a level above can still be judged; make signoff
# fails at its end unless every verdict is a pass. A run that ends otherwise
# runs again at the next call. runs/signoff.csv is left out, since a
# recording run rewrites it.
SIGNOFF_SOURCES = $(shell git ls-files rtl tb constraints designs design.json doc/plan.rst)

# signoff_level NAME,CONFIG,JOBS,BUILT: the rules of one level's run, where
# BUILT lists the built files that it reads.
define signoff_level
build/signoff/$(1).stamp: FORCE $(4)
	$$(call stamp,$$(SIGNOFF_SOURCES) $(4),$$(SIGNOFF_FLAGS))

build/signoff/$(1)/verdict.txt: build/signoff/$(1).stamp
	@rm -f $$@
	@echo "  sign-off of $(1)"
	@signoff run $(2) -j $(3) $$(SIGNOFF_FLAGS) > build/signoff/$(1).log 2>&1; \
	  last=$$$$(grep -v '^[[:space:]]*$$$$' build/signoff/$(1).log | tail -n 1); \
	  grep -E '^(FAIL|ERROR|OPEN) ' build/signoff/$(1).log; echo "  $$$$last"; \
	  case "$$$$last" in "SIGNOFF PASS"* | "SIGNOFF OPEN"*) echo "$$$$last" > $$@ ;; *) exit 1 ;; esac
endef

OP_SIGNED := signoff/output_port.toml signoff/output_port.limits.toml \
  $(OP_GDS) $(OP)/5_eco.def $(OP)/synth/output_port.v $(OP)/views/output_port.lef \
  $(foreach corner,ss tt ff,$(OP)/views/output_port_$(corner).lib)
$(eval $(call signoff_level,output_port,signoff/output_port.toml,$(THREADS),$(OP_SIGNED)))

signoff-output_port: build/signoff/output_port/verdict.txt
	@cat $<

early-output_port: $(OP)/2_place.odb
	signoff run signoff/output_port.toml --early $(OP)/2_place.def

clean-output_port:
	rm -rf $(OP)

-include flow/enargite_switch/stages.mk

# FLAT TIMING ACROSS THE HIERARCHY
include flow/enargite_switch/flat.mk

# STATIC DROP OF BOTH LEVELS
include flow/enargite_switch/ir.mk

# POWER BY GROUP AT ANY STAGE
include flow/enargite_switch/power.mk



# SIGN-OFF OF EVERY LEVEL
# Both levels from their sources to GDS, the whole sign-off run of each with
# its figures recorded, and the project's own checks with their bad inputs.
# The partition's run goes beside the top's flow, which needs only the
# partition's views, and must end before the top's run starts, because the
# top takes the partitions' power from it. The top's run holds 13 to 20 GB
# in its power check beside timing sessions of 2 to 5 GB each, so it never
# runs beside another sign-off on a 48 GB machine without swap. Every step
# runs, and the target fails at the end if one failed.
.PHONY: signoff own-checks
# A release run adds the release bars: make signoff SIGNOFF_RECORD="--record --release"
SIGNOFF_RECORD := --record

# Each level's run keeps its own flags under SIGNOFF_BY_LEVEL, and its
# prerequisites, the partition's run among them, do not take them up; the
# partition's verdict then stands as its own run left it.
ifdef SIGNOFF_BY_LEVEL
build/signoff/output_port.stamp build/signoff/output_port/verdict.txt: private SIGNOFF_FLAGS = $(SIGNOFF_RECORD)
build/signoff/enargite_switch.stamp build/signoff/enargite_switch/verdict.txt: private SIGNOFF_FLAGS = $(SIGNOFF_RECORD)
endif

signoff:
	@status=0; \
	$(MAKE) --no-print-directory gds-output_port views-output_port || status=1; \
	$(MAKE) --no-print-directory -j 2 -k signoff-output_port gds-enargite_switch views-enargite_switch \
	  SIGNOFF_BY_LEVEL=1 || status=1; \
	$(MAKE) --no-print-directory signoff-enargite_switch SIGNOFF_BY_LEVEL=1 || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	for level in output_port enargite_switch; do \
	  verdict=$$(cat build/signoff/$$level/verdict.txt 2>/dev/null); \
	  echo "  $$level: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

own-checks: check-output_port check-enargite_switch scan-sim-output_port scan-sim-enargite_switch xcheck vt-share \
    flat-timing clock-skew ir ir-seed70 peak-power head-lanes head-lanes-netlist counter-wrap own-check-faults \
    flat-timing-faults ir-fault check-enargite_switch-fault fold-equiv fold-equiv-fault pressure-netlist \
    pressure-netlist-fault

# CI
# Every step runs, so that one failure hides no other, and the run fails at
# the end if any step failed. The top is not placed here, so its early check
# reads the synthesized netlist, which is also proved equal to release 1.2's
# RTL. That synthesis needs the partition's views,
# which take the partition through routing. Coverage (90% of lines and of
# branches at each level) and mutants run on every landing, since every bench
# run passes.
CI_STEP := scripts/ci_step.sh

.PHONY: ci equiv-output_port gate-faults-output_port

ci:
	@mkdir -p build/ci && rm -f build/ci/steps.txt
	-@$(CI_STEP) rtl_output_port --verdict signoff run signoff/output_port.toml --only lock,design,bench,coverage,mutants \
	  -j $(THREADS) --out build/signoff/ci_output_port
	-@$(CI_STEP) rtl_enargite_switch --verdict signoff run signoff/enargite_switch.toml --only lock,design,bench,coverage,mutants \
	  -j $(THREADS) --out build/signoff/ci_enargite_switch
	-@$(CI_STEP) flow_output_port $(MAKE) --no-print-directory place-output_port check-output_port equiv-output_port
	-@$(CI_STEP) own_checks $(MAKE) --no-print-directory xcheck model-test reset-draws SEEDS=1-8 DRAW_JOBS=4
	-@$(CI_STEP) early_output_port --verdict signoff run signoff/output_port.toml --early $(OP)/2_place.def \
	  -j $(THREADS) --out build/signoff/ci_output_port.early
	-@$(CI_STEP) synth_enargite_switch $(MAKE) --no-print-directory synth-enargite_switch $(SRAM_POWER_LIB)
	-@$(CI_STEP) early_enargite_switch --verdict signoff run signoff/enargite_switch.toml \
	  --early build/enargite_switch/synth/enargite_switch.v -j $(THREADS) --out build/signoff/ci_enargite_switch.early
	-@$(CI_STEP) fold_equiv $(MAKE) --no-print-directory fold-equiv
	-@$(CI_STEP) fold_equiv_fault $(MAKE) --no-print-directory fold-equiv-fault
	@echo "CI STEPS" && cat build/ci/steps.txt
	@awk '$$2 == "PASS" { passed++ } $$2 != "PASS" { failed++ } \
	  END { printf "ci: %d passed, %d failed\n", passed, failed; exit (failed > 0 || passed != 9) }' build/ci/steps.txt

# EQUIVALENCE
# The placed netlist, with its scan chains stitched, against the RTL. Shift
# is held off, and the scan outputs, which the RTL ties low, are left out.
equiv-output_port: $(OP)/2_place.odb $(LIB_SS)
	$(call equiv_check,output_port,$(OP_RTL),$(OP)/2_place.v,$(OP)/synth/stages,$(OP)/equiv,core_clk,scan_out,scan_en)

# FOLD OF RELEASE 1.2
# Release 1.2 added the pressure floor as a patch on copies of release 1.1's
# RTL, and rtl/ now holds that change. The patched RTL is rebuilt from the
# release's commit, as its own make built it, and the top synthesized from
# rtl/ must be proved equal to it. A copy of rtl/ with the reset value of
# one floor bit flipped must then be proved different. The repository's
# history is part of the check: without git or the commit it fails.
.PHONY: fold-reference fold-equiv fold-equiv-fault fold-equiv-fault-proof
FOLD_RELEASE := 24ae394
FOLD := build/fold
FOLD_REFERENCE := $(FOLD)/release_1.2
FOLD_MACRO_LIBS = $(SRAM_LIB) $(call OP_LIB,ss)
FOLD_FAULT := $(FOLD)/fault

fold-reference:
	@command -v git > /dev/null || { echo "FOLD FAIL git is not installed"; exit 1; }
	@git cat-file -e $(FOLD_RELEASE)^{commit} 2> /dev/null \
	  || { echo "FOLD FAIL release 1.2's commit $(FOLD_RELEASE) is not in this repository"; exit 1; }
	@rm -rf $(FOLD_REFERENCE) && mkdir -p $(FOLD_REFERENCE)
	@git archive -o $(FOLD)/release_1.2.tar $(FOLD_RELEASE) rtl eco
	@tar -xf $(FOLD)/release_1.2.tar -C $(FOLD_REFERENCE)
	@cd $(FOLD_REFERENCE) && patch -p1 --no-backup-if-mismatch < eco/rtl.patch > /dev/null \
	  || { echo "FOLD FAIL eco/rtl.patch of $(FOLD_RELEASE) does not apply to its own rtl/"; exit 1; }
	@echo "  $(FOLD_REFERENCE): rtl/ of $(FOLD_RELEASE) with its eco/rtl.patch"

fold-equiv: fold-reference $(SW)/synth/enargite_switch.v $(LIB_SS)
	$(call equiv_check,enargite_switch,$(addprefix $(FOLD_REFERENCE)/,$(SW_RTL)),$(SW)/synth/enargite_switch.v,\
	  $(SW)/synth/stages,$(FOLD)/equiv,core_clk ring_clk,,,$(FOLD_MACRO_LIBS))

# The broken copy is synthesized as the top is, and the proof runs in a make
# of its own, so that its exit can be judged here.
fold-equiv-fault: fold-reference $(SW)/synth/enargite_switch.v $(LIB_SS)
	@echo "fault lane_floor_reset"
	@rm -rf $(FOLD_FAULT) && mkdir -p $(FOLD_FAULT)/synth && cp -r rtl $(FOLD_FAULT)/
	@sed -i "s/lane_floor <= '0;/lane_floor <= 16'h0001;/" $(FOLD_FAULT)/rtl/promotion_unit.sv
	@! cmp -s rtl/promotion_unit.sv $(FOLD_FAULT)/rtl/promotion_unit.sv || { echo "  the copy is unchanged"; exit 1; }
	@DESIGN=enargite_switch RTL_FILES="$(addprefix $(FOLD_FAULT)/,$(SW_RTL))" SDC_FILE=$(SW_FUNC_SDC) SDC_DIR=/opt/signoff \
	  LIB_FILES="$(LIB_SS) $(FOLD_MACRO_LIBS)" CELL_LEFS="$(SW_LEFS)" DONT_USE="$(SW_DONT_USE)" \
	  OUT_DIR=$(FOLD_FAULT)/synth $(call run_synthesis,$(FOLD_FAULT)/synth) || { tail -20 $(FOLD_FAULT)/synth/synth.log; exit 1; }
	@if $(MAKE) --no-print-directory fold-equiv-fault-proof > $(FOLD_FAULT)/proof.txt 2>&1; then \
	  sed 's/^/  /' $(FOLD_FAULT)/proof.txt; echo "  the broken copy was proved equal"; exit 1; fi
	@sed 's/^/  /' $(FOLD_FAULT)/proof.txt
	@grep -q '^equivalence of enargite_switch: exit 1 ' $(FOLD_FAULT)/proof.txt \
	  || { echo "  the checker did not prove the broken copy different"; exit 1; }

fold-equiv-fault-proof:
	$(call equiv_check,enargite_switch,$(addprefix $(FOLD_REFERENCE)/,$(SW_RTL)),$(FOLD_FAULT)/synth/enargite_switch.v,\
	  $(FOLD_FAULT)/synth/stages,$(FOLD_FAULT)/equiv,core_clk ring_clk,,,$(FOLD_MACRO_LIBS))

# GATE FAULTS
# Broken copies of the constraints and of the floorplan, each of which the
# placement gates must stop: an output delay left out, a port that does not
# exist, and a supply pin taken off its net.
FAULTS := build/ci_faults
fault_make = $(MAKE) --no-print-directory OP=$(FAULTS)/$(1) OP_FUNC_SDC=$(FAULTS)/$(1).sdc

gate-faults-output_port:
	@rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	@grep -v 'get_ports {port_pressure\[\*\] ring_event\[\*\]}' $(OP_FUNC_SDC) > $(FAULTS)/missing_delay.sdc
	@grep -v 'get_ports core_rst_n' $(OP_FUNC_SDC) > $(FAULTS)/missing_input.sdc
	@sed 's/{egr_credit egr_pressure/{egr_credits egr_pressure/' $(OP_FUNC_SDC) > $(FAULTS)/unknown_port.sdc
	@cp $(OP_FUNC_SDC) $(FAULTS)/supply.sdc
	@for fault in missing_delay missing_input unknown_port; do \
	  ! cmp -s $(OP_FUNC_SDC) $(FAULTS)/$$fault.sdc || { echo "fault $$fault: the copy is unchanged"; exit 1; }; \
	done
	@$(call fault_make,supply) floorplan-output_port > $(FAULTS)/supply.log 2>&1
	@DESIGN_BUILD=$(FAULTS)/supply $(call run_pnr,scripts/disconnect_supply.tcl,$(FAULTS)/supply/logs/fault.log)
	@for fault in missing_delay missing_input unknown_port supply; do \
	  echo "fault $$fault"; \
	  if $(call fault_make,$$fault) place-output_port >> $(FAULTS)/$$fault.log 2>&1; then echo "  placement passed"; exit 1; fi; \
	  grep -h '^FLOW-GATE' $(FAULTS)/$$fault.log | sed 's/^/  /' | grep . || { echo "  no FLOW-GATE line"; exit 1; }; \
	done

# REFERENCE MODEL
.PHONY: model-test
model-test:
	python3 -m pytest -q model/

# ROTATING PERMUTATIONS OVER URGENCY DRAWS
# The rotating cases of the plan's section Throughput under contention at
# bench seeds SEEDS: the reference model's figures (model/rotating_draws.py),
# and the bench's workload run on the RTL at each seed, whose skewed and
# stalled figures the model's bench columns give again. A run that ends
# without both figures, or with a bench error other than the skewed or
# stalled figure below its threshold, fails the target.
ROTATING := build/rotating
SEEDS ?= 1-64
SEED_LIST = $(shell python3 -c "import sys; sys.path.insert(0, 'model'); from rotating_draws import parse_seeds; \
  print(*parse_seeds('$(SEEDS)'))")
RTL_BENCH = tb/models/AND2x2_ASAP7_75t_R.sv tb/models/ICGx1_ASAP7_75t_R.sv $(SRAM_MODEL) $(sort $(SW_RTL) $(OP_RTL)) \
  tb/enargite_tb.sv
.PHONY: rotating-draws
rotating-draws: THREADS := 1
rotating-draws:
	@mkdir -p $(ROTATING)
	cd model && python3 rotating_draws.py --seeds $(SEEDS) --jobs 8 > $(abspath $(ROTATING))/model.txt; \
	  status=$$?; tail -12 $(abspath $(ROTATING))/model.txt; exit $$status
	@echo "# The bench's workload run on the RTL; generated by make rotating-draws SEEDS=$(SEEDS)" > $(ROTATING)/rtl.txt
	@printf '%5s %13s %13s\n' seed 'bench skewed' 'bench stalled' >> $(ROTATING)/rtl.txt
	@echo $(SEED_LIST) | tr ' ' '\n' | xargs -P 8 -I{} sh -c 'mkdir -p $(ROTATING)/seed{} && \
	  { printf "%s\n" $(RTL_BENCH) +test=workload +seed={}; } > $(ROTATING)/seed{}/files.f && \
	  { $(call run_sim,$(ROTATING)/seed{}/files.f,enargite_tb,$(ROTATING)/seed{}/sim.log) || true; }'
	@status=0; for seed in $(SEED_LIST); do log=$(ROTATING)/seed$$seed/sim.log; \
	  skewed=$$(awk '$$1 == "FIGURE" && $$2 == "skewed_rotating_flits_per_cycle" { print $$3 }' $$log); \
	  stalled=$$(awk '$$1 == "FIGURE" && $$2 == "stalled_rotating_flits_per_cycle" { print $$3 }' $$log); \
	  other=$$(grep -E '^BENCH ERROR' $$log | grep -v -E '^BENCH ERROR cycle [0-9]+: (skewed rotating permutation below|rotating permutation did not recover to) 7\.9 flits per cycle'); \
	  if [ -z "$$skewed" ] || [ -z "$$stalled" ] || [ -n "$$other" ] || ! grep -q '^BENCH \(PASS\|FAIL\)' $$log; then \
	    echo "seed $$seed: the run ended without its figures or with another error"; echo "$$other" | head -3; status=1; \
	  else printf '%5s %13s %13s\n' $$seed $$skewed $$stalled >> $(ROTATING)/rtl.txt; fi; done; \
	  echo "RTL figures in $(ROTATING)/rtl.txt"; exit $$status

# ROTATING PERMUTATIONS FROM A CORE RESET
# The two cases from a core reset of the plan's section Throughput under
# contention at bench seeds SEEDS: the reference model's figures
# (model/rotating_draws.py --reset-only) and the RTL's, from
# tests/rtl/reset_rotating_tb.sv in the simulator, one run a case and seed.
# scripts/reset_draws.py sets them side by side; a run without its figures,
# any error, or a figure of the RTL that differs from the model's fails.
RESET_DRAWS := build/reset_draws
DRAW_JOBS ?= 8
RESET_BENCH = tb/models/AND2x2_ASAP7_75t_R.sv tb/models/ICGx1_ASAP7_75t_R.sv $(SRAM_MODEL) $(sort $(SW_RTL) $(OP_RTL)) \
  tests/rtl/reset_rotating_tb.sv
.PHONY: reset-draws
reset-draws: THREADS := 1
reset-draws:
	@rm -rf $(RESET_DRAWS) && mkdir -p $(RESET_DRAWS)
	cd model && python3 rotating_draws.py --reset-only --seeds $(SEEDS) --jobs $(DRAW_JOBS) \
	  > $(abspath $(RESET_DRAWS))/model.txt; status=$$?; tail -7 $(abspath $(RESET_DRAWS))/model.txt; exit $$status
	@echo $(SEED_LIST) | tr ' ' '\n' | xargs -P $(DRAW_JOBS) -I{} sh -c 'mkdir -p $(RESET_DRAWS)/seed{} && \
	  for case in skewed stalled; do { printf "%s\n" $(RESET_BENCH) +case=$$case +seed={}; } > $(RESET_DRAWS)/seed{}/$$case.f && \
	  { $(call run_sim,$(RESET_DRAWS)/seed{}/$$case.f,reset_rotating_tb,$(RESET_DRAWS)/seed{}/$$case.log) || true; }; done'
	@python3 scripts/reset_draws.py --model $(RESET_DRAWS)/model.txt --logs $(RESET_DRAWS) \
	  --label "make reset-draws SEEDS=$(SEEDS)" > $(RESET_DRAWS)/table.txt; status=$$?; \
	  grep -v '^ *[0-9]' $(RESET_DRAWS)/table.txt | grep -v '^#' | tail -12; echo "table in $(RESET_DRAWS)/table.txt"; exit $$status

# PROTOCOL MODELS
# Outside CI. Each model stops after five minutes, which counts as a failure.
.PHONY: model
model:
	proto/run.sh build/proto

# OWN CHECKS
# Scan shift through every chain of a final netlist, unknown control outputs
# of the RTL after reset, and the SLVT share of each level. They read what the
# flow has made and start no stage of it, so a missing or stale final netlist
# fails the check.
DFT := build/dft
SLVT_LIMIT := 35                # percent of the cells of each level
CELL_MODELS := $(DFT)/cells.v
SRAM_MODEL := tb/models/fakeregfile_64x64.sv
OP_NETLIST := $(OP)/views/output_port.v
SW_NETLIST := $(DFT)/enargite_switch/enargite_switch.v
OWN_CHECKS := scan-sim-output_port scan-sim-enargite_switch xcheck vt-share vt-share-output_port \
    vt-share-enargite_switch own-check-faults

.PHONY: $(OWN_CHECKS)
$(OWN_CHECKS): THREADS := 4

# The kit models regular-Vt cells only. A run-time copy repeats each cell
# under every Vt suffix.
$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --skip dff.v --out $@

# The views stage writes the partition's netlist from its final database.
op_netlist_current = test -f $(OP)/5_eco.odb -a $(OP_NETLIST) -nt $(OP)/5_eco.odb \
  || { echo "$(OP_NETLIST) is missing or older than $(OP)/5_eco.odb: make views-output_port"; exit 1; }

# The top's flow writes no netlist, so one is written from its final database
# whenever that is newer.
$(SW_NETLIST): FORCE
	@test -f $(SW)/5_eco.odb || { echo "enargite_switch has no final database $(SW)/5_eco.odb"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! $@ -nt $(SW)/5_eco.odb ]; then \
	  DATABASE=$(SW)/5_eco.odb NETLIST=$@ $(call run_pnr,scripts/write_netlist.tcl,$(@D)/netlist.log) \
	    || { tail -20 $(@D)/netlist.log; exit 1; }; \
	fi

# SCAN SHIFT
# scan_sim DIR,NETLISTS,BENCH_OPTIONS,MODELS: a shell command that passes
# only with the bench's pass line in its log
scan_sim = ( mkdir -p $(1) && python3 scripts/scan_bench.py $(3) --netlist $(2) --out $(1)/scan_setup.svh \
  && printf '%s\n' $(CELL_MODELS) $(4) $(2) tb/scan/scan_shift_tb.sv > $(1)/files.f || exit 1; \
  $(call run_sim,$(1)/files.f,scan_shift_tb,$(1)/scan.log,$(1),gates) && grep -q '^SCAN PASS' $(1)/scan.log; \
  status=$$?; grep -E '^(SCAN |chain [0-9]+:)' $(1)/scan.log || tail -20 $(1)/scan.log; exit $$status )

OP_SCAN := --top output_port --chains $(OP)/reports/scan_chains.txt --clocks core_clk \
  --high scan_en test_mode core_rst_n
SW_SCAN := --top enargite_switch --chains $(SW)/reports/scan_chains.txt \
  --partition-chains $(OP)/reports/scan_chains.txt --partition-module output_port \
  --clocks core_clk ring_clk --high scan_en test_mode core_rst_n ring_rst_n

scan-sim-output_port: $(CELL_MODELS)
	@$(op_netlist_current)
	@$(call scan_sim,$(DFT)/scan_output_port,$(OP_NETLIST),$(OP_SCAN))

scan-sim-enargite_switch: $(CELL_MODELS) $(SW_NETLIST)
	@$(op_netlist_current)
	@$(call scan_sim,$(DFT)/scan_enargite_switch,$(SW_NETLIST) $(OP_NETLIST),$(SW_SCAN),$(SRAM_MODEL))

# UNKNOWN OUTPUTS
# The top's RTL from reset, through a few hundred idle cycles and two flits
# from every ingress
XCHECK_FILES := tb/models/AND2x2_ASAP7_75t_R.sv tb/models/ICGx1_ASAP7_75t_R.sv $(SRAM_MODEL) $(sort $(SW_RTL) $(OP_RTL)) tb/xcheck/xcheck_tb.sv

# xcheck_sim DIR,FILES: a shell command that passes only with the bench's pass line
xcheck_sim = ( mkdir -p $(1) && printf '%s\n' $(2) > $(1)/files.f || exit 1; \
  $(call run_sim,$(1)/files.f,xcheck_tb,$(1)/xcheck.log) && grep -q '^XCHECK PASS' $(1)/xcheck.log; \
  status=$$?; grep -E '^(XCHECK|xcheck:)' $(1)/xcheck.log || tail -20 $(1)/xcheck.log; exit $$status )

xcheck:
	@$(call xcheck_sim,$(DFT)/xcheck,$(XCHECK_FILES))

# CHECKS INSIDE THE SWITCH
# The top-level bench may not reach inside the switch, so two wrappers of it
# check what its ports cannot show: that a closed side of a head lane holds
# zero at the partitions' pins (plan, section Head lanes), on the RTL and on
# the final netlists, and that the event counters carry into their top bits
# and wrap, on the RTL only, where the counters can be preloaded. Each run
# passes only with the bench's pass line and no failure line.
BENCH_RUNS = $(shell python3 -c "import json; print('\n'.join(json.load(open('$(1)'))['bench']['plusargs']))" | tr ' ' ',')
COUNTER_WRAP_RUNS := +test=random,+seed=1 +test=destinations +test=contention +test=ring_reset

# wrapper_sim DIR,FILES,TOP,RUNS,GATES: one run of the wrapper per entry of
# RUNS, whose plusargs are joined by commas
wrapper_sim = status=0; for run in $(4); do \
  name=$$(echo $$run | tr -c 'a-z0-9\n' '_'); mkdir -p $(1)/$$name; \
  { printf '%s\n' $(2); echo $$run | tr ',' '\n'; } > $(1)/$$name/files.f; \
  if $(call run_sim,$(1)/$$name/files.f,$(3),$(1)/$$name/sim.log,,$(5)) && grep -q '^BENCH PASS' $(1)/$$name/sim.log \
    && ! grep -q '^BENCH FAIL' $(1)/$$name/sim.log; then echo "  $$run: pass"; \
  else echo "  $$run: FAIL"; grep -m3 '^BENCH \(ERROR\|FAIL\)' $(1)/$$name/sim.log | sed 's/^/    /'; status=1; fi; \
  done; exit $$status

INSIDE_RTL := tb/models/AND2x2_ASAP7_75t_R.sv tb/models/ICGx1_ASAP7_75t_R.sv $(SRAM_MODEL) $(sort $(SW_RTL) $(OP_RTL)) \
  tb/enargite_tb.sv
.PHONY: head-lanes head-lanes-netlist counter-wrap
head-lanes head-lanes-netlist counter-wrap: THREADS := 4

head-lanes:
	@echo "head lanes on the RTL"
	@$(call wrapper_sim,$(DFT)/head_lanes,$(INSIDE_RTL) tb/internal/head_lanes_tb.sv,head_lanes_tb,$(call BENCH_RUNS,design.json))

head-lanes-netlist: $(CELL_MODELS) $(SW_NETLIST)
	@$(op_netlist_current)
	@echo "head lanes on the final netlists"
	@$(call wrapper_sim,$(DFT)/head_lanes_netlist,$(CELL_MODELS) $(SRAM_MODEL) $(SW_NETLIST) $(OP_NETLIST) \
	  tb/enargite_tb.sv tb/internal/head_lanes_tb.sv,head_lanes_tb,$(call BENCH_RUNS,design.json),gates)

counter-wrap:
	@echo "counter wrap on the RTL"
	@$(call wrapper_sim,$(DFT)/counter_wrap,$(INSIDE_RTL) tb/internal/counter_wrap_tb.sv,counter_wrap_tb,$(COUNTER_WRAP_RUNS))

# PARTITION NETLIST UNDER THE TOP'S RTL
# Sign-off's gate simulation of the partition runs the top's RTL around the
# partition's final netlist in Verilator, where the pressure reaches the
# ingress one edge later than on the RTL, so the floor checks of the pressure
# run fail (tb/pending). The same files run here in the event-driven
# simulator, and a copy of the netlist with the two pressure bits crossed
# must fail.
PRESSURE_RUNS := +test=pressure,+seed=1 +test=pressure,+seed=2 +test=pressure,+seed=3
PRESSURE_FILES = $(CELL_MODELS) $(SRAM_MODEL) $(SW_RTL) $(1) tb/enargite_tb.sv
.PHONY: pressure-netlist pressure-netlist-fault
pressure-netlist pressure-netlist-fault: THREADS := 4

pressure-netlist: $(CELL_MODELS)
	@$(op_netlist_current)
	@echo "pressure run on the top's RTL and the partition's final netlist"
	@$(call wrapper_sim,$(DFT)/pressure_netlist,$(call PRESSURE_FILES,$(OP_NETLIST)),enargite_tb,$(PRESSURE_RUNS),gates)

pressure-netlist-fault: $(CELL_MODELS)
	@$(op_netlist_current)
	@mkdir -p $(DFT)/pressure_fault
	@sed -e 's/\.Y(port_pressure\[0\])/.Y(PRESSURE_BIT)/' -e 's/\.Y(port_pressure\[1\])/.Y(port_pressure[0])/' \
	  -e 's/\.Y(PRESSURE_BIT)/.Y(port_pressure[1])/' $(OP_NETLIST) > $(DFT)/pressure_fault/output_port.v
	@! cmp -s $(OP_NETLIST) $(DFT)/pressure_fault/output_port.v || { echo "fault pressure_bits: the copy is unchanged"; exit 1; }
	@echo "fault pressure_bits"
	@if ( $(call wrapper_sim,$(DFT)/pressure_fault,$(call PRESSURE_FILES,$(DFT)/pressure_fault/output_port.v),enargite_tb,\
	  +test=pressure$(comma)+seed=1,gates) ) > $(DFT)/pressure_fault/result.txt; then echo "  the pressure run passed"; exit 1; fi
	@sed 's/^/ /' $(DFT)/pressure_fault/result.txt

# VT SHARE
# Each level counts its own cells. The partitions and register files in the
# top are levels or macros of their own.
vt-share: vt-share-output_port vt-share-enargite_switch

vt-share-output_port: $(LIB_SS)
	@$(op_netlist_current)
	@python3 scripts/vt_share.py $(OP_NETLIST) --liberty $(LIB_SS) --slvt-limit $(SLVT_LIMIT)

vt-share-enargite_switch: $(LIB_SS) $(SW_NETLIST)
	@python3 scripts/vt_share.py $(SW_NETLIST) --top enargite_switch --liberty $(LIB_SS) --slvt-limit $(SLVT_LIMIT)

# BAD INPUTS
# Each check above must fail on a broken copy of its input: a partition
# netlist with the scan input of one flop left open, the RTL with the reset
# of egr_valid taken out, and a partition netlist with every regular-Vt cell
# renamed to SLVT.
OWN_FAULTS := $(DFT)/faults

own-check-faults: $(CELL_MODELS) $(LIB_SS)
	@$(op_netlist_current)
	@rm -rf $(OWN_FAULTS) && mkdir -p $(OWN_FAULTS)/rtl
	@echo "fault scan_link"
	@python3 scripts/netlist_fault.py $(OP_NETLIST) --open-scan-input 2000 --out $(OWN_FAULTS)/scan_link.v
	@if $(call scan_sim,$(OWN_FAULTS)/scan_link,$(OWN_FAULTS)/scan_link.v,$(OP_SCAN)) > $(OWN_FAULTS)/scan_link.txt; then \
	  echo "  scan shift passed"; exit 1; fi
	@grep -E '^(SCAN FAIL|chain)' $(OWN_FAULTS)/scan_link.txt | sed 's/^/  /'
	@echo "fault reset_removed"
	@sed '/^      egr_valid <= 1.b0;$$/d' rtl/output_staging.sv > $(OWN_FAULTS)/rtl/output_staging.sv
	@! cmp -s rtl/output_staging.sv $(OWN_FAULTS)/rtl/output_staging.sv || { echo "  the copy is unchanged"; exit 1; }
	@if $(call xcheck_sim,$(OWN_FAULTS)/xcheck,$(subst rtl/output_staging.sv,$(OWN_FAULTS)/rtl/output_staging.sv,$(XCHECK_FILES))) \
	  > $(OWN_FAULTS)/xcheck.txt; then echo "  xcheck passed"; exit 1; fi
	@grep -E '^XCHECK' $(OWN_FAULTS)/xcheck.txt | sed -n '1p;$$p' | sed 's/^/  /'
	@echo "fault slvt"
	@python3 scripts/netlist_fault.py $(OP_NETLIST) --rename-vt _R _SL --out $(OWN_FAULTS)/slvt.v
	@if python3 scripts/vt_share.py $(OWN_FAULTS)/slvt.v --liberty $(LIB_SS) --slvt-limit $(SLVT_LIMIT) \
	  > $(OWN_FAULTS)/slvt.txt; then echo "  vt share passed"; exit 1; fi
	@grep '^VT FAIL' $(OWN_FAULTS)/slvt.txt | sed 's/^/  /'

# DOCUMENT PICTURES
# Copies of the layout pictures for the README, scaled to 960 pixels wide
.PHONY: doc-images
doc-images: $(OP)/output_port.png $(SW)/enargite_switch.png
	@mkdir -p doc/img
	convert $(OP)/output_port.png -resize '960x>' -colors 64 PNG8:doc/img/output_port.png
	convert $(SW)/enargite_switch.png -resize '960x>' -colors 64 PNG8:doc/img/enargite_switch.png

# HAND-OFF
# It reads the variables of the checks above, so it comes last.
include flow/handoff.mk
