# RUNS
# The sign-off runs of the layouts in the build folder. Every generated file
# and every check line names them.
HANDOFF_RUN_output_port := P9
HANDOFF_RUN_enargite_switch := T11

HANDOFF_TOP := $(SW)
HANDOFF_TOP_GDS := $(SW_GDS)
HANDOFF_SIGNOFF_output_port := output_port
HANDOFF_SIGNOFF_enargite_switch := enargite_switch

HANDOFF := build/handoff
HANDOFF_CHECK := build/handoff_check
HANDOFF_LEVELS := output_port enargite_switch
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_TOLERANCE_PCT := 2              # of the period, the record's tolerance on a slack

.PHONY: handoff handoff-check handoff-check-fault handoff-reports

upper_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
lower_corner = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(call upper_corner,$(word 2,$(subst _, ,$(1))))

# COPIES
HANDOFF_OP_VIEWS := output_port.lef output_port.v output_port.spef output_port_ss.lib output_port_tt.lib output_port_ff.lib
HANDOFF_SW_VIEWS := enargite_switch.lef enargite_switch_ss.lib enargite_switch_tt.lib enargite_switch_ff.lib
HANDOFF_COPIES := $(HANDOFF)/output_port/output_port.gds $(addprefix $(HANDOFF)/output_port/,$(HANDOFF_OP_VIEWS)) \
    $(HANDOFF)/enargite_switch/enargite_switch.gds $(HANDOFF)/enargite_switch/enargite_switch.v \
    $(HANDOFF)/enargite_switch/enargite_switch.spef $(addprefix $(HANDOFF)/enargite_switch/,$(HANDOFF_SW_VIEWS))

$(HANDOFF)/output_port/output_port.gds: $(OP_GDS)
$(addprefix $(HANDOFF)/output_port/,$(HANDOFF_OP_VIEWS)): $(HANDOFF)/output_port/%: $(OP)/views/output_port.lef \
    $(OP)/views/output_port.spef
$(HANDOFF)/enargite_switch/enargite_switch.gds: $(HANDOFF_TOP_GDS)
$(HANDOFF)/enargite_switch/enargite_switch.v: $(HANDOFF_TOP)/5_eco.odb
$(HANDOFF)/enargite_switch/enargite_switch.spef: $(HANDOFF_TOP)/enargite_switch.spef
$(addprefix $(HANDOFF)/enargite_switch/,$(HANDOFF_SW_VIEWS)): $(HANDOFF)/enargite_switch/%: \
    $(HANDOFF_TOP)/views/enargite_switch.lef

# A view stage writes several files, of which only one is its target, so
# each copy is taken from the folder of its prerequisite.
$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	@cp $(dir $<)$(@F) $@

# CONSTRAINTS
# One file per mode and corner, written from the mode's constraints in a
# timing session on the hand-off netlist and SPEF, because the mean clock
# arrival that the port budgets count from moves with the corner.
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF)/$(level)/$(mode)_$(corner).sdc)))

handoff_lefs_output_port = $(TECH_LEF) $(CELL_LEFS)
handoff_lefs_enargite_switch = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(HANDOFF)/output_port/output_port.lef

# The kit's clock gates pass an edge only under a condition on ENA and SE,
# and the timer passes none where case analysis holds SE at 1. In shift mode
# every register behind a clock gate would then go untimed, and shift setup
# would read up to 290 ps better than in sign-off, which times them. The
# sessions therefore read copies of the sequential views without that
# condition.
HANDOFF_LIB := $(HANDOFF_CHECK)/lib
handoff_kit_libs = $(foreach lib,$(LIB_$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIB)/$(notdir $(lib)),$(lib)))
handoff_libs_output_port = $(call handoff_kit_libs,$(1))
handoff_libs_enargite_switch = $(call handoff_kit_libs,$(1)) $(SRAM_POWER_LIB) \
    $(HANDOFF)/output_port/output_port_$(call lower_corner,$(1)).lib
HANDOFF_KIT_LIBS := $(foreach corner,SS TT FF,$(call handoff_kit_libs,$(corner)))

$(HANDOFF_LIB)/%.lib: $(KIT)/lib/%.lib
	@mkdir -p $(@D)
	@sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@
	@! cmp -s $< $@ && ! grep -q 'when : "(ENA)' $@ || { echo "$@: the clock gate condition was not removed"; rm -f $@; exit 1; }

HANDOFF_OP_INPUTS = $(HANDOFF)/output_port/output_port.v $(HANDOFF)/output_port/output_port.spef $(HANDOFF_KIT_LIBS)
HANDOFF_SW_INPUTS = $(HANDOFF)/enargite_switch/enargite_switch.v $(HANDOFF)/enargite_switch/enargite_switch.spef \
    $(HANDOFF)/output_port/output_port.lef $(addprefix $(HANDOFF)/output_port/,output_port_ss.lib output_port_tt.lib \
    output_port_ff.lib) $(SRAM_POWER_LIB) $(HANDOFF_KIT_LIBS)

# The mode constraints that the layouts were signed off with: the working
# copies, or those of the layouts' own commit when the working copies have
# moved on, as in
#   make handoff HANDOFF_CONSTRAINTS=DIR
HANDOFF_CONSTRAINTS ?= constraints

# handoff_session STEP,LEVEL,MODE,CORNER,LOG,SETTINGS: a timing session of
# scripts/handoff_sdc.tcl
handoff_session = HANDOFF_STEP=$(1) TOP=$(2) MODE=$(3) CORNER=$(4) RUN=$(HANDOFF_RUN_$(2)) \
  NETLIST=$(HANDOFF)/$(2)/$(2).v SPEF=$(HANDOFF)/$(2)/$(2).spef LEFS="$(handoff_lefs_$(2))" \
  LIBS="$(call handoff_libs_$(2),$(4))" $(6) \
  $(call run_pnr,scripts/handoff_sdc.tcl,$(5))

$(filter $(HANDOFF)/output_port/%,$(HANDOFF_SDCS)): THREADS := 4
$(filter $(HANDOFF)/output_port/%,$(HANDOFF_SDCS)): $(HANDOFF)/output_port/%.sdc: \
    $(addprefix $(HANDOFF_CONSTRAINTS)/output_port/,func.sdc shift.sdc) scripts/handoff_sdc.tcl flow/handoff.mk \
    $(HANDOFF_OP_INPUTS)
	@mkdir -p $(HANDOFF_CHECK)/logs
	@echo "  hand-off constraints output_port $*"
	@$(call handoff_session,write,output_port,$(call handoff_mode,$*),$(call handoff_corner,$*),\
	  $(HANDOFF_CHECK)/logs/output_port_$*.write.log,MODE_SDC=$(HANDOFF_CONSTRAINTS)/output_port/$(call handoff_mode,$*).sdc \
	  SOURCE_NAME=constraints/output_port/$(call handoff_mode,$*).sdc OUT_SDC=$@) \
	  || { grep -h 'HANDOFF FAIL\|Error' $(HANDOFF_CHECK)/logs/output_port_$*.write.log | tail -5; rm -f $@; exit 1; }

$(filter $(HANDOFF)/enargite_switch/%,$(HANDOFF_SDCS)): THREADS := 4
$(filter $(HANDOFF)/enargite_switch/%,$(HANDOFF_SDCS)): $(HANDOFF)/enargite_switch/%.sdc: \
    $(addprefix $(HANDOFF_CONSTRAINTS)/enargite_switch/,func.sdc shift.sdc) scripts/handoff_sdc.tcl flow/handoff.mk \
    $(HANDOFF_SW_INPUTS)
	@mkdir -p $(HANDOFF_CHECK)/logs
	@echo "  hand-off constraints enargite_switch $*"
	@$(call handoff_session,write,enargite_switch,$(call handoff_mode,$*),$(call handoff_corner,$*),\
	  $(HANDOFF_CHECK)/logs/enargite_switch_$*.write.log,MODE_SDC=$(HANDOFF_CONSTRAINTS)/enargite_switch/$(call handoff_mode,$*).sdc \
	  SOURCE_NAME=constraints/enargite_switch/$(call handoff_mode,$*).sdc OUT_SDC=$@) \
	  || { grep -h 'HANDOFF FAIL\|Error' $(HANDOFF_CHECK)/logs/enargite_switch_$*.write.log | tail -5; rm -f $@; exit 1; }

# HAND-OFF FOLDER
# GDS, LEF, the timing views of SS, TT and FF, the final netlist, its SPEF
# from sign-off's extraction, and the constraints of each mode and corner,
# for each level. The copies of the mode constraints that sign-off reads are
# removed, because they need the sign-off tool's helper.
handoff: $(HANDOFF_COPIES) $(HANDOFF_SDCS)
	@rm -f $(HANDOFF)/*/func.sdc $(HANDOFF)/*/shift.sdc
	@cd $(HANDOFF) && find . -type f ! -name MD5SUMS | sort | xargs md5sum > MD5SUMS
	@cd $(HANDOFF) && ls -l $(HANDOFF_LEVELS) | grep -v '^total'

# READ-BACK CHECK
# Each hand-off SDC is read alone in a session of its own with the hand-off
# netlist and SPEF, and its worst setup and hold slacks must lie within the
# record's tolerance of those that sign-off gave the same mode and corner.
# The sign-off report must be that of the recorded run. A session that
# fails still leaves its verdict, so that every session runs. The check
# then fails if any verdict failed or is missing, and removes the failed
# ones, so that they run again.
HANDOFF_VERDICTS := $(patsubst $(HANDOFF)/%.sdc,$(HANDOFF_CHECK)/%/verdict.txt,$(HANDOFF_SDCS))

# handoff_time LEVEL,MODE_CORNER,SDC,DIR: a shell command that times SDC,
# writes the session's verdict lines to DIR/verdict.txt and passes only
# with a verdict that passes
handoff_time = mkdir -p $(4) && rm -f $(4)/verdict.txt; \
  $(call handoff_session,time,$(1),$(call handoff_mode,$(2)),$(call handoff_corner,$(2)),$(4)/session.log,\
    SDC=$(3) OUT_DIR=$(4) SIGNOFF_REPORT=build/signoff/$(HANDOFF_SIGNOFF_$(1))/report.json RECORD=runs/signoff.csv \
    RECORD_NAME=$(HANDOFF_SIGNOFF_$(1)) \
    TOLERANCE_PCT=$(HANDOFF_TOLERANCE_PCT)); \
  status=$$?; grep -h '^HANDOFF ' $(4)/session.log > $(4)/lines.txt; \
  [ $$status -eq 0 ] || grep -q '^HANDOFF FAIL' $(4)/lines.txt \
    || echo "HANDOFF FAIL $(1) $(2): the session stopped (exit $$status)" >> $(4)/lines.txt; \
  grep -q '^HANDOFF PASS' $(4)/lines.txt || grep -q '^HANDOFF FAIL' $(4)/lines.txt \
    || echo "HANDOFF FAIL $(1) $(2): no verdict" >> $(4)/lines.txt; \
  mv $(4)/lines.txt $(4)/verdict.txt; ! grep -q '^HANDOFF FAIL' $(4)/verdict.txt

$(HANDOFF_VERDICTS): THREADS := 4
$(HANDOFF_VERDICTS): $(HANDOFF_CHECK)/%/verdict.txt: $(HANDOFF)/%.sdc runs/signoff.csv \
    $(wildcard build/signoff/*/report.json)
	@echo "  read-back $*"
	@$(call handoff_time,$(word 1,$(subst /, ,$*)),$(notdir $*),$<,$(@D)) || true

handoff-check: $(HANDOFF_VERDICTS)
	@cat $^ | tee $(HANDOFF_CHECK)/verdicts.txt | sed 's/^HANDOFF //'
	@for verdict in $^; do ! grep -q '^HANDOFF FAIL' $$verdict || rm $$verdict; done
	@awk '$$2 == "PASS" { passed++ } $$2 == "FAIL" { failed++ } \
	  END { printf "handoff-check: %d passed, %d failed\n", passed, failed; \
	  exit (failed > 0 || passed != 2 * $(words $(HANDOFF_VERDICTS))) }' $(HANDOFF_CHECK)/verdicts.txt

# BAD INPUT
# The partition's functional SS constraints with the first maximum input
# delay 50 ps later must fail the check.
HANDOFF_FAULT := $(HANDOFF_CHECK)/fault/output_port/func_ss

handoff-check-fault: THREADS := 4
handoff-check-fault: $(HANDOFF)/output_port/func_ss.sdc
	@mkdir -p $(HANDOFF_FAULT)
	@awk '!done && /^set_input_delay .*-max / { for (i = 1; i < NF; i++) if ($$i == "-max") { $$(i + 1) += 50; break }; done = 1 } \
	  { print }' $< > $(HANDOFF_FAULT)/func_ss.sdc
	@! cmp -s $< $(HANDOFF_FAULT)/func_ss.sdc || { echo "fault input_delay: the copy is unchanged"; exit 1; }
	@echo "fault input_delay"
	@diff $< $(HANDOFF_FAULT)/func_ss.sdc | grep '^[<>]' | sed 's/^/  /'
	@if ( $(call handoff_time,output_port,func_ss,$(HANDOFF_FAULT)/func_ss.sdc,$(HANDOFF_FAULT)) ); then \
	  echo "  the check passed"; exit 1; fi
	@sed 's/^HANDOFF /  /' $(HANDOFF_FAULT)/verdict.txt

# REPORTS
# The drop and flat timing that go with the hand-off, made by their own
# targets into the hand-off folder. Flat timing reads the hand-off netlists
# and SPEF, and holds the partition netlist to the sum that the top recorded
# when it took the partition's views. The drop reads the final databases of
# the same layouts, at seed 70's permutation, the peak since the head lanes
# close on the far side (plan, section Head lanes).
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_LAYOUTS = $(HANDOFF_RUN_enargite_switch)/$(HANDOFF_RUN_output_port)

handoff-reports: $(HANDOFF_COPIES)
	@$(MAKE) --no-print-directory ir IR=$(HANDOFF_REPORTS)/ir IR_SEED=70 IR_RUN="$(HANDOFF_LAYOUTS)" IR_SW=$(HANDOFF_TOP) \
	  IR_SOURCES=$(HANDOFF_TOP)/grid
	@$(MAKE) --no-print-directory flat-timing clock-skew FLAT=$(HANDOFF_REPORTS)/flat \
	  FLAT_TOP_DIR=$(HANDOFF)/enargite_switch FLAT_PARTITION_VIEWS=$(HANDOFF)/output_port \
	  FLAT_PARTITION_SUM=$(OP_NETLIST_SUM) FLAT_RUN="$(HANDOFF_LAYOUTS)"
