# Queich-DQB build

include tools/tools.mk

.DELETE_ON_ERROR:

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
THREADS ?= 4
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

# Settings of a level as NAME="value" words for env
settings_env = $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *= *\(.*\)$$/\1="\2"/p' $(1))

# Stamp of a stage's inputs by content; kit files count by path
stamp = $(PYTHON) flow/stamp.py $(1) --text "$(2)" $(3)

.PHONY: FORCE
FORCE:

## Channel partition

CHAN := build/chan
CHAN_SETTINGS := flow/dqb_chan/config.mk
CHAN_SDC := constraints/dqb_chan.func.sdc
CHAN_MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
CHAN_MACRO_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef
CHAN_LIBS := $(SLOW_CELL_LIBS) $(CHAN_MACRO_LIBS)
# Parameter overrides for size studies only (NAME=VALUE); the build uses the RTL's defaults
CHAN_PARAMETERS ?=
CHAN_ENV = $(call settings_env,$(CHAN_SETTINGS)) DESIGN_TOP=dqb_chan SDC_FILE=$(CHAN_SDC) \
	SLOW_LIBS="$(CHAN_LIBS)" MACRO_LEFS="$(CHAN_MACRO_LEFS)" SCAN_CHAINS=16
CHAN_STAGE_SCRIPTS := flow/open_stage.tcl $(CHAN_SETTINGS) $(CHAN_SDC)

$(CHAN)/1_synth.stamp: FORCE
	@$(call stamp,$@,$(CHAN_LIBS) $(TECH_LEF) $(CELL_LEFS) $(DONT_USE) $(CHAN_PARAMETERS),$(CHAN_RTL) $(CHAN_SDC) tools/synth.tcl)

$(CHAN)/1_synth.v: $(CHAN)/1_synth.stamp
	@echo "synthesis: dqb_chan"
	@SYNTH_TOP=dqb_chan SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(CHAN)/synth SYNTH_STAGES=$(CHAN)/synth/stages \
	SYNTH_PARAMETERS="$(CHAN_PARAMETERS)" \
	SYNTH_FILES="$(CHAN_RTL)" SYNTH_SDC=$(CHAN_SDC) SYNTH_LIBS="$(CHAN_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(CHAN_MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_IDLE_CLOCKS=scan_clk \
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
	@$(call stamp,$@,,$< flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl flow/path_summary.py $(CHAN_STAGE_SCRIPTS))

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

# Timing view of the placed partition for the top: slow corner alone, from constraints without input drivers,
# which the view would otherwise count into every arc, and with an arrival on the channel reset
CHAN_VIEW := $(CHAN)/5_place.slow.lib

$(CHAN)/5_place.view.sdc: $(CHAN_SDC) constraints/dqb_chan.view.sdc
	@grep -v '^set_driving_cell' $< | cat - constraints/dqb_chan.view.sdc > $@

$(CHAN_VIEW): $(CHAN)/5_place.odb $(CHAN)/5_place.view.sdc flow/timing_view.tcl
	@echo "timing view: dqb_chan, slow corner"
	@env $(CHAN_ENV) STAGE_INPUT=$(CHAN)/5_place.odb VIEW_SDC=$(CHAN)/5_place.view.sdc VIEW_LIBRARY=dqb_chan_slow \
		VIEW_OUTPUT=$@ $(ROUTER_RUN) flow/timing_view.tcl 2>&1 | tee $(CHAN)/5_place.view.log

# Top stages, with the placed partition as a hard block
TOP_SETTINGS := flow/dqb_top/config.mk
TOP_STAGE_LIBS := $(TOP_LIBS) $(CHAN_VIEW)
TOP_STAGE_LEFS := $(TOP_MACRO_LEFS) $(CHAN)/5_place.lef
TOP_ENV = $(call settings_env,$(TOP_SETTINGS)) DESIGN_TOP=dqb_top SDC_FILE=$(TOP_SDC) \
	SLOW_LIBS="$(TOP_STAGE_LIBS)" MACRO_LEFS="$(TOP_STAGE_LEFS)" SCAN_CHAINS=24
TOP_STAGE_SCRIPTS := flow/open_stage.tcl $(TOP_SETTINGS) $(TOP_SDC) $(CHAN_VIEW) $(CHAN)/5_place.lef

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v $(CHAN_VIEW) FORCE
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
		--plan $(TOP)/2_floorplan.plan.json --partition-lef $(CHAN)/5_place.lef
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
	@$(call stamp,$@,,$< flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl flow/path_summary.py $(TOP_STAGE_SCRIPTS))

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
		--floorplan-def $(TOP)/2_floorplan.def --def $(TOP)/5_place.def --chains 24

# Constraints of the placed top, before routing
early-top-placed: $(TOP)/5_place.odb
	@signoff run signoff/dqb_top.toml --early $(TOP)/5_place.def --out $(TOP)/early-placed

## Checks

# Continuous integration: sign-off's quick groups, the partition's flow and proof, early sign-off, floorplan check
ci: ci-signoff model-test bench ci-flow ci-eq early floorplan-check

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
		--floorplan-def $(CHAN)/2_floorplan.def --def $(CHAN)/5_place.def --chains 16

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
		--libs $(CHAN_LIBS) --clocks bclk cclk scan_clk --constants scan_en=0 scan_mode=0 --resets brst_n=0 crst_n=0 --hints inputs/stages \
		--wall 600 --threads $(THREADS) > $(CHAN_EQ)/job.yaml
	@echo "equivalence: placed dqb_chan against its RTL"
	@cd $(CHAN_EQ) && $(EQUIVALENCE_RUN) job.yaml 2>&1 | tee run.log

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

.PHONY: synth-chan place-chan synth-top place-top floorplan-check-top early-top-placed ci ci-signoff early floorplan-check ci-flow ci-eq model model-test cases bench
