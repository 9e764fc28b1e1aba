# Release 1.1: functional ECO on the routed levels of release 1.0
#
# The RTL, benches and reference model of 1.0 stay as they are. The patch applies to a copy of them in
# build/eco/src, which the ECO's synthesis, benches and sign-off read. The ECO scripts edit the routed databases
# of 1.0, and the final stage and timing views of each level are then written from the edited database.

ECO_PATCH := eco/counter_saturation.patch
ECO_SRC := build/eco/src
ECO_CHAN := build/eco/chan
ECO_TOP := build/eco/top
ECO_SOURCES := $(sort $(wildcard rtl/*/*.sv tb/*.sv model/*.py model/murphi/* tests/cases/*))
ECO_CHAN_RTL := $(addprefix $(ECO_SRC)/,$(CHAN_RTL))
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

## Patched sources

build/eco/sources.stamp: FORCE
	@mkdir -p build/eco
	@$(call stamp,$@,,$(ECO_PATCH) eco/sources.py designs/dqb_chan.json designs/dqb_top.json $(ECO_SOURCES))

$(ECO_SRC)/designs/dqb_top.json: build/eco/sources.stamp
	@$(PYTHON) eco/sources.py --patch $(ECO_PATCH) --out $(ECO_SRC)

$(ECO_SRC)/designs/dqb_chan.json: $(ECO_SRC)/designs/dqb_top.json ;

eco-sources: $(ECO_SRC)/designs/dqb_top.json

# Write the patch again from an edited copy of the sources (ECO_WORK, made by eco/sources.py without --patch)
ECO_WORK ?= build/eco/work

eco-patch:
	@rm -rf build/eco/diff
	@mkdir -p build/eco/diff/a build/eco/diff/b
	@for folder in rtl tb model tests; do \
		ln -s $(CURDIR)/$$folder build/eco/diff/a/$$folder; \
		ln -s $(CURDIR)/$(ECO_WORK)/$$folder build/eco/diff/b/$$folder; \
	done
	@{ echo "Release 1.1: DROPS<N> and GRANTS_IGNORED hold at all ones. Written by make eco-patch, with"; \
	   echo "diff -ruN of an edited copy of rtl, tb, model and tests against the repository's."; echo; \
	   cd build/eco/diff && diff -ruN -x __pycache__ -x .pytest_cache a b || [ $$? -eq 1 ]; } | sed -E "s/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/" > $(ECO_PATCH)
	@grep -c '^+++ ' $(ECO_PATCH) | sed 's/^/eco-patch: files changed: /'

# Reference model of the patched copy
eco-model-test: eco-sources
	@cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

## Synthesis of the patched RTL, the reference of the equivalence checks

$(ECO_CHAN)/1_synth.stamp: $(ECO_SRC)/designs/dqb_top.json FORCE
	@mkdir -p $(ECO_CHAN)
	@$(call stamp,$@,$(CHAN_LIBS) $(TECH_LEF) $(CELL_LEFS) $(DONT_USE),$(ECO_CHAN_RTL) $(CHAN_SDC) tools/synth.tcl)

$(ECO_CHAN)/1_synth.v: $(ECO_CHAN)/1_synth.stamp
	@echo "synthesis: patched dqb_chan"
	@SYNTH_TOP=dqb_chan SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(ECO_CHAN)/synth SYNTH_STAGES=$(ECO_CHAN)/synth/stages \
	SYNTH_FILES="$(ECO_CHAN_RTL)" SYNTH_SDC=$(CHAN_SDC) SYNTH_LIBS="$(CHAN_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(CHAN_MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	$(SYNTHESIS_RUN) > $(ECO_CHAN)/1_synth.log 2>&1 || { tail -n 20 $(ECO_CHAN)/1_synth.log; exit 1; }
	@$(PYTHON) flow/cell_counts.py $@ --plan 24000 --macros fakeregfile_128x64 | tee $(ECO_CHAN)/1_synth.counts

$(ECO_TOP)/1_synth.stamp: $(ECO_SRC)/designs/dqb_top.json FORCE
	@mkdir -p $(ECO_TOP)
	@$(call stamp,$@,$(TOP_LIBS) $(TECH_LEF) $(CELL_LEFS) $(DONT_USE),$(ECO_TOP_RTL) $(TOP_SDC) tools/synth.tcl)

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/1_synth.stamp
	@echo "synthesis: patched dqb_top, partition as a black box"
	@SYNTH_TOP=dqb_top SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(ECO_TOP)/synth SYNTH_STAGES=$(ECO_TOP)/synth/stages \
	SYNTH_FILES="$(ECO_TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_LIBS="$(TOP_LIBS)" SYNTH_BLACKBOXES=dqb_chan \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_IDLE_CLOCKS=scan_clk \
	$(SYNTHESIS_RUN) > $(ECO_TOP)/1_synth.log 2>&1 || { tail -n 20 $(ECO_TOP)/1_synth.log; exit 1; }
	@$(PYTHON) flow/cell_counts.py $@ --plan 18000 --macros fakeregfile_128x64 fakeram7_256x34 fakeram_256x128 dqb_chan | tee $(ECO_TOP)/1_synth.counts

## ECO stages on the routed databases of 1.0

$(ECO_CHAN)/8_route.stamp: $(CHAN)/8_route.odb FORCE
	@mkdir -p $(ECO_CHAN)
	@$(call stamp,$@,$(CHAN_FAST_LIBS),$< eco/chan_eco.tcl eco/eco_steps.tcl flow/open_corners.tcl $(CHAN_FINISH) $(CHAN_STAGE_SCRIPTS))

$(ECO_CHAN)/8_route.odb: $(ECO_CHAN)/8_route.stamp
	@echo "ECO: dqb_chan"
	@env $(CHAN_ENV) ECO_DIR=eco TREES_BUILT=1 STAGE_INPUT=$(CHAN)/8_route.odb STAGE_OUTPUT=$(ECO_CHAN)/8_route \
		$(ROUTER_RUN) eco/chan_eco.tcl 2>&1 | tee $(ECO_CHAN)/8_route.log | grep -E '^eco'
	@$(ROUTER_LOG_CHECK) $(ECO_CHAN)/8_route.log

# Top stage settings with the ECO'd partition's views
ECO_CHAN_VIEW := $(ECO_CHAN)/9_final.slow.lib
ECO_CHAN_FAST_VIEW := $(ECO_CHAN)/9_final.fast.lib
ECO_CHAN_LEF := $(ECO_CHAN)/9_final.lef
ECO_TOP_ENV = $(call settings_env,$(TOP_SETTINGS)) $(call settings_env,$(TOP_FINISH)) DESIGN_TOP=dqb_top SDC_FILE=$(TOP_SDC) \
	SLOW_LIBS="$(TOP_LIBS) $(ECO_CHAN_VIEW)" FAST_LIBS="$(FAST_CELL_LIBS) $(TOP_MACRO_LIBS) $(ECO_CHAN_FAST_VIEW)" \
	MACRO_LEFS="$(TOP_MACRO_LEFS) $(ECO_CHAN_LEF)" SCAN_CHAINS=24

$(ECO_TOP)/8_route.stamp: $(TOP)/8_route.odb $(ECO_CHAN_VIEW) $(ECO_CHAN_FAST_VIEW) FORCE
	@mkdir -p $(ECO_TOP)
	@$(call stamp,$@,$(TOP_FAST_LIBS),$< $(TOP)/8_route.def $(CHAN_LEF) $(ECO_CHAN_VIEW) $(ECO_CHAN_FAST_VIEW) $(ECO_CHAN_LEF) \
		eco/top_eco.tcl eco/eco_steps.tcl eco/abstract_check.py flow/open_corners.tcl $(TOP_FINISH) $(TOP_SETTINGS) $(TOP_SDC))

$(ECO_TOP)/8_route.odb: $(ECO_TOP)/8_route.stamp
	@echo "ECO: dqb_top"
	@$(PYTHON) eco/abstract_check.py --old $(CHAN_LEF) --new $(ECO_CHAN_LEF) --def $(TOP)/8_route.def
	@env $(ECO_TOP_ENV) ECO_DIR=eco TREES_BUILT=1 STAGE_INPUT=$(TOP)/8_route.odb STAGE_OUTPUT=$(ECO_TOP)/8_route \
		$(ROUTER_RUN) eco/top_eco.tcl 2>&1 | tee $(ECO_TOP)/8_route.log | grep -E '^eco'
	@$(ROUTER_LOG_CHECK) $(ECO_TOP)/8_route.log

## Final views of the ECO'd levels, as those of 1.0

# $(call eco_final,DIR,NAME,ENV,GDS)
define eco_final
$(1)/9_final.stamp: $(1)/8_route.odb FORCE
	@$$(call stamp,$$@,$$(EMPTY_CELLS),$$< $(4) flow/final.tcl)

$(1)/9_final.gds: $(1)/9_final.stamp
	@echo "hand-off: ECO'd $(2)"
	@env $$($(3)) STAGE_INPUT=$(1)/8_route.odb STAGE_OUTPUT=$(1)/9_final CELL_GDS="$(4)" \
		EMPTY_CELLS="$$(EMPTY_CELLS)" $$(ROUTER_RUN) flow/final.tcl > $(1)/9_final.log 2>&1 || { tail -n 20 $(1)/9_final.log; exit 1; }
	@test -s $(1)/9_final.spef

$(1)/9_final.spef $(1)/9_final.v $(1)/9_final.def: $(1)/9_final.gds ;
endef

$(eval $(call eco_final,$(ECO_CHAN),dqb_chan,CHAN_ENV,$(CELL_GDS)))
$(eval $(call eco_final,$(ECO_TOP),dqb_top,ECO_TOP_ENV,$(CELL_GDS) $(ECO_CHAN)/9_final.gds))

$(ECO_CHAN_LEF): $(ECO_CHAN)/9_final.gds ;

# Timing views, one corner a session, from the same constraints as those of 1.0
$(ECO_CHAN)/9_final.view.sdc: $(CHAN)/9_final.view.sdc
	@cp $< $@

$(ECO_CHAN)/9_final.%.lib: $(ECO_CHAN)/9_final.gds $(ECO_CHAN)/9_final.view.sdc flow/timing_view.tcl
	@echo "timing view: ECO'd dqb_chan, $* corner"
	@env $(CHAN_ENV) STAGE_INPUT=$(ECO_CHAN)/8_route.odb VIEW_SDC=$(ECO_CHAN)/9_final.view.sdc VIEW_LIBRARY=dqb_chan_$* \
		VIEW_LIBS="$(CHAN_$(view_libs_$*))" TREES_BUILT=1 \
		VIEW_OUTPUT=$@ $(ROUTER_RUN) flow/timing_view.tcl > $(ECO_CHAN)/9_final.$*.view.log 2>&1
	@test -s $@

eco_top_view_libs = $(subst _SS_,_$(corner_tag_$(1))_,$(SLOW_CELL_LIBS)) $(TOP_MACRO_LIBS) $(ECO_CHAN)/9_final.$(1).lib

$(ECO_TOP)/9_final.view.sdc: $(TOP)/9_final.view.sdc
	@cp $< $@

$(ECO_TOP)/9_final.%.lib: $(ECO_TOP)/9_final.gds $(ECO_TOP)/9_final.view.sdc $(ECO_CHAN)/9_final.%.lib flow/timing_view.tcl
	@echo "timing view: ECO'd dqb_top, $* corner"
	@env $(ECO_TOP_ENV) STAGE_INPUT=$(ECO_TOP)/8_route.odb VIEW_SDC=$(ECO_TOP)/9_final.view.sdc VIEW_LIBRARY=dqb_top_$* \
		VIEW_LIBS="$(call eco_top_view_libs,$*)" TREES_BUILT=1 \
		VIEW_OUTPUT=$@ $(ROUTER_RUN) flow/timing_view.tcl > $(ECO_TOP)/9_final.$*.view.log 2>&1
	@test -s $@

$(ECO_TOP)/9_final.lef: $(ECO_TOP)/9_final.gds flow/abstract.tcl
	@echo "abstract: ECO'd dqb_top"
	@env $(ECO_TOP_ENV) STAGE_INPUT=$(ECO_TOP)/8_route.odb ABSTRACT_OUTPUT=$@ \
		$(ROUTER_RUN) flow/abstract.tcl > $(ECO_TOP)/9_final.abstract.log 2>&1
	@test -s $@

## Project checks of the ECO

# ECO'd netlists against the patched RTL, in the checker's real folder with its inputs one folder below. The
# synthesis stages of 1.0, from which the ECO'd netlist comes, and those of the patched RTL guide the search:
# $(call eco_equivalence,DIR,TOP,LIBS,RTL,CLOCKS,RESETS,STAGES,BLACK_BOXES,SECONDS,JOB_OPTIONS)
define eco_equivalence
	@rm -rf $(1)/equivalence
	@mkdir -p $(1)/equivalence/inputs
	@echo "equivalence: reference of patched $(2) without scan_out"
	@$(call EQUIVALENCE_REFERENCE,$(2),$(3),$(1)/equivalence/inputs/reference.v,scan_out,$(4),$(8)) \
		> $(1)/equivalence/reference.log 2>&1 || { tail -n 5 $(1)/equivalence/reference.log; exit 1; }
	@$(PYTHON) flow/drop_ports.py $(1)/9_final.v scan_out > $(1)/equivalence/inputs/final.v
	@for stages in $(7); do cp -r $$stages $(1)/equivalence/inputs/stages_$$(echo $$stages | tr / _); done
	@$(PYTHON) tools/equivalence_job.py --top $(2) --reference inputs/reference.v --netlist inputs/final.v \
		--libs $(3) --clocks $(5) --constants scan_en=0 scan_mode=0 --resets $(6) \
		--hints $(foreach stages,$(7),inputs/stages_$(subst /,_,$(stages))) \
		--wall $(9) --threads $(THREADS) $(10) > $(1)/equivalence/job.yaml
	@echo "equivalence: ECO'd $(2) against the patched RTL"
	@cd $(realpath $(1))/equivalence && $(EQUIVALENCE_RUN) job.yaml > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
	@tail -n 3 $(1)/equivalence/run.log
endef

eco-equivalence-chan: $(ECO_CHAN)/9_final.v $(ECO_CHAN)/1_synth.v
	$(call eco_equivalence,$(ECO_CHAN),dqb_chan,$(CHAN_LIBS),$(ECO_CHAN_RTL),bclk cclk,brst_n=0 crst_n=0,\
		$(CHAN)/synth/stages $(ECO_CHAN)/synth/stages,,900)

# The block reset reaches the top's registers through its synchronizer and a pipelined tree, so the proof holds it
# for 16 ticks, and registers that no reset sets, such as data stages, start as any value that serves
eco-equivalence-top: $(ECO_TOP)/9_final.v $(ECO_TOP)/1_synth.v
	$(call eco_equivalence,$(ECO_TOP),dqb_top,$(TOP_LIBS),$(ECO_TOP_RTL),bclk $(foreach channel,0 1 2 3 4 5 6 7,cclk$(channel)) pclk scan_clk,\
		brst_n=0 presetn=0 $(foreach channel,0 1 2 3 4 5 6 7,crst$(channel)_n=0),\
		$(TOP)/synth/stages $(ECO_TOP)/synth/stages,dqb_chan,3600,\
		--reset-cycles 16 --unset-registers chosen_after_reset)

eco-equivalence: eco-equivalence-chan eco-equivalence-top

# Saturation bench of the top: it must pass on the patched RTL and fail on that of 1.0, whose counters wrap
ECO_SATURATION := build/eco/saturation
ECO_SATURATION_BENCH := $(ECO_SRC)/tb/dqb_top_saturation_tb.sv

counter-saturation: eco-sources
	@$(call XCHECK_RUN,$(ECO_SRC)/designs/dqb_top.json,$(ECO_SATURATION_BENCH),,$(ECO_SATURATION)/rtl,,counter-saturation,\
		$(ECO_SRC)/tb/dqb_top_saturation_preload.sv)
	@echo "counter-saturation: the same bench on the RTL of 1.0, which must fail"
	@! $(call XCHECK_RUN,designs/dqb_top.json,$(ECO_SATURATION_BENCH),,$(ECO_SATURATION)/rtl_1.0,,counter-saturation,\
		$(ECO_SRC)/tb/dqb_top_saturation_preload.sv) > $(ECO_SATURATION)/rtl_1.0.txt
	@grep -m 1 'COUNTER SATURATION FAIL' $(ECO_SATURATION)/rtl_1.0/run.log | sed 's/^/counter-saturation: 1.0 fails as it must: /'

# The same bench on the ECO'd netlists, with the preload written for their registers
counter-saturation-netlist: eco-sources $(ECO_CHAN)/9_final.v $(ECO_TOP)/9_final.v
	@mkdir -p $(ECO_SATURATION)/netlist
	@$(PYTHON) $(ECO_SRC)/tb/saturation_preload.py --top-netlist $(ECO_TOP)/9_final.v --chan-netlist $(ECO_CHAN)/9_final.v \
		--out $(ECO_SATURATION)/netlist/preload.sv
	@$(call XCHECK_RUN,$(ECO_SRC)/designs/dqb_top.json,$(ECO_SATURATION_BENCH),$(ECO_TOP)/9_final.v $(ECO_CHAN)/9_final.v,\
		$(ECO_SATURATION)/netlist,,counter-saturation,$(ECO_SATURATION)/netlist/preload.sv)

# Continuous integration of the ECO: the patched copy, its model, sign-off's quick groups and the saturation bench
eco-ci: eco-model-test counter-saturation
	@signoff run signoff/dqb_chan_eco.toml --only lock,design,bench --out build/eco/ci/dqb_chan
	@signoff run signoff/dqb_top_eco.toml --only lock,design,bench --out build/eco/ci/dqb_top

eco-chan: $(ECO_CHAN)/1_synth.v $(ECO_CHAN)/9_final.gds $(foreach corner,$(CORNERS),$(ECO_CHAN)/9_final.$(corner).lib)
eco-top: $(ECO_TOP)/1_synth.v $(ECO_TOP)/9_final.gds
eco: eco-chan eco-top

.PHONY: eco-sources eco-patch eco-model-test eco-chan eco-top eco eco-equivalence eco-equivalence-chan eco-equivalence-top \
	counter-saturation counter-saturation-netlist eco-ci
