# RELEASE 1.2: PRESSURE FLOOR ECO
# Release 1.1 stays as it is. Its RTL and bench are copied here and patched
# from eco/, the patched RTL is synthesized as the reference of the change,
# and the change is made by a script on release 1.1's final top database.
FL := build/enargite_switch_floor
FL_SOURCES := $(FL)/sources
FL_RTL := $(addprefix $(FL_SOURCES)/,$(SW_RTL))
FL_PATCHES := $(sort $(wildcard eco/*.patch))

# PATCHED SOURCES
# The whole rtl/ and tb/ and the design description are copied, so that the
# patches apply to exactly what release 1.1 holds. Paths in the copy of the
# design description point into the copy.
$(FL)/sources.stamp: FORCE
	$(call stamp,$(wildcard rtl/*.sv) $(shell find tb -type f | sort) design.json $(FL_PATCHES),)

$(FL_SOURCES)/design.json: $(FL)/sources.stamp
	@rm -rf $(FL_SOURCES) && mkdir -p $(FL_SOURCES)
	@cp -r rtl tb design.json $(FL_SOURCES)/
	@cd $(FL_SOURCES) && for patch in $(FL_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch > /dev/null || { echo "$$patch does not apply"; exit 1; }; \
	done
	@sed -i -e 's#"rtl/#"$(FL_SOURCES)/rtl/#' -e 's#"tb/#"$(FL_SOURCES)/tb/#' $@
	@echo "  $(FL_SOURCES): release 1.1 sources with $(FL_PATCHES)"

.PHONY: sources-floor synth-floor eco-floor gds-floor picture-floor
sources-floor: $(FL_SOURCES)/design.json
synth-floor: $(FL)/synth/enargite_switch.v

# SYNTHESIS OF THE PATCHED RTL
# Settings as for release 1.1, so that the netlist is the reference of the
# change for equivalence and names the new registers as the ECO does.
$(FL)/synth.stamp: FORCE $(FL_SOURCES)/design.json $(LIB_SS) $(OP_LEF)
	$(call stamp,$(FL_RTL) $(SW_FUNC_SDC) $(SYNTH_SCRIPT) $(LIB_SS) $(SRAM_LIB) $(call OP_LIB,ss),\
	  $(SYNTH_VERSION) $(SW_DONT_USE))

$(FL)/synth/enargite_switch.v: $(FL)/synth.stamp
	@mkdir -p $(@D)
	@echo "  synthesis of the patched enargite_switch"
	@DESIGN=enargite_switch RTL_FILES="$(FL_RTL)" SDC_FILE=$(SW_FUNC_SDC) SDC_DIR=/opt/signoff \
	  LIB_FILES="$(LIB_SS) $(SRAM_LIB) $(call OP_LIB,ss)" CELL_LEFS="$(SW_LEFS)" DONT_USE="$(SW_DONT_USE)" \
	  OUT_DIR=$(@D) $(call run_synthesis,$(@D)) || { tail -20 $(@D)/synth.log; exit 1; }
	@python3 scripts/count_cells.py $@ $(LIB_SS) > $(@D)/cells.txt
	@cat $(@D)/cells.txt

# ECO ON RELEASE 1.1'S FINAL TOP
# The patch, its repair and legalization, and the routing of the touched
# nets, in one scripted stage. Its database keeps the name of the final
# stage, so that views, netlist and GDS are written as for release 1.1.
FL_ENV := $(subst DESIGN_BUILD=$(SW),DESIGN_BUILD=$(FL),$(SW_ENV)) START_DB=$(SW)/5_eco.odb

$(FL)/eco.stamp: FORCE $(SW)/5_eco.odb $(FL)/synth/enargite_switch.v
	$(call stamp,$(SW)/5_eco.def $(SW_FUNC_SDC) $(SW_FLOW) $(LIB_FF) flow/lib/eco.tcl flow/lib/patch.tcl \
	  flow/enargite_switch/floor_eco.tcl,$(PNR_VERSION))

$(FL)/5_eco.odb: $(FL)/eco.stamp
	@mkdir -p $(FL)/logs
	@echo "  ECO of release 1.2 on release 1.1's top"
	@$(FL_ENV) $(call run_pnr,flow/enargite_switch/floor_eco.tcl,$(FL)/logs/5_eco.log) \
	  || { tail -20 $(FL)/logs/5_eco.log; exit 1; }
	@cat $(FL)/reports/eco.rpt $(FL)/reports/eco_slack.rpt

eco-floor: $(FL)/5_eco.odb

# TAKEN FROM RELEASE 1.1
# The changed top keeps the partition views and the bump feed points of
# release 1.1's top, copied beside its own database as for that top.
FL_TAKEN := $(addprefix $(FL)/partition/,$(notdir $(OP_TAKEN))) $(FL)/grid/VDD.vsrc $(FL)/grid/VSS.vsrc $(FL)/grid/bumps.txt

$(FL_TAKEN) &: FORCE $(OP_TAKEN) $(SW)/1_floorplan.odb
	@mkdir -p $(FL)/partition $(FL)/grid
	@for file in $(OP_TAKEN) $(SW)/grid/VDD.vsrc $(SW)/grid/VSS.vsrc $(SW)/grid/bumps.txt; do \
	  target=$(FL)/$$(basename $$(dirname $$file))/$$(basename $$file); \
	  cmp -s $$file $$target || cp $$file $$target || exit 1; \
	done

# VIEWS, GDS AND PICTURE
# As for release 1.1's top, from the ECO's database.
$(FL)/views/views.sdc: $(SW_FUNC_SDC)
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

$(FL)/views.stamp: FORCE $(FL)/5_eco.odb $(FL)/views/views.sdc $(LIB_TT) $(LIB_FF) $(FL_TAKEN)
	$(call stamp,$(FL)/5_eco.def $(FL)/enargite_switch.spef $(FL)/views/views.sdc $(SW_FLOW) \
	  flow/lib/views.tcl flow/enargite_switch/views.tcl $(call OP_LIB,ss) $(call OP_LIB,tt) $(call OP_LIB,ff),$(PNR_VERSION))

$(FL)/views/enargite_switch.lef: $(FL)/views.stamp
	@echo "  views of the changed enargite_switch"
	@for corner in SS TT FF; do \
	  $(FL_ENV) CORNER=$$corner $(call run_pnr,flow/enargite_switch/views.tcl,$(FL)/logs/views_$$corner.log) \
	    || { tail -20 $(FL)/logs/views_$$corner.log; exit 1; }; \
	done

FL_GDS := $(FL)/enargite_switch.gds

$(FL)/gds.stamp: FORCE $(FL)/5_eco.odb $(OP_GDS)
	$(call stamp,$(FL)/5_eco.def $(OP_GDS) flow/lib/stream_gds.py $(CELL_GDS),)

$(FL_GDS): $(FL)/gds.stamp
	@echo "  GDS of the changed enargite_switch"
	@$(PYTHON_EXE) flow/lib/stream_gds.py --def $(FL)/5_eco.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SW_LEFS) --merge $(OP_GDS) $(CELL_GDS) --allow-empty 'fakeregfile_.*' \
	  --top enargite_switch --out $@ > $(FL)/logs/gds.log 2>&1 || { tail -20 $(FL)/logs/gds.log; exit 1; }
	@tail -1 $(FL)/logs/gds.log

$(FL)/picture.stamp: FORCE $(FL)/5_eco.odb
	$(call stamp,$(FL)/5_eco.def flow/lib/picture.tcl,)

$(FL)/enargite_switch.png: $(FL)/picture.stamp
	@$(FL_ENV) QT_QPA_PLATFORM=offscreen DEF=$(FL)/5_eco.def IMAGE=$@ IMAGE_WIDTH=2400 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl > $(FL)/logs/picture.log 2>&1 \
	  || { tail -20 $(FL)/logs/picture.log; exit 1; }

views-floor: $(FL)/views/enargite_switch.lef
gds-floor: $(FL_GDS) $(FL)/enargite_switch.png
picture-floor: $(FL)/enargite_switch.png

# SIGN-OFF OF THE CHANGED TOP
# It reads release 1.1's final top as the start of its frozen check.
FL_SIGNED := signoff/enargite_switch_floor.toml $(SW_CONFIG) $(FL_GDS) $(FL)/5_eco.def $(FL)/synth/enargite_switch.v $(FL_SOURCES)/design.json $(FL_PATCHES) $(SW)/5_eco.def \
  $(SRAM_POWER_LIB) $(OP_SIGNED) build/signoff/output_port/verdict.txt
$(eval $(call signoff_level,enargite_switch_floor,signoff/enargite_switch_floor.toml,$(SIGNOFF_JOBS),$(FL_SIGNED)))

signoff-floor: build/signoff/enargite_switch_floor/verdict.txt
	@cat $<

# OWN CHECKS ON THE CHANGED TOP
# The same scripts as for release 1.1's top, on the ECO's database, netlist
# and chains, with the patched RTL and bench where they run a simulation.
FL_NETLIST = $(DFT)/enargite_switch_floor/enargite_switch.v
FL_SCAN = --top enargite_switch --chains $(FL)/reports/scan_chains.txt \
  --partition-chains $(OP)/reports/scan_chains.txt --partition-module output_port \
  --clocks core_clk ring_clk --high scan_en test_mode core_rst_n ring_rst_n
FL_XCHECK_FILES = tb/models/AND2x2_ASAP7_75t_R.sv tb/models/ICGx1_ASAP7_75t_R.sv $(SRAM_MODEL) \
  $(sort $(FL_RTL) $(addprefix $(FL_SOURCES)/,$(OP_RTL))) $(FL_SOURCES)/tb/xcheck/xcheck_tb.sv
FL_CHECK_VARS := IR_SW=$(FL) IR_SOURCES=$(FL)/grid IR_DESIGN=$(FL_SOURCES)/design.json \
  IR_BENCH=$(FL_SOURCES)/tb/enargite_tb.sv POWER_SW=$(FL) POWER_DESIGN=$(FL_SOURCES)/design.json \
  POWER_BENCH=$(FL_SOURCES)/tb/enargite_tb.sv FLAT_TOP_DIR=$(FL) FLAT=build/flat_floor

$(FL_NETLIST): FORCE
	@test -f $(FL)/5_eco.odb || { echo "the changed top has no final database $(FL)/5_eco.odb"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! $@ -nt $(FL)/5_eco.odb ]; then \
	  DATABASE=$(FL)/5_eco.odb NETLIST=$@ $(call run_pnr,scripts/write_netlist.tcl,$(@D)/netlist.log) \
	    || { tail -20 $(@D)/netlist.log; exit 1; }; \
	fi

.PHONY: own-checks-floor check-floor scan-sim-floor xcheck-floor vt-share-floor flat-timing-floor ir-floor \
    ir-seed70-floor peak-power-floor head-lanes-floor head-lanes-netlist-floor counter-wrap-floor
own-checks-floor: check-floor scan-sim-floor xcheck-floor vt-share-floor flat-timing-floor ir-floor ir-seed70-floor \
    peak-power-floor head-lanes-floor head-lanes-netlist-floor counter-wrap-floor

check-floor: $(FL)/5_eco.odb
	@$(TOP_CHECK) --def $(FL)/5_eco.def

scan-sim-floor: THREADS := 4
scan-sim-floor: $(CELL_MODELS) $(FL_NETLIST)
	@$(op_netlist_current)
	@$(call scan_sim,$(DFT)/scan_floor,$(FL_NETLIST) $(OP_NETLIST),$(FL_SCAN),$(SRAM_MODEL))

xcheck-floor: THREADS := 4
xcheck-floor: $(FL_SOURCES)/design.json
	@$(call xcheck_sim,$(DFT)/xcheck_floor,$(FL_XCHECK_FILES))

vt-share-floor: $(LIB_SS) $(FL_NETLIST)
	@python3 scripts/vt_share.py $(FL_NETLIST) --top enargite_switch --liberty $(LIB_SS) --slvt-limit $(SLVT_LIMIT)

flat-timing-floor: $(FL)/5_eco.odb $(FL_TAKEN)
	@$(MAKE) --no-print-directory flat-timing clock-skew $(FL_CHECK_VARS) FLAT_RUN="changed top"

ir-floor: $(FL)/5_eco.odb $(FL_TAKEN) $(FL_SOURCES)/design.json
	@$(MAKE) --no-print-directory ir $(FL_CHECK_VARS) IR=build/ir_floor

ir-seed70-floor: $(FL)/5_eco.odb $(FL_TAKEN) $(FL_SOURCES)/design.json
	@$(MAKE) --no-print-directory ir IR_SEED=70 $(FL_CHECK_VARS) IR=build/ir_floor-seed70

peak-power-floor: $(FL)/5_eco.odb $(FL_SOURCES)/design.json
	@$(MAKE) --no-print-directory stage-power POWER_STAGE=5_eco POWER_SEED=70 POWER_PARTITION_MW=5.106 \
	  $(FL_CHECK_VARS) POWER_OUT=build/power_floor/5_eco-seed70

FL_INSIDE_RTL = tb/models/AND2x2_ASAP7_75t_R.sv tb/models/ICGx1_ASAP7_75t_R.sv $(SRAM_MODEL) \
  $(sort $(FL_RTL) $(addprefix $(FL_SOURCES)/,$(OP_RTL))) $(FL_SOURCES)/tb/enargite_tb.sv
head-lanes-floor head-lanes-netlist-floor counter-wrap-floor: THREADS := 4

head-lanes-floor: $(FL_SOURCES)/design.json
	@echo "head lanes on the patched RTL"
	@$(call wrapper_sim,$(DFT)/head_lanes_floor,$(FL_INSIDE_RTL) $(FL_SOURCES)/tb/internal/head_lanes_tb.sv,head_lanes_tb,\
	  $(call BENCH_RUNS,$(FL_SOURCES)/design.json))

head-lanes-netlist-floor: $(CELL_MODELS) $(FL_NETLIST) $(FL_SOURCES)/design.json
	@$(op_netlist_current)
	@echo "head lanes on the changed top's netlists"
	@$(call wrapper_sim,$(DFT)/head_lanes_netlist_floor,$(CELL_MODELS) $(SRAM_MODEL) $(FL_NETLIST) $(OP_NETLIST) \
	  $(FL_SOURCES)/tb/enargite_tb.sv $(FL_SOURCES)/tb/internal/head_lanes_tb.sv,head_lanes_tb,\
	  $(call BENCH_RUNS,$(FL_SOURCES)/design.json),gates)

counter-wrap-floor: $(FL_SOURCES)/design.json
	@echo "counter wrap on the patched RTL"
	@$(call wrapper_sim,$(DFT)/counter_wrap_floor,$(FL_INSIDE_RTL) $(FL_SOURCES)/tb/internal/counter_wrap_tb.sv,\
	  counter_wrap_tb,$(COUNTER_WRAP_RUNS))
