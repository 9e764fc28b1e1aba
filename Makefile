# Queich-DQB build

include tools/tools.mk

.DELETE_ON_ERROR:

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
THREADS ?= 8
export THREADS

# Kit views (ASAP7, slow corner)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_FLAVOURS ?= LVT RVT SLVT
PRIMARY_VT_TAG := $(patsubst %VT,%,$(firstword $(VT_FLAVOURS)))
# Flops come from the first flavour only; the clock gate wrapper names the RVT gate, so that library is read too
slow_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(1))_SS_nldm_220123.lib \
	$(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(if $(filter RVT,$(firstword $(1))),,$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)
SLOW_CELL_LIBS := $(call slow_libs,$(VT_FLAVOURS))
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)

# DFFHQx4 has no scan twin; scan flops and clock gates come only by swap and by the RTL's wrappers
DONT_USE := DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
	$(if $(filter R,$(PRIMARY_VT_TAG)),,DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R)
export PLATFORM_DIR TECH_LEF CELL_LEFS PRIMARY_VT_TAG DONT_USE
export FLOW_DIR := $(CURDIR)/flow

# RTL
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
CHAN_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/chan/*.sv))
TOP_RTL := $(CHAN_RTL) $(sort $(wildcard rtl/top/*.sv))

# One setting of a level: $(call setting,FILE,NAME)
setting = $(shell sed -n 's/^$(2) *= *//p' $(1))

# Settings of a level as NAME="value" words for env
settings_env = $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *= *\(.*\)$$/\1="\2"/p' $(1))

# Stamp of a stage's inputs by content; kit files count by path
stamp = $(PYTHON) flow/stamp.py $(1) --text "$(2)" $(3)

.PHONY: FORCE
FORCE:

## Channel partition

CHAN := build/chan
CHAN_SETTINGS := flow/dqb_chan/config.mk
CHAN_FINISH := flow/dqb_chan/finish.mk
CHAN_SDC := constraints/dqb_chan.func.sdc
CHAN_MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
CHAN_MACRO_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef
CHAN_LIBS := $(SLOW_CELL_LIBS) $(CHAN_MACRO_LIBS)
CHAN_FAST_LIBS := $(FAST_CELL_LIBS) $(CHAN_MACRO_LIBS)
CHAN_TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_CELL_LIBS)) $(CHAN_MACRO_LIBS)
# Parameter overrides for size studies only (NAME=VALUE); the build uses the RTL's defaults
CHAN_PARAMETERS ?=
CHAN_ENV = $(call settings_env,$(CHAN_SETTINGS)) $(call settings_env,$(CHAN_FINISH)) DESIGN_TOP=dqb_chan SDC_FILE=$(CHAN_SDC) \
	SLOW_LIBS="$(CHAN_LIBS)" FAST_LIBS="$(CHAN_FAST_LIBS)" MACRO_LEFS="$(CHAN_MACRO_LEFS)" SCAN_CHAINS=16
CHAN_STAGE_SCRIPTS := flow/open_stage.tcl $(CHAN_SETTINGS) $(CHAN_SDC)

$(CHAN)/1_synth.stamp: FORCE
	@$(call stamp,$@,$(CHAN_LIBS) $(TECH_LEF) $(CELL_LEFS) $(DONT_USE) $(CHAN_PARAMETERS),$(CHAN_RTL) $(CHAN_SDC) tools/synth.tcl)

$(CHAN)/1_synth.v: $(CHAN)/1_synth.stamp
	@echo "synthesis: dqb_chan"
	@SYNTH_TOP=dqb_chan SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(CHAN)/synth SYNTH_STAGES=$(CHAN)/synth/stages \
	SYNTH_PARAMETERS="$(CHAN_PARAMETERS)" \
	SYNTH_FILES="$(CHAN_RTL)" SYNTH_SDC=$(CHAN_SDC) SYNTH_LIBS="$(CHAN_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(CHAN_MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	$(SYNTHESIS_RUN) 2>&1 | tee $(CHAN)/1_synth.log
	@$(PYTHON) flow/cell_counts.py $@ --plan 24000 --macros fakeregfile_128x64 | tee $(CHAN)/1_synth.counts

$(CHAN)/2_floorplan.stamp: $(CHAN)/1_synth.v FORCE
	@$(call stamp,$@,$(CHAN_LIBS) $(CELL_LEFS),$< flow/floorplan.py flow/floorplan.tcl flow/scan_swap.tcl flow/settings.py $(CHAN_STAGE_SCRIPTS))

$(CHAN)/2_floorplan.odb: $(CHAN)/2_floorplan.stamp
	@echo "floorplan: dqb_chan"
	@$(PYTHON) flow/floorplan.py --settings $(CHAN_SETTINGS) --netlist $(CHAN)/1_synth.v \
		--lef $(CELL_LEFS) $(CHAN_MACRO_LEFS) --tcl $(CHAN)/2_floorplan.plan.tcl --plan $(CHAN)/2_floorplan.plan.json
	@env $(CHAN_ENV) STAGE_NETLIST=$(CHAN)/1_synth.v FLOORPLAN_PLAN=$(CHAN)/2_floorplan.plan.tcl \
		STAGE_OUTPUT=$(CHAN)/2_floorplan $(ROUTER_RUN) flow/floorplan.tcl 2>&1 | tee $(CHAN)/2_floorplan.log
	@$(ROUTER_LOG_CHECK) $(CHAN)/2_floorplan.log

$(CHAN)/3_pins.stamp: $(CHAN)/2_floorplan.odb FORCE
	@$(call stamp,$@,,$< flow/pins.py flow/pins.tcl flow/settings.py $(CHAN_STAGE_SCRIPTS))

$(CHAN)/3_pins.odb: $(CHAN)/3_pins.stamp
	@echo "pins: dqb_chan"
	@$(PYTHON) flow/pins.py --settings $(CHAN_SETTINGS) --def $(CHAN)/2_floorplan.def --tcl $(CHAN)/3_pins.plan.tcl
	@env $(CHAN_ENV) STAGE_INPUT=$(CHAN)/2_floorplan.odb PINS_PLAN=$(CHAN)/3_pins.plan.tcl \
		STAGE_OUTPUT=$(CHAN)/3_pins $(ROUTER_RUN) flow/pins.tcl 2>&1 | tee $(CHAN)/3_pins.log
	@$(ROUTER_LOG_CHECK) $(CHAN)/3_pins.log

$(CHAN)/4_grid.stamp: $(CHAN)/3_pins.odb FORCE
	@$(call stamp,$@,,$< $(CHAN)/2_floorplan.plan.json flow/power_grid.py flow/power_grid.tcl $(CHAN_STAGE_SCRIPTS))

$(CHAN)/4_grid.odb: $(CHAN)/4_grid.stamp
	@echo "taps and power grid: dqb_chan"
	@$(PYTHON) flow/power_grid.py --settings $(CHAN_SETTINGS) --plan $(CHAN)/2_floorplan.plan.json --tcl $(CHAN)/4_grid.plan.tcl
	@env $(CHAN_ENV) STAGE_INPUT=$(CHAN)/3_pins.odb GRID_PLAN=$(CHAN)/4_grid.plan.tcl \
		STAGE_OUTPUT=$(CHAN)/4_grid $(ROUTER_RUN) flow/power_grid.tcl 2>&1 | tee $(CHAN)/4_grid.log
	@$(ROUTER_LOG_CHECK) $(CHAN)/4_grid.log

$(CHAN)/5_place.stamp: $(CHAN)/4_grid.odb FORCE
	@$(call stamp,$@,,$< flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/checks.tcl flow/path_summary.py $(CHAN_STAGE_SCRIPTS))

$(CHAN)/5_place.odb: $(CHAN)/5_place.stamp
	@echo "placement: dqb_chan"
	@env $(CHAN_ENV) STAGE_INPUT=$(CHAN)/4_grid.odb STAGE_OUTPUT=$(CHAN)/5_place \
		$(ROUTER_RUN) flow/place.tcl 2>&1 | tee $(CHAN)/5_place.log
	@$(ROUTER_LOG_CHECK) $(CHAN)/5_place.log
	@$(PYTHON) flow/path_summary.py $(CHAN)/5_place.failing.rpt > $(CHAN)/5_place.paths.txt
	@echo "placement: WNS $$(awk '{print $$NF}' $(CHAN)/5_place.wns.rpt) ps, TNS $$(awk '{print $$NF}' $(CHAN)/5_place.tns.rpt) ps (slow corner, func)"

$(CHAN)/5_place.png: $(CHAN)/5_place.odb flow/image.tcl
	@echo "picture: dqb_chan"
	@QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEFS) $(CHAN_MACRO_LEFS)" DEF=$(CHAN)/5_place.def IMAGE=$@ \
		openroad -exit -no_splash flow/image.tcl 2>&1 | tail -n 3

# A script of your own on a saved stage of the partition: make chan-script SCRIPT=FILE STAGE=6_cts
chan-script:
	@env $(CHAN_ENV) STAGE_INPUT=$(CHAN)/$(STAGE).odb $(ROUTER_RUN) $(SCRIPT)

synth-chan: $(CHAN)/1_synth.v
place-chan: $(CHAN)/5_place.odb $(CHAN)/5_place.png

## Top level

TOP := build/top
TOP_SDC := constraints/dqb_top.func.sdc
TOP_MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_256x34.lib $(LIB_DIR)/fakeram_256x128.lib
TOP_MACRO_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeram7_256x34.lef $(LEF_DIR)/fakeram_256x128.lef
TOP_LIBS := $(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS)

$(TOP)/1_synth.stamp: FORCE
	@$(call stamp,$@,$(TOP_LIBS) $(TECH_LEF) $(CELL_LEFS) $(DONT_USE),$(TOP_RTL) $(TOP_SDC) tools/synth.tcl)

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	@echo "synthesis: dqb_top, partition as a black box"
	@SYNTH_TOP=dqb_top SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(TOP)/synth SYNTH_STAGES=$(TOP)/synth/stages \
	SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_LIBS="$(TOP_LIBS)" SYNTH_BLACKBOXES=dqb_chan \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_IDLE_CLOCKS=scan_clk \
	$(SYNTHESIS_RUN) 2>&1 | tee $(TOP)/1_synth.log
	@$(PYTHON) flow/cell_counts.py $@ --plan 18000 --macros fakeregfile_128x64 fakeram7_256x34 fakeram_256x128 dqb_chan | tee $(TOP)/1_synth.counts

synth-top: $(TOP)/1_synth.v

# Hand-off of the routed partition: GDS, netlist, DEF, parasitics and abstract
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
# The kit's SRAM models have no layout
EMPTY_CELLS := fake.*

# Timing views of the routed partition for the top, one corner a session, from constraints without input
# drivers, which a view would otherwise count into every arc, and with an arrival on the channel reset
$(CHAN)/9_final.view.sdc: $(CHAN_SDC) constraints/dqb_chan.view.sdc
	@grep -v '^set_driving_cell' $< | cat - constraints/dqb_chan.view.sdc > $@

$(CHAN)/9_final.%.lib: $(CHAN)/9_final.gds $(CHAN)/9_final.view.sdc flow/timing_view.tcl
	@echo "timing view: dqb_chan, $* corner"
	@env $(CHAN_ENV) STAGE_INPUT=$(CHAN)/8_route.odb VIEW_SDC=$(CHAN)/9_final.view.sdc VIEW_LIBRARY=dqb_chan_$* \
		VIEW_LIBS="$(CHAN_$(view_libs_$*))" TREES_BUILT=1 \
		VIEW_OUTPUT=$@ $(ROUTER_RUN) flow/timing_view.tcl 2>&1 | tee $(CHAN)/9_final.$*.view.log

view_libs_slow := LIBS
view_libs_typical := TYPICAL_LIBS
view_libs_fast := FAST_LIBS

CHAN_VIEW := $(CHAN)/9_final.slow.lib
CHAN_FAST_VIEW := $(CHAN)/9_final.fast.lib
CHAN_LEF := $(CHAN)/9_final.lef

final-chan: $(CHAN)/9_final.gds $(CHAN_VIEW) $(CHAN)/9_final.typical.lib $(CHAN_FAST_VIEW)

# Top stages, with the routed partition as a hard block
TOP_SETTINGS := flow/dqb_top/config.mk
TOP_STAGE_LIBS := $(TOP_LIBS) $(CHAN_VIEW)
TOP_FAST_LIBS := $(FAST_CELL_LIBS) $(TOP_MACRO_LIBS) $(CHAN_FAST_VIEW)
TOP_FINISH := flow/dqb_top/finish.mk
TOP_STAGE_LEFS := $(TOP_MACRO_LEFS) $(CHAN_LEF)
TOP_ENV = $(call settings_env,$(TOP_SETTINGS)) $(call settings_env,$(TOP_FINISH)) DESIGN_TOP=dqb_top SDC_FILE=$(TOP_SDC) \
	SLOW_LIBS="$(TOP_STAGE_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)" MACRO_LEFS="$(TOP_STAGE_LEFS)" SCAN_CHAINS=24
TOP_STAGE_SCRIPTS := flow/open_stage.tcl $(TOP_SETTINGS) $(TOP_SDC) $(CHAN_VIEW) $(CHAN_LEF)

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v $(CHAN_VIEW) $(CHAN_FAST_VIEW) FORCE
	@$(call stamp,$@,$(TOP_LIBS) $(CELL_LEFS),$< $(CHAN)/2_floorplan.plan.json flow/floorplan.py flow/floorplan.tcl flow/scan_swap.tcl flow/settings.py $(TOP_STAGE_SCRIPTS))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	@echo "floorplan: dqb_top"
	@$(PYTHON) flow/floorplan.py --settings $(TOP_SETTINGS) --netlist $(TOP)/1_synth.v \
		--lef $(CELL_LEFS) $(TOP_STAGE_LEFS) --partition-plan $(CHAN)/2_floorplan.plan.json \
		--tcl $(TOP)/2_floorplan.plan.tcl --plan $(TOP)/2_floorplan.plan.json
	@env $(TOP_ENV) STAGE_NETLIST=$(TOP)/1_synth.v FLOORPLAN_PLAN=$(TOP)/2_floorplan.plan.tcl \
		STAGE_OUTPUT=$(TOP)/2_floorplan $(ROUTER_RUN) flow/floorplan.tcl 2>&1 | tee $(TOP)/2_floorplan.log
	@$(ROUTER_LOG_CHECK) $(TOP)/2_floorplan.log

$(TOP)/3_pins.stamp: $(TOP)/2_floorplan.odb FORCE
	@$(call stamp,$@,,$< $(TOP)/2_floorplan.plan.json flow/pins.py flow/pins.tcl flow/settings.py $(TOP_STAGE_SCRIPTS))

$(TOP)/3_pins.odb: $(TOP)/3_pins.stamp
	@echo "pins: dqb_top"
	@$(PYTHON) flow/pins.py --settings $(TOP_SETTINGS) --def $(TOP)/2_floorplan.def --tcl $(TOP)/3_pins.plan.tcl \
		--plan $(TOP)/2_floorplan.plan.json --partition-lef $(CHAN_LEF)
	@env $(TOP_ENV) STAGE_INPUT=$(TOP)/2_floorplan.odb PINS_PLAN=$(TOP)/3_pins.plan.tcl \
		STAGE_OUTPUT=$(TOP)/3_pins $(ROUTER_RUN) flow/pins.tcl 2>&1 | tee $(TOP)/3_pins.log
	@$(ROUTER_LOG_CHECK) $(TOP)/3_pins.log

$(TOP)/4_grid.stamp: $(TOP)/3_pins.odb FORCE
	@$(call stamp,$@,,$< $(TOP)/2_floorplan.plan.json flow/power_grid.py flow/power_grid.tcl $(TOP_STAGE_SCRIPTS))

$(TOP)/4_grid.odb: $(TOP)/4_grid.stamp
	@echo "taps and power grid: dqb_top"
	@$(PYTHON) flow/power_grid.py --settings $(TOP_SETTINGS) --plan $(TOP)/2_floorplan.plan.json --tcl $(TOP)/4_grid.plan.tcl
	@env $(TOP_ENV) STAGE_INPUT=$(TOP)/3_pins.odb GRID_PLAN=$(TOP)/4_grid.plan.tcl \
		STAGE_OUTPUT=$(TOP)/4_grid $(ROUTER_RUN) flow/power_grid.tcl 2>&1 | tee $(TOP)/4_grid.log
	@$(ROUTER_LOG_CHECK) $(TOP)/4_grid.log

$(TOP)/5_place.stamp: $(TOP)/4_grid.odb FORCE
	@$(call stamp,$@,,$< flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/checks.tcl flow/path_summary.py $(TOP_STAGE_SCRIPTS))

$(TOP)/5_place.odb: $(TOP)/5_place.stamp
	@echo "placement: dqb_top"
	@env $(TOP_ENV) STAGE_INPUT=$(TOP)/4_grid.odb STAGE_OUTPUT=$(TOP)/5_place \
		$(ROUTER_RUN) flow/place.tcl 2>&1 | tee $(TOP)/5_place.log
	@$(ROUTER_LOG_CHECK) $(TOP)/5_place.log
	@$(PYTHON) flow/path_summary.py $(TOP)/5_place.failing.rpt > $(TOP)/5_place.paths.txt
	@echo "placement: WNS $$(awk '{print $$NF}' $(TOP)/5_place.wns.rpt) ps, TNS $$(awk '{print $$NF}' $(TOP)/5_place.tns.rpt) ps (slow corner, func)"

$(TOP)/5_place.png: $(TOP)/5_place.odb flow/image.tcl
	@echo "picture: dqb_top"
	@QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_STAGE_LEFS)" DEF=$(TOP)/5_place.def IMAGE=$@ \
		openroad -exit -no_splash flow/image.tcl 2>&1 | tail -n 3

place-top: $(TOP)/5_place.odb $(TOP)/5_place.png

# Placed top against the floorplan and scan targets
floorplan-check-top: $(TOP)/5_place.odb
	@$(PYTHON) checks/floorplan_check.py --settings $(TOP_SETTINGS) --plan $(TOP)/2_floorplan.plan.json \
		--netlist $(TOP)/1_synth.v --lef $(CELL_LEFS) $(TOP_STAGE_LEFS) \
		--floorplan-def $(TOP)/2_floorplan.def --def $(TOP)/5_place.def --chains 24 --spares $(TOP)/5_place.spares.json

# Constraints of the placed top, before routing
early-top-placed: $(TOP)/5_place.odb
	@signoff run signoff/dqb_top.toml --early $(TOP)/5_place.def --out $(TOP)/early-placed


## Clock trees, routing and hand-off, both levels

# Stages after placement of one level: $(call finish_stages,DIR,NAME,ENV,FAST_LIBS,SETTINGS,STAGE_SCRIPTS,SCAN_SDC,GDS)
define finish_stages
$(1)/6_cts.stamp: $(1)/5_place.odb FORCE
	@$$(call stamp,$$@,$$($(4)),$$< flow/cts.tcl flow/scan_order.tcl flow/scan_enable_tree.tcl flow/output_margin.tcl flow/open_corners.tcl $(5) $$($(6)))

$(1)/6_cts.odb: $(1)/6_cts.stamp
	@echo "clock trees: $(2)"
	@env $$($(3)) STAGE_INPUT=$(1)/5_place.odb STAGE_OUTPUT=$(1)/6_cts \
		$$(ROUTER_RUN) flow/cts.tcl 2>&1 | tee $(1)/6_cts.log
	@$$(ROUTER_LOG_CHECK) $(1)/6_cts.log
	@echo "clock trees: WNS $$$$(awk '{print $$$$NF}' $(1)/6_cts.wns.rpt) ps, WHS $$$$(awk '{print $$$$NF}' $(1)/6_cts.whs.rpt) ps (func)"

$(1)/7_scan_hold.stamp: $(1)/6_cts.odb FORCE
	@$$(call stamp,$$@,$$($(4)),$$< flow/scan_hold.tcl flow/open_corners.tcl $(7) $(5) $$($(6)))

$(1)/7_scan_hold.odb: $(1)/7_scan_hold.stamp
	@echo "scan-mode hold: $(2)"
	@env $$($(3)) SDC_FILE=$(7) TREES_BUILT=1 STAGE_INPUT=$(1)/6_cts.odb STAGE_OUTPUT=$(1)/7_scan_hold \
		$$(ROUTER_RUN) flow/scan_hold.tcl 2>&1 | tee $(1)/7_scan_hold.log
	@$$(ROUTER_LOG_CHECK) $(1)/7_scan_hold.log
	@echo "scan-mode hold: WHS $$$$(awk '{print $$$$NF}' $(1)/7_scan_hold.whs.rpt) ps (scan)"

$(1)/8_route.stamp: $(1)/7_scan_hold.odb FORCE
	@$$(call stamp,$$@,$$($(4)),$$< flow/route.tcl flow/spares.tcl flow/output_margin.tcl flow/open_corners.tcl flow/scan_port_eco.tcl $(7) $(5) $$($(6)))

$(1)/8_route.odb: $(1)/8_route.stamp
	@echo "routing: $(2)"
	@env $$($(3)) TREES_BUILT=1 STAGE_INPUT=$(1)/7_scan_hold.odb STAGE_OUTPUT=$(1)/8_route \
		$$(ROUTER_RUN) flow/route.tcl 2>&1 | tee $(1)/8_route.log
	@$$(ROUTER_LOG_CHECK) $(1)/8_route.log
	@echo "routing: WNS $$$$(awk '{print $$$$NF}' $(1)/8_route.wns.rpt) ps, TNS $$$$(awk '{print $$$$NF}' $(1)/8_route.tns.rpt) ps, WHS $$$$(awk '{print $$$$NF}' $(1)/8_route.whs.rpt) ps (func, extracted)"
	@env $$($(3)) SDC_FILE=$(7) TREES_BUILT=1 STAGE_INPUT=$(1)/8_route.odb STAGE_OUTPUT=$(1)/8_route \
		$$(ROUTER_RUN) flow/scan_port_eco.tcl 2>&1 | tee $(1)/8_route.eco.log
	@$$(ROUTER_LOG_CHECK) $(1)/8_route.eco.log

$(1)/9_final.stamp: $(1)/8_route.odb FORCE
	@$$(call stamp,$$@,$$(EMPTY_CELLS),$$< $(8) flow/final.tcl)

$(1)/9_final.gds: $(1)/9_final.stamp
	@echo "hand-off: $(2)"
	@env $$($(3)) STAGE_INPUT=$(1)/8_route.odb STAGE_OUTPUT=$(1)/9_final CELL_GDS="$(8)" \
		EMPTY_CELLS="$$(EMPTY_CELLS)" $$(ROUTER_RUN) flow/final.tcl 2>&1 | tee $(1)/9_final.log
	@test -s $(1)/9_final.spef

$(1)/9_final.spef $(1)/9_final.v $(1)/9_final.def: $(1)/9_final.gds ;
endef

# Layouts of the kit's cells; the kit's SRAM models have no layout
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
EMPTY_CELLS := fake.*

$(eval $(call finish_stages,$(CHAN),dqb_chan,CHAN_ENV,CHAN_FAST_LIBS,$(CHAN_FINISH),CHAN_STAGE_SCRIPTS,constraints/dqb_chan.scan.sdc,$(CELL_GDS)))
$(eval $(call finish_stages,$(TOP),dqb_top,TOP_ENV,TOP_FAST_LIBS,$(TOP_FINISH),TOP_STAGE_SCRIPTS,constraints/dqb_top.scan.sdc,$(CELL_GDS) $(CHAN)/9_final.gds))

# The partition's hand-off stage writes its abstract; the top's comes from its own rule below
$(CHAN_LEF): $(CHAN)/9_final.gds ;

# A script of your own on a saved stage of the top: make top-script SCRIPT=FILE STAGE=6_cts
top-script:
	@env $(TOP_ENV) STAGE_INPUT=$(TOP)/$(STAGE).odb $(ROUTER_RUN) $(SCRIPT)

cts-chan: $(CHAN)/7_scan_hold.odb
route-chan: $(CHAN)/8_route.odb
cts-top: $(TOP)/7_scan_hold.odb
route-top: $(TOP)/8_route.odb
final-top: $(TOP)/9_final.gds $(TOP)/9_final.png

# Picture of the routed top for the README, copied by hand to doc/layout.png
$(TOP)/9_final.png: $(TOP)/9_final.gds flow/image.tcl
	@echo "picture: routed dqb_top"
	@QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_STAGE_LEFS)" DEF=$(TOP)/9_final.def IMAGE=$@ \
		openroad -exit -no_splash flow/image.tcl 2>&1 | tail -n 3

## Hand-off

# Views of both levels for chip integration, a folder a level: GDS, abstract, netlist, Liberty, SPEF and
# constraints of both modes at each corner, and the hold report of both levels
HANDOFF := build/handoff
REPORT := build/report
SPARES := build/spares
CORNERS := slow typical fast
corner_tag_slow := SS
corner_tag_typical := TT
corner_tag_fast := FF


# Timing views of the routed top, built as the partition's are, each partition read by its own view of the corner
$(TOP)/9_final.view.sdc: $(TOP_SDC)
	@grep -v '^set_driving_cell' $< > $@

top_view_libs = $(subst _SS_,_$(corner_tag_$(1))_,$(SLOW_CELL_LIBS)) $(TOP_MACRO_LIBS) $(CHAN)/9_final.$(1).lib

$(TOP)/9_final.%.lib: $(TOP)/9_final.gds $(TOP)/9_final.view.sdc $(CHAN)/9_final.%.lib flow/timing_view.tcl
	@echo "timing view: dqb_top, $* corner"
	@env $(TOP_ENV) STAGE_INPUT=$(TOP)/8_route.odb VIEW_SDC=$(TOP)/9_final.view.sdc VIEW_LIBRARY=dqb_top_$* \
		VIEW_LIBS="$(call top_view_libs,$*)" TREES_BUILT=1 \
		VIEW_OUTPUT=$@ $(ROUTER_RUN) flow/timing_view.tcl 2>&1 | tee $(TOP)/9_final.$*.view.log
	@test -s $@

# Abstract of the routed top
$(TOP)/9_final.lef: $(TOP)/9_final.gds flow/abstract.tcl
	@echo "abstract: dqb_top"
	@env $(TOP_ENV) STAGE_INPUT=$(TOP)/8_route.odb ABSTRACT_OUTPUT=$@ \
		$(ROUTER_RUN) flow/abstract.tcl 2>&1 | tee $(TOP)/9_final.abstract.log
	@test -s $@

# Stand-alone constraints of each routed level, mode and corner, written back from the working ones with every port
# delay set against its reference register clock pin, so that no helper procedure is needed to read them. The pin
# nearest the mean arrival differs between corners, and so does its common clock path with a port's register, so
# each corner gets its own file: $(call handoff_sdc_rule,DIR,NAME,ENV,MODE,CORNER,LIBS,VIEWS)
define handoff_sdc_rule
$(1)/9_final.$(4).$(5).handoff.sdc: $(1)/9_final.gds $(7) constraints/$(2).$(4).sdc flow/handoff_sdc.tcl
	@echo "stand-alone constraints: $(2), mode $(4), $(5) corner"
	@env $$($(3)) STAGE_INPUT=$(1)/8_route.odb VIEW_LIBS="$(6)" VIEW_SPEF=$(1)/9_final.spef \
		VIEW_SDC=constraints/$(2).$(4).sdc VIEW_OUTPUT=$$@ $$(ROUTER_RUN) flow/handoff_sdc.tcl \
		> $(1)/9_final.$(4).$(5).handoff.log 2>&1 || { tail -n 5 $(1)/9_final.$(4).$(5).handoff.log; exit 1; }
	@$$(ROUTER_LOG_CHECK) $(1)/9_final.$(4).$(5).handoff.log
	@test -s $$@
endef

$(foreach mode,func scan,$(foreach corner,$(CORNERS),\
	$(eval $(call handoff_sdc_rule,$(CHAN),dqb_chan,CHAN_ENV,$(mode),$(corner),$(CHAN_$(view_libs_$(corner))),)) \
	$(eval $(call handoff_sdc_rule,$(TOP),dqb_top,TOP_ENV,$(mode),$(corner),$(call top_view_libs,$(corner)),\
		$(CHAN)/9_final.$(corner).lib))))

HANDOFF_SDCS := $(foreach level,$(CHAN) $(TOP),$(foreach mode,func scan,$(foreach corner,$(CORNERS),\
	$(level)/9_final.$(mode).$(corner).handoff.sdc)))

# Copy one level's views under the level's name: $(call handoff_level,DIR,NAME,FOLDER)
handoff_level = mkdir -p $(HANDOFF)/$(3); \
	cp $(1)/9_final.gds $(HANDOFF)/$(3)/$(2).gds; \
	cp $(1)/9_final.lef $(HANDOFF)/$(3)/$(2).lef; \
	cp $(1)/9_final.v $(HANDOFF)/$(3)/$(2).v; \
	for corner in $(CORNERS); do \
		cp $(1)/9_final.$$corner.lib $(HANDOFF)/$(3)/$(2).$$corner.lib; \
		cp $(1)/9_final.spef $(HANDOFF)/$(3)/$(2).$$corner.spef; \
	done; \
	for mode in func scan; do \
		for corner in $(CORNERS); do \
			cp $(1)/9_final.$$mode.$$corner.handoff.sdc $(HANDOFF)/$(3)/$(2).$$mode.$$corner.sdc; \
		done; \
	done

# Read the handed-over constraints back with the handed-over netlist, parasitics and Liberty of one level, and
# compare its worst slacks with the working constraints' on the routed database:
# $(call handoff_readback,DIR,NAME,FOLDER,SLOW_LIBS,TYPICAL_LIBS,FAST_LIBS)
handoff_readback = $(PYTHON) checks/sdc_readback.py --design $(2) --db $(1)/8_route.odb \
	--netlist $(HANDOFF)/$(3)/$(2).v --spef $(HANDOFF)/$(3)/$(2).slow.spef \
	$(foreach mode,func scan,--mode $(mode) constraints/$(2).$(mode).sdc) \
	--handoff-sdc "$(HANDOFF)/$(3)/$(2).{mode}.{corner}.sdc" \
	--libs slow "$(4)" --libs typical "$(5)" --libs fast "$(6)" $(TIMING_SESSIONS) --out $(REPORT)/readback_$(3) \
	--report $(HANDOFF)/$(3)/$(2).readback.txt

handoff: $(foreach level,$(CHAN) $(TOP),$(level)/9_final.gds $(level)/9_final.lef \
		$(foreach corner,$(CORNERS),$(level)/9_final.$(corner).lib)) $(HANDOFF_SDCS) $(REPORT)/hold_report.rst \
		$(SPARES)/dqb_chan.figures.csv $(SPARES)/dqb_top.figures.csv
	@rm -rf $(HANDOFF)
	@echo "hand-off: copying the views of dqb_chan and dqb_top to $(HANDOFF)"
	@$(call handoff_level,$(CHAN),dqb_chan,chan)
	@$(call handoff_level,$(TOP),dqb_top,top)
	@cp $(REPORT)/hold_report.rst $(HANDOFF)/hold_report.rst
	@cp $(SPARES)/dqb_chan.spares.csv $(HANDOFF)/chan/dqb_chan.spares.csv
	@cp $(SPARES)/dqb_top.spares.csv $(HANDOFF)/top/dqb_top.spares.csv
	@$(call handoff_readback,$(CHAN),dqb_chan,chan,$(CHAN_LIBS),$(CHAN_TYPICAL_LIBS),$(CHAN_FAST_LIBS))
	@$(call handoff_readback,$(TOP),dqb_top,top,$(call top_view_libs,slow),$(call top_view_libs,typical),\
		$(call top_view_libs,fast))
	@$(PYTHON) flow/handoff_readme.py --out $(HANDOFF)/README.rst --hold-report $(HANDOFF)/hold_report.rst \
		--level dqb_chan $(CHAN) $(HANDOFF)/chan --level dqb_top $(TOP) $(HANDOFF)/top \
		--spares dqb_chan $(SPARES)/dqb_chan.figures.csv $(SPARES)/dqb_chan.spares.csv \
		--spares dqb_top $(SPARES)/dqb_top.figures.csv $(SPARES)/dqb_top.spares.csv

.PHONY: handoff

## Sign-off

# Every level from its RTL to GDS and views, the sign-off command at each level, and the project's own checks.
# Every step runs, and the target fails at the end if any of them failed. SIGNOFF_FLAGS=--release judges the
# release bars, with nothing left open
SIGNOFF_FLAGS ?=

signoff: final-chan final-top
	@status=0; \
	for config in signoff/dqb_chan.toml signoff/dqb_top.toml; do signoff run $$config $(SIGNOFF_FLAGS) || status=1; done; \
	$(MAKE) --no-print-directory scan-shift-chan NETLIST=$(CHAN)/9_final.v || status=1; \
	$(MAKE) --no-print-directory scan-shift-top NETLIST=$(TOP)/9_final.v CHAN_NETLIST=$(CHAN)/9_final.v || status=1; \
	$(MAKE) --no-print-directory xcheck XCHECK_CHAN_NETLIST=$(CHAN)/9_final.v XCHECK_TOP_NETLIST=$(TOP)/9_final.v || status=1; \
	for check in flat-timing clock-report hold-report counter-saturation counter-saturation-netlist equivalence \
		spare-report floorplan-check floorplan-check-top macro-derate; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: some steps failed; see above and signoff/pending"; fi; \
	exit $$status

.PHONY: signoff

## Checks

# Continuous integration: sign-off's quick groups, the benches, the partition's flow and proof, early sign-off and
# the floorplan check, and the macros' check derate
ci: ci-signoff model-test bench ci-flow ci-eq early floorplan-check macro-derate

ci-signoff:
	@signoff run signoff/dqb_chan.toml --only lock,design,bench,mutants,coverage
	@signoff run signoff/dqb_top.toml --only lock,design,bench,mutants,coverage

# Constraints of both levels before routing
early: $(CHAN)/5_place.odb $(TOP)/1_synth.v
	@signoff run signoff/dqb_chan.toml --early $(CHAN)/5_place.def --out $(CHAN)/early
	@signoff run signoff/dqb_top.toml --early $(TOP)/1_synth.v --out $(TOP)/early

# Placed partition against the floorplan and scan targets
floorplan-check: $(CHAN)/5_place.odb
	@$(PYTHON) checks/floorplan_check.py --settings $(CHAN_SETTINGS) --plan $(CHAN)/2_floorplan.plan.json \
		--netlist $(CHAN)/1_synth.v --lef $(CELL_LEFS) $(CHAN_MACRO_LEFS) \
		--floorplan-def $(CHAN)/2_floorplan.def --def $(CHAN)/5_place.def --chains 16 --spares $(CHAN)/5_place.spares.json

# Flow through global placement of the partition, from its RTL
ci-flow: $(CHAN)/5_place.odb

# Placed partition netlist against the RTL, in the checker's real folder with its inputs one folder below
CHAN_EQ = $(realpath $(dir $(CHAN)))/$(notdir $(CHAN))/equivalence
ci-eq: $(CHAN)/5_place.odb
	@rm -rf $(CHAN_EQ)
	@mkdir -p $(CHAN_EQ)/inputs
	@echo "equivalence: reference of dqb_chan without scan_out"
	@$(call EQUIVALENCE_REFERENCE,dqb_chan,$(CHAN_LIBS),$(CHAN_EQ)/inputs/reference.v,scan_out,$(CHAN_RTL)) \
		> $(CHAN_EQ)/reference.log 2>&1
	@$(PYTHON) flow/drop_ports.py $(CHAN)/5_place.v scan_out > $(CHAN_EQ)/inputs/placed.v
	@cp -r $(CHAN)/synth/stages $(CHAN_EQ)/inputs/stages
	@$(PYTHON) tools/equivalence_job.py --top dqb_chan --reference inputs/reference.v --netlist inputs/placed.v \
		--libs $(CHAN_LIBS) --clocks bclk cclk --constants scan_en=0 scan_mode=0 --resets brst_n=0 crst_n=0 --hints inputs/stages \
		--wall 600 --threads $(THREADS) > $(CHAN_EQ)/job.yaml
	@echo "equivalence: placed dqb_chan against its RTL"
	@cd $(CHAN_EQ) && $(EQUIVALENCE_RUN) job.yaml 2>&1 | tee run.log

## Equivalence of the routed levels

# Routed netlist of a level against its RTL, in the checker's real folder with its inputs one folder below, with the
# level's synthesis stages to guide the search:
# $(call equivalence,DIR,TOP,LIBS,RTL,CLOCKS,RESETS,BLACK_BOXES,SECONDS,JOB_OPTIONS)
define equivalence
	@rm -rf $(1)/equivalence_final
	@mkdir -p $(1)/equivalence_final/inputs
	@echo "equivalence: reference of $(2) without scan_out"
	@$(call EQUIVALENCE_REFERENCE,$(2),$(3),$(1)/equivalence_final/inputs/reference.v,scan_out,$(4),$(7)) \
		> $(1)/equivalence_final/reference.log 2>&1 || { tail -n 5 $(1)/equivalence_final/reference.log; exit 1; }
	@$(PYTHON) flow/drop_ports.py $(1)/9_final.v scan_out > $(1)/equivalence_final/inputs/final.v
	@cp -r $(1)/synth/stages $(1)/equivalence_final/inputs/stages
	@$(PYTHON) tools/equivalence_job.py --top $(2) --reference inputs/reference.v --netlist inputs/final.v \
		--libs $(3) --clocks $(5) --constants scan_en=0 scan_mode=0 --resets $(6) --hints inputs/stages \
		--wall $(8) --threads $(THREADS) $(9) > $(1)/equivalence_final/job.yaml
	@echo "equivalence: routed $(2) against its RTL"
	@cd $(realpath $(1))/equivalence_final && $(EQUIVALENCE_RUN) job.yaml > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
	@tail -n 3 $(1)/equivalence_final/run.log
endef

equivalence-chan: $(CHAN)/9_final.v
	$(call equivalence,$(CHAN),dqb_chan,$(CHAN_LIBS),$(CHAN_RTL),bclk cclk,brst_n=0 crst_n=0,,900)

# The block reset reaches the top's registers through its synchronizer and a pipelined tree, so the proof holds it
# for 16 ticks, and registers that no reset sets, such as data stages, start as any value that serves
equivalence-top: $(TOP)/9_final.v
	$(call equivalence,$(TOP),dqb_top,$(TOP_LIBS),$(TOP_RTL),bclk $(foreach channel,0 1 2 3 4 5 6 7,cclk$(channel)) pclk scan_clk,\
		brst_n=0 presetn=0 $(foreach channel,0 1 2 3 4 5 6 7,crst$(channel)_n=0),dqb_chan,3600,\
		--reset-cycles 16 --unset-registers chosen_after_reset)

equivalence: equivalence-chan equivalence-top

.PHONY: equivalence equivalence-chan equivalence-top

## Spare cells

# Spare figures and the hand-off's spare list of each routed level: counts by master and clock domain, share of the
# standard-cell area, and the largest distance from a cell to the nearest cluster and to the nearest spare flop of
# its own domain, which the specification bounds at 36 um
SPARE_DISTANCE_UM := 36

$(SPARES)/dqb_chan.figures.csv: $(CHAN)/9_final.def checks/spare_report.py
	@mkdir -p $(SPARES)
	@$(PYTHON) checks/spare_report.py --level dqb_chan --def $(CHAN)/9_final.def --lef $(TECH_LEF) $(CELL_LEFS) $(CHAN_MACRO_LEFS) \
		--plan $(CHAN)/5_place.spares.json --more-plans $(CHAN)/8_route.spares.json \
		--clock-ports bclk cclk --scan-clock scan_clk --max-distance-um $(SPARE_DISTANCE_UM) \
		--keepout-halo-um $(call setting,$(CHAN_SETTINGS),MACRO_HALO) \
		--csv $@ --list $(SPARES)/dqb_chan.spares.csv --report $(SPARES)/dqb_chan.txt

$(SPARES)/dqb_top.figures.csv: $(TOP)/9_final.def checks/spare_report.py
	@mkdir -p $(SPARES)
	@$(PYTHON) checks/spare_report.py --level dqb_top --def $(TOP)/9_final.def --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_STAGE_LEFS) \
		--plan $(TOP)/5_place.spares.json --more-plans $(TOP)/8_route.spares.json \
		--clock-ports bclk pclk --scan-clock scan_clk --max-distance-um $(SPARE_DISTANCE_UM) \
		--keepout-halo-um $(call setting,$(TOP_SETTINGS),MACRO_HALO) \
		--csv $@ --list $(SPARES)/dqb_top.spares.csv --report $(SPARES)/dqb_top.txt

spare-report: $(SPARES)/dqb_chan.figures.csv $(SPARES)/dqb_top.figures.csv

.PHONY: spare-report

## Hold report

# Hold-buffer share, hold slack by clock pair, SLVT share and utilization of each routed level, from the
# routed databases as they stand: the target builds no
# stage, so that it never starts a rebuild.
HOLD_BUFFER_PCT_CHAN := 8
HOLD_BUFFER_PCT_TOP := 10
SLVT_PCT := 32

# Figures of one level in both modes, skipped with a note when the level has no routed database. The return
# FIFO's macro and the channel inputs name where bclk and cclk meet:
# $(call hold_figures,ENV,DIR,NAME,FILE,FIFO_MASTER,CHANNEL_INPUTS)
hold_figures = if [ -f $(2)/8_route.odb ]; then \
	for mode in func scan; do \
	echo "hold report: $(3), mode $$mode"; \
	env $($(1)) SDC_FILE=constraints/$(3).$$mode.sdc TREES_BUILT=1 STAGE_INPUT=$(2)/8_route.odb \
		HOLD_FIFO_MASTER="$(5)" HOLD_CHANNEL_INPUTS="$(6)" HOLD_PARTITION_MASTER=dqb_chan \
		REPORT_OUTPUT=$(REPORT)/$(4).$$mode.txt $(ROUTER_RUN) checks/hold_report.tcl \
		> $(REPORT)/$(4).$$mode.log 2>&1 || { tail -n 5 $(REPORT)/$(4).$$mode.log; exit 1; }; \
	done; \
	else echo "hold report: $(2)/8_route.odb is missing"; fi

hold-report: THREADS := 4
hold-report:
	@mkdir -p $(REPORT)
	@rm -f $(REPORT)/hold_chan.* $(REPORT)/hold_top.* $(REPORT)/hold_report.*
	@$(call hold_figures,CHAN_ENV,$(CHAN),dqb_chan,hold_chan,fakeregfile_128x64,cmd_ready rd_valid rd_data[*])
	@$(call hold_figures,TOP_ENV,$(TOP),dqb_top,hold_top,,ch*_cmd_ready ch*_rd_valid ch*_rd_data[*])
	@$(PYTHON) checks/hold_report.py --slvt-pct $(SLVT_PCT) --out $(REPORT)/hold_report \
		--level dqb_chan $(CHAN) $(REPORT)/hold_chan $(HOLD_BUFFER_PCT_CHAN) \
		--level dqb_top $(TOP) $(REPORT)/hold_top $(HOLD_BUFFER_PCT_TOP)

# The hand-off takes the report of its own layouts, and builds it if it is missing or older than they are
$(REPORT)/hold_report.rst: $(CHAN)/8_route.odb $(TOP)/8_route.odb checks/hold_report.py checks/hold_report.tcl
	@$(MAKE) --no-print-directory hold-report
	@test -s $@

.PHONY: hold-report

## Models and testbenches

# Murphi models of tag order and of the credit pipeline, outside CI (about 20 minutes)
model:
	@model/murphi/run.sh

# Reference model's own tests
model-test:
	@$(PYTHON) -m pytest -q model

# Vectors that the top testbench reads, written by the reference model
cases:
	@$(PYTHON) model/make_cases.py

# Testbenches in the four-state simulator, every run of both levels
bench:
	@echo "bench: dqb_chan"
	@$(call BENCH_RUN,designs/dqb_chan.json,build/bench/dqb_chan)
	@echo "bench: dqb_top"
	@$(call BENCH_RUN,designs/dqb_top.json,build/bench/dqb_top)
	@$(MAKE) --no-print-directory counter-saturation

# The top's GRANTS_IGNORED and DROPS<N> at all ones and held there, from counts preloaded inside the design, since
# no short run reaches them through the ports and the sign-off's own bench may not preload. On the routed netlists
# the preload forces the D pins of the counters' register cells.
SATURATION := build/saturation

counter-saturation:
	@$(call XCHECK_RUN,designs/dqb_top.json,tb/dqb_top_saturation_tb.sv,,$(SATURATION)/rtl,,counter-saturation,\
		tb/dqb_top_saturation_preload.sv)

counter-saturation-netlist: $(CHAN)/9_final.v $(TOP)/9_final.v
	@mkdir -p $(SATURATION)/netlist
	@$(PYTHON) tb/saturation_preload.py --top-netlist $(TOP)/9_final.v --chan-netlist $(CHAN)/9_final.v \
		--out $(SATURATION)/netlist/preload.sv
	@$(call XCHECK_RUN,designs/dqb_top.json,tb/dqb_top_saturation_tb.sv,$(TOP)/9_final.v $(CHAN)/9_final.v,\
		$(SATURATION)/netlist,,counter-saturation,$(SATURATION)/netlist/preload.sv)

# No control output unknown after reset, in four states: RTL of both levels, then the placed netlists.
# XCHECK_PLUSARGS=+skip_reset=NAME leaves one reset out, and the check must then fail.
XCHECK := build/xcheck
XCHECK_CHAN_NETLIST ?= $(CHAN)/5_place.v
XCHECK_TOP_NETLIST ?= $(TOP)/5_place.v
XCHECK_PLUSARGS ?=

xcheck:
	@status=0; \
	$(call XCHECK_RUN,designs/dqb_chan.json,tb/dqb_chan_xcheck_tb.sv,,$(XCHECK)/chan_rtl,$(XCHECK_PLUSARGS)) || status=1; \
	$(call XCHECK_RUN,designs/dqb_top.json,tb/dqb_top_xcheck_tb.sv,,$(XCHECK)/top_rtl,$(XCHECK_PLUSARGS)) || status=1; \
	$(call XCHECK_RUN,designs/dqb_chan.json,tb/dqb_chan_xcheck_tb.sv,$(XCHECK_CHAN_NETLIST),$(XCHECK)/chan_netlist,$(XCHECK_PLUSARGS)) || status=1; \
	$(call XCHECK_RUN,designs/dqb_top.json,tb/dqb_top_xcheck_tb.sv,$(XCHECK_TOP_NETLIST) $(XCHECK_CHAN_NETLIST),$(XCHECK)/top_netlist,$(XCHECK_PLUSARGS)) || status=1; \
	exit $$status

.PHONY: xcheck counter-saturation counter-saturation-netlist

# Scan shift through every chain of a gate-level netlist, placed by default (NETLIST, and CHAN_NETLIST at the top)
SCAN_SHIFT := build/scan_shift

scan-shift-chan: NETLIST ?= $(CHAN)/5_place.v
scan-shift-chan:
	@$(PYTHON) checks/scan_shift.py $(NETLIST) --chains 16 --scan-clocks bclk cclk \
		--macros $(sort $(wildcard rtl/macros/*.sv)) --simulator "$(SCAN_SHIFT_RUN)" --out $(SCAN_SHIFT)/chan

scan-shift-top: NETLIST ?= $(TOP)/5_place.v
scan-shift-top: CHAN_NETLIST ?= $(CHAN)/5_place.v
scan-shift-top:
	@$(PYTHON) checks/scan_shift.py $(NETLIST) --partition dqb_chan $(CHAN_NETLIST) --partition-chains 16 \
		--chains 152 --scan-clocks scan_clk --macros $(sort $(wildcard rtl/macros/*.sv)) \
		--simulator "$(SCAN_SHIFT_RUN)" --out $(SCAN_SHIFT)/top

.PHONY: scan-shift-chan scan-shift-top

# Flat timing across the hierarchy, and clock insertion and skew at each level and across it, from the routed
# netlists and parasitics. Four timing sessions of two threads each run side by side.
FLAT := build/flat
CHAN_INSTANCES := $(foreach channel,0 1 2 3 4 5 6 7,u_chan$(channel))
TIMING_JOBS ?= 4
TIMING_THREADS ?= 2
TIMING_SLOW_LIBS := $(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS)
TIMING_FAST_LIBS := $(FAST_CELL_LIBS) $(TOP_MACRO_LIBS)
TIMING_SESSIONS = --timer "$(call TIMER_RUN,$(TIMING_THREADS))" --jobs $(TIMING_JOBS)
# Extra options, such as a tighter limit: FLAT_TIMING_OPTIONS="--min-setup-slack 50"
FLAT_TIMING_OPTIONS ?=

flat-timing:
	@$(PYTHON) checks/flat_timing.py --design dqb_top --partition dqb_chan --partitions $(CHAN_INSTANCES) \
		--netlists $(CHAN)/9_final.v $(TOP)/9_final.v --top-spef $(TOP)/9_final.spef \
		--partition-spef $(CHAN)/9_final.spef \
		--mode func constraints/dqb_top.func.sdc --mode scan constraints/dqb_top.scan.sdc --crossing-modes func \
		--slow-libs $(TIMING_SLOW_LIBS) --fast-libs $(TIMING_FAST_LIBS) $(TIMING_SESSIONS) \
		--out $(FLAT)/timing --report $(REPORT) $(FLAT_TIMING_OPTIONS)

# Skew and insertion budgets of the plan. In scan mode every register is on scan_clk, which the top's root mux
# sends down the bclk tree, so that domain is judged over the hierarchy. CLOCK_LEVELS=partition measures the
# partition alone.
CLOCK_LIMITS := --partition-skew 80 --partition-insertion 350 --hierarchy-skew 100 --hierarchy-insertion 595
CLOCK_LEVELS ?= partition top flat
CLOCK_REPORT_OPTIONS ?=

clock-report:
	@$(PYTHON) checks/clock_report.py --design dqb_top --partition dqb_chan --partitions $(CHAN_INSTANCES) \
		--netlists $(CHAN)/9_final.v $(TOP)/9_final.v --spefs $(CHAN)/9_final.spef $(TOP)/9_final.spef \
		--views $(CHAN_VIEW) $(CHAN_FAST_VIEW) \
		--partition-modes func=constraints/dqb_chan.func.sdc scan=constraints/dqb_chan.scan.sdc \
		--top-modes func=constraints/dqb_top.func.sdc scan=constraints/dqb_top.scan.sdc --crossing-modes func \
		--partition-domains func=bclk,cclk scan=scan_clk --top-domains func=bclk,pclk scan=scan_clk \
		--hierarchy-domains func=bclk scan=scan_clk --root u_bclk_mux.u_mux/Y \
		--slow-libs $(TIMING_SLOW_LIBS) --fast-libs $(TIMING_FAST_LIBS) $(CLOCK_LIMITS) --levels $(CLOCK_LEVELS) \
		$(TIMING_SESSIONS) --out $(FLAT)/clocks --report $(REPORT) $(CLOCK_REPORT_OPTIONS)

.PHONY: flat-timing clock-report

# The macros' setup and hold checks carry the 10% derate of their typical-only views, at both levels in both modes.
# Each session reads a level's synthesized netlist; a partition under the top stays a black box, since only the
# macros' own pins are judged
DERATE := build/derate

macro-derate: $(CHAN)/1_synth.v $(TOP)/1_synth.v
	@mkdir -p $(DERATE); status=0; \
	for mode in func scan; do \
		for level in dqb_chan dqb_top; do \
			if [ $$level = dqb_chan ]; then netlist=$(CHAN)/1_synth.v; libs="$(CHAN_LIBS)"; macros="fakeregfile_128x64"; \
			else netlist=$(TOP)/1_synth.v; libs="$(TOP_LIBS)"; macros="fakeram_256x128 fakeram7_256x34 fakeregfile_128x64"; fi; \
			echo "macro derate: $$level $$mode"; \
			TIMING_LIBS="$$libs" TIMING_NETLIST=$$netlist TIMING_DESIGN=$$level TIMING_SDC=constraints/$$level.$$mode.sdc \
			CHECK_DERATE=1.10 CHECK_MACROS="$$macros" $(call TIMER_RUN,2) checks/macro_derate.tcl \
				> $(DERATE)/$$level.$$mode.log 2>&1 || true; \
			grep "^macro derate:" $(DERATE)/$$level.$$mode.log || true; \
			grep -q "^MACRO DERATE PASS" $(DERATE)/$$level.$$mode.log || { echo "macro derate: FAIL, see $(DERATE)/$$level.$$mode.log"; status=1; }; \
		done; \
	done; \
	if [ $$status -eq 0 ]; then echo "MACRO DERATE PASS (both levels, both modes)"; else echo "MACRO DERATE FAIL"; fi; \
	exit $$status

.PHONY: macro-derate

.PHONY: top-script cts-top route-top final-top chan-script cts-chan route-chan final-chan synth-chan place-chan synth-top place-top floorplan-check-top early-top-placed ci ci-signoff early floorplan-check ci-flow ci-eq model model-test cases bench
