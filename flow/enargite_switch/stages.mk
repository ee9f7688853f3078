# ENARGITE_SWITCH
SW := build/enargite_switch
SW_RTL := $(addprefix rtl/,enargite_switch.sv ingress_ctrl.sv head_spine.sv promotion_unit.sv ring_node.sv \
    ring_core_regs.sv sync_bit.sv reset_sync.sv sram_2p_64x64.sv clock_gate.sv)
SW_FUNC_SDC := constraints/enargite_switch/func.sdc
SW_SHIFT_SDC := constraints/enargite_switch/shift.sdc
SW_FLOW := flow/lib/flow.tcl flow/enargite_switch/setup.tcl
SW_GDS := $(SW)/enargite_switch.gds
SW_DONT_USE := DFFHQx4* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

# MACROS
# The register file has a typical view only, which serves every corner.
# The partition comes in by the views of its own flow.
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The kit's view carries placeholder internal and leakage power. Sign-off
# takes each register file at the specification's 1.0 mW on top of its view,
# so it reads a run-time copy without them. The flow keeps the kit's view.
SRAM_POWER_LIB := $(KIT)/lib/fakeregfile_64x64_timing.lib

$(SRAM_POWER_LIB): $(SRAM_LIB) scripts/sram_power_view.py
	@mkdir -p $(@D)
	@python3 scripts/sram_power_view.py $(SRAM_LIB) --out $@
# The top reads copies of the partition's views, taken whenever the top is
# built, with the sum of the netlist that they were written from. A rebuilt
# partition therefore reaches flat timing only with a rebuilt top.
OP_VIEWS := $(SW)/partition
OP_LEF := $(OP_VIEWS)/output_port.lef
OP_LIB = $(OP_VIEWS)/output_port_$(1).lib
OP_NETLIST_SUM := $(OP_VIEWS)/output_port.v.md5
OP_TAKEN := $(OP_LEF) $(foreach corner,ss tt ff,$(call OP_LIB,$(corner))) $(OP_NETLIST_SUM)
SW_LEFS := $(CELL_LEFS) $(SRAM_LEF) $(OP_LEF)

$(OP_TAKEN) &: FORCE $(OP)/views/output_port.lef
	@mkdir -p $(OP_VIEWS)
	@for file in $(notdir $(OP_TAKEN)); do \
	  cmp -s $(OP)/views/$$file $(OP_VIEWS)/$$file || { cp $(OP)/views/$$file $(OP_VIEWS)/ && echo "  $(OP_VIEWS)/$$file taken"; } \
	    || exit 1; \
	done

SW_ENV := DESIGN_BUILD=$(SW) FUNC_SDC=$(SW_FUNC_SDC) SHIFT_SDC=$(SW_SHIFT_SDC) DONT_USE="$(SW_DONT_USE)" \
    CELL_LEFS="$(SW_LEFS)" LIB_SS="$(LIB_SS) $(SRAM_LIB) $(call OP_LIB,ss)" \
    LIB_TT="$(LIB_TT) $(SRAM_LIB) $(call OP_LIB,tt)" LIB_FF="$(LIB_FF) $(SRAM_LIB) $(call OP_LIB,ff)"

.PHONY: synth-enargite_switch floorplan-enargite_switch grid-enargite_switch place-enargite_switch \
        cts-enargite_switch route-enargite_switch eco-enargite_switch views-enargite_switch gds-enargite_switch \
        picture-enargite_switch bumps-enargite_switch early-enargite_switch signoff-enargite_switch \
        clean-enargite_switch

synth-enargite_switch: $(SW)/synth/enargite_switch.v
views-enargite_switch: $(SW)/views/enargite_switch.lef
floorplan-enargite_switch: $(SW)/1_floorplan.odb
grid-enargite_switch: $(SW)/reports/grid_ir.rpt
place-enargite_switch: $(SW)/2_place.odb $(SW)/reports/place_timing.rpt
cts-enargite_switch: $(SW)/3_cts.odb
route-enargite_switch: $(SW)/4_route.odb
eco-enargite_switch: $(SW)/5_eco.odb $(SW)/enargite_switch.spef $(SW)/reports/final_slack.rpt
gds-enargite_switch: $(SW_GDS) $(SW)/enargite_switch.png
picture-enargite_switch: $(SW)/enargite_switch.png
bumps-enargite_switch: signoff/enargite_switch.bumps.toml

# SYNTHESIS
# The partition is a black box with its slow timing view.
$(SW)/synth.stamp: FORCE $(LIB_SS) $(OP_LEF)
	$(call stamp,$(SW_RTL) $(SW_FUNC_SDC) $(SYNTH_SCRIPT) $(LIB_SS) $(SRAM_LIB) $(call OP_LIB,ss),\
	  $(SYNTH_VERSION) $(SW_DONT_USE))

$(SW)/synth/enargite_switch.v: $(SW)/synth.stamp
	@mkdir -p $(@D)
	@echo "  synthesis of enargite_switch"
	@DESIGN=enargite_switch RTL_FILES="$(SW_RTL)" SDC_FILE=$(SW_FUNC_SDC) SDC_DIR=/opt/signoff \
	  LIB_FILES="$(LIB_SS) $(SRAM_LIB) $(call OP_LIB,ss)" CELL_LEFS="$(SW_LEFS)" DONT_USE="$(SW_DONT_USE)" \
	  OUT_DIR=$(@D) $(call run_synthesis,$(@D)) || { tail -20 $(@D)/synth.log; exit 1; }
	@python3 scripts/count_cells.py $@ $(LIB_SS) > $(@D)/cells.txt
	@cat $(@D)/cells.txt

# FLOORPLAN AND POWER GRID
$(SW)/floorplan.stamp: FORCE $(SW)/synth/enargite_switch.v
	$(call stamp,$(SW)/synth/enargite_switch.v $(SW_FUNC_SDC) $(SW_FLOW) $(SRAM_LEF) $(OP_LEF) \
	  flow/lib/pins.tcl flow/lib/scan.tcl flow/enargite_switch/floorplan.tcl flow/enargite_switch/pdn.tcl,$(PNR_VERSION))

$(SW)/1_floorplan.odb: $(SW)/floorplan.stamp
	@mkdir -p $(SW)/logs
	@echo "  floorplan of enargite_switch"
	@$(SW_ENV) $(call run_pnr,flow/enargite_switch/floorplan.tcl,$(SW)/logs/1_floorplan.log) \
	  || { tail -20 $(SW)/logs/1_floorplan.log; exit 1; }
	@cat $(SW)/reports/floorplan.rpt

# DROP BEFORE PLACEMENT
$(SW)/reports/grid_ir.rpt: $(SW)/1_floorplan.odb $(SW_FLOW) flow/lib/drop.tcl flow/enargite_switch/grid_ir.tcl
	@echo "  grid drop of enargite_switch"
	@$(SW_ENV) $(call run_pnr,flow/enargite_switch/grid_ir.tcl,$(SW)/logs/grid_ir.log) \
	  || { tail -20 $(SW)/logs/grid_ir.log; exit 1; }
	@cat $@

# PLACEMENT
$(SW)/place.stamp: FORCE $(SW)/1_floorplan.odb
	$(call stamp,$(SW)/1_floorplan.def $(SW_FUNC_SDC) $(SW_FLOW) flow/lib/scan.tcl \
	  flow/enargite_switch/place.tcl $(SRAM_LIB) $(call OP_LIB,ss),$(PNR_VERSION))

$(SW)/2_place.odb $(SW)/reports/place_timing.rpt &: $(SW)/place.stamp
	@mkdir -p $(SW)/logs $(SW)/reports
	@echo "  placement of enargite_switch"
	@$(SW_ENV) $(call run_pnr,flow/enargite_switch/place.tcl,$(SW)/logs/2_place.log) \
	  || { tail -20 $(SW)/logs/2_place.log; exit 1; }
	@grep -A3 "^worst setup slack" $(SW)/reports/place_timing.rpt

# CLOCK TREE
$(SW)/cts.stamp: FORCE $(SW)/2_place.odb $(LIB_FF)
	$(call stamp,$(SW)/2_place.def $(SW_FUNC_SDC) $(SW_FLOW) $(LIB_FF) $(SRAM_LIB) $(call OP_LIB,ss) $(call OP_LIB,ff) \
	  flow/lib/scan.tcl flow/enargite_switch/clock.tcl,$(PNR_VERSION))

$(SW)/3_cts.odb: $(SW)/cts.stamp
	@echo "  clock tree of enargite_switch"
	@$(SW_ENV) $(call run_pnr,flow/enargite_switch/clock.tcl,$(SW)/logs/3_cts.log) \
	  || { tail -20 $(SW)/logs/3_cts.log; exit 1; }
	@cat $(SW)/reports/cts_slack.rpt

# ROUTING
# Global routing stops the stage on any overflow, ahead of detailed routing.
$(SW)/route.stamp: FORCE $(SW)/3_cts.odb
	$(call stamp,$(SW)/3_cts.def $(SW_FUNC_SDC) $(SW_FLOW) $(LIB_FF) flow/enargite_switch/clock_lead.tcl \
	  flow/enargite_switch/route.tcl,$(PNR_VERSION))

$(SW)/4_route.odb: $(SW)/route.stamp
	@echo "  routing of enargite_switch"
	@$(SW_ENV) $(call run_pnr,flow/enargite_switch/route.tcl,$(SW)/logs/4_route.log) \
	  || { tail -20 $(SW)/logs/4_route.log; exit 1; }
	@cat $(SW)/reports/route_slack.rpt

# SIGN-OFF'S EXTRACTION
# OpenROAD's extraction with the platform's rules, the one that sign-off
# runs, for the ECO round's repair, the final timing and every SPEF that
# leaves the flow.
$(SW)/route_spef.stamp: FORCE $(SW)/4_route.odb
	$(call stamp,$(SW)/4_route.def flow/lib/extract.tcl,$(EXTRACT_VERSION))

$(SW)/4_route.spef: $(SW)/route_spef.stamp
	@echo "  extraction of the routed enargite_switch"
	@$(call extract,$(SW)/4_route.def,$@,$(SW_LEFS),$(SW)/logs/4_route_spef.log)

# ECO
# A scripted round on the routed database against extracted wires. It runs
# and reports even when it has nothing to mend.
$(SW)/eco.stamp: FORCE $(SW)/4_route.odb $(SW)/4_route.spef
	$(call stamp,$(SW)/4_route.def $(SW)/4_route.spef $(SW_FUNC_SDC) $(SW_FLOW) $(LIB_FF) flow/lib/eco.tcl \
	  flow/enargite_switch/eco.tcl,$(PNR_VERSION))

$(SW)/5_eco.odb: $(SW)/eco.stamp
	@echo "  ECO of enargite_switch"
	@$(SW_ENV) ROUTE_SPEF=$(SW)/4_route.spef $(call run_pnr,flow/enargite_switch/eco.tcl,$(SW)/logs/5_eco.log) \
	  || { tail -20 $(SW)/logs/5_eco.log; exit 1; }
	@cat $(SW)/reports/eco.rpt $(SW)/reports/eco_slack.rpt

# FINAL PARASITICS AND TIMING
# Views, flat timing, power, drop and the hand-off read this SPEF. ASAP7
# has one set of extraction rules, so it serves every corner.
$(SW)/final_spef.stamp: FORCE $(SW)/5_eco.odb
	$(call stamp,$(SW)/5_eco.def flow/lib/extract.tcl,$(EXTRACT_VERSION))

$(SW)/enargite_switch.spef: $(SW)/final_spef.stamp
	@echo "  extraction of the final enargite_switch"
	@$(call extract,$(SW)/5_eco.def,$@,$(SW_LEFS),$(SW)/logs/5_eco_spef.log)

$(SW)/final.stamp: FORCE $(SW)/enargite_switch.spef
	$(call stamp,$(SW)/5_eco.def $(SW)/enargite_switch.spef $(SW_FUNC_SDC) $(SW_FLOW) \
	  flow/enargite_switch/clock_lead.tcl flow/enargite_switch/final.tcl,$(PNR_VERSION))

$(SW)/reports/final_slack.rpt: $(SW)/final.stamp
	@for corner in SS FF; do \
	  $(SW_ENV) CORNER=$$corner $(call run_pnr,flow/enargite_switch/final.tcl,$(SW)/logs/final_$$corner.log) \
	    || { tail -20 $(SW)/logs/final_$$corner.log; exit 1; }; \
	done
	@cat $(SW)/reports/final_slack_ss.rpt $(SW)/reports/final_slack_ff.rpt > $@
	@cat $@; tail -qn1 $(SW)/reports/final_register_files_ss.rpt $(SW)/reports/final_register_files_ff.rpt

# VIEWS
# The chip holds two switches, so the top has views of its own for chip
# integration. Each corner's timing view is written in a session of its own,
# from the functional constraints without the driving cells.
$(SW)/views/views.sdc: $(SW_FUNC_SDC)
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

$(SW)/views.stamp: FORCE $(SW)/5_eco.odb $(SW)/enargite_switch.spef $(SW)/reports/final_slack.rpt $(SW)/views/views.sdc \
    $(LIB_TT) $(LIB_FF)
	$(call stamp,$(SW)/5_eco.def $(SW)/enargite_switch.spef $(SW)/views/views.sdc $(SW_FLOW) \
	  flow/lib/views.tcl flow/enargite_switch/views.tcl $(call OP_LIB,ss) $(call OP_LIB,tt) $(call OP_LIB,ff),$(PNR_VERSION))

$(SW)/views/enargite_switch.lef: $(SW)/views.stamp
	@echo "  views of enargite_switch"
	@for corner in SS TT FF; do \
	  $(SW_ENV) CORNER=$$corner $(call run_pnr,flow/enargite_switch/views.tcl,$(SW)/logs/views_$$corner.log) \
	    || { tail -20 $(SW)/logs/views_$$corner.log; exit 1; }; \
	done

# GDS
# The partitions come in by their own GDS. The register file has no layout
# in the platform and stays an empty cell, as its LEF is all that sign-off
# takes of it.
$(SW)/gds.stamp: FORCE $(SW)/5_eco.odb $(OP_GDS)
	$(call stamp,$(SW)/5_eco.def $(OP_GDS) flow/lib/stream_gds.py $(CELL_GDS),)

$(SW_GDS): $(SW)/gds.stamp
	@echo "  GDS of enargite_switch"
	@$(PYTHON_EXE) flow/lib/stream_gds.py --def $(SW)/5_eco.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SW_LEFS) --merge $(OP_GDS) $(CELL_GDS) --allow-empty 'fakeregfile_.*' \
	  --top enargite_switch --out $@ > $(SW)/logs/gds.log 2>&1 || { tail -20 $(SW)/logs/gds.log; exit 1; }
	@tail -1 $(SW)/logs/gds.log

# PICTURE
# The die is 4.6 times as wide as it is high, so the picture is wide enough
# to show the cells.
$(SW)/picture.stamp: FORCE $(SW)/5_eco.odb
	$(call stamp,$(SW)/5_eco.def flow/lib/picture.tcl,)

$(SW)/enargite_switch.png: $(SW)/picture.stamp
	@$(SW_ENV) QT_QPA_PLATFORM=offscreen DEF=$(SW)/5_eco.def IMAGE=$@ IMAGE_WIDTH=2400 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl > $(SW)/logs/picture.log 2>&1 \
	  || { tail -20 $(SW)/logs/picture.log; exit 1; }

# BUMPS FOR SIGN-OFF
# The power grid stage writes the feed points under the bump pads. The
# sign-off configuration includes a committed copy, renewed here when the
# grid moves them.
signoff/enargite_switch.bumps.toml: $(SW)/1_floorplan.odb
	@cmp -s $(SW)/grid/power_sources.toml $@ || { cp $(SW)/grid/power_sources.toml $@; echo "  $@ renewed"; }

# CHECKS
# The routed top against its floorplan targets, and a copy with u_port7
# moved 10 um east, which the check must fail.
.PHONY: check-enargite_switch check-enargite_switch-fault
TOP_CHECK = python3 scripts/check_top_floorplan.py --lef $(OP_LEF) --count 8 --max-channel 10

check-enargite_switch: $(SW)/5_eco.odb
	@$(TOP_CHECK) --def $(SW)/5_eco.def

check-enargite_switch-fault: $(SW)/5_eco.odb
	@mkdir -p build/ci_faults
	@awk '$$2 == "u_port7" && $$3 == "output_port" { $$7 += 10000 } { print }' $(SW)/5_eco.def \
	  > build/ci_faults/moved_partition.def
	@! cmp -s $(SW)/5_eco.def build/ci_faults/moved_partition.def || { echo "fault moved_partition: the copy is unchanged"; exit 1; }
	@echo "fault moved_partition"
	@if $(TOP_CHECK) --def build/ci_faults/moved_partition.def > build/ci_faults/moved_partition.txt; then \
	  echo "  the check passed"; exit 1; fi
	@grep '^FAIL' build/ci_faults/moved_partition.txt | sed 's/^/  /'

early-enargite_switch: $(SW)/2_place.odb signoff/enargite_switch.bumps.toml $(SRAM_POWER_LIB)
	signoff run signoff/enargite_switch.toml --early $(SW)/2_place.def

# SIGN-OFF
# The whole run takes about two hours, most of them in DRC over 304 windows
# of about half a gigabyte each, and writes build/signoff/enargite_switch.
# It needs the partition's own run, which gives the partitions' power.
SIGNOFF_JOBS ?= 10

# The top takes the partitions' power from the partition's run.
SW_CONFIG := signoff/enargite_switch.limits.toml signoff/enargite_switch.bumps.toml
SW_SIGNED := signoff/enargite_switch.toml $(SW_CONFIG) $(SW_GDS) $(SW)/5_eco.def $(SW)/synth/enargite_switch.v \
  $(SRAM_POWER_LIB) $(OP_SIGNED) \
  build/signoff/output_port/verdict.txt
$(eval $(call signoff_level,enargite_switch,signoff/enargite_switch.toml,$(SIGNOFF_JOBS),$(SW_SIGNED)))

signoff-enargite_switch: build/signoff/enargite_switch/verdict.txt
	@cat $<

clean-enargite_switch:
	rm -rf $(SW)

include flow/enargite_switch/hold_trial.mk
