# Tool commands of the team
#
# Synthesis, the router, the simulator and the equivalence checker are named in this folder only. The build calls
# them through these variables, so a change of tools touches this folder alone.

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Synthesis of one level; the level's settings come in the environment (see tools/synth.tcl)
SYNTHESIS_RUN = $(SYNTHESIS) tools/synth.tcl

# One router stage: a Tcl script of OpenROAD commands, run to its end with a pinned thread count
ROUTER_RUN = $(ROUTER) -exit -no_splash -threads $(THREADS)

# A router stage's log must show no constraint that matched nothing
ROUTER_LOG_CHECK = $(PYTHON) tools/check_log.py

# One timing session of the project's own checks, in the router's timer, which links netlists flat much faster
# than sta: $(call TIMER_RUN,THREADS)
TIMER_RUN = $(ROUTER) -exit -no_splash -threads $(1)

# Reference design of a level for the equivalence check, with hardened blocks as black boxes:
# $(call EQUIVALENCE_REFERENCE,TOP,LIBS,OUT,REMOVED_PORTS,FILES,BLACK_BOXES)
EQUIVALENCE_REFERENCE = $(SYNTHESIS) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) \
	$(foreach port,$(4),--remove-port $(port)) $(foreach box,$(6),--blackbox $(box)) -o $(3) $(5)

# Equivalence check of one job file, run in the job's own folder
EQUIVALENCE_RUN = $(EQUIVALENCE) --config

# Testbench runs of one level in the simulator: $(call BENCH_RUN,designs/NAME.json,OUT)
BENCH_RUN = $(PYTHON) tools/bench.py $(1) --out $(2)

# Scan shift testbench on a gate-level netlist, from a file list that the check writes; specify blocks off
SCAN_SHIFT_RUN = $(SIMULATOR) sim --top scan_shift_tb --timescale 1ns/1ps -nospecify --threads $(THREADS) \
	--build-threads $(THREADS) -f

# Reset X check of one level in the four-state simulator, on the RTL or on netlists, with other sources of the
# bench ahead of it: $(call XCHECK_RUN,designs/NAME.json,BENCH,NETLISTS,OUT,PLUSARGS,CHECK,FILES)
XCHECK_RUN = $(PYTHON) tools/xcheck.py $(1) --simulator $(SIMULATOR) --bench $(2) $(if $(strip $(3)),--netlist $(3)) \
	--out $(4) $(foreach plusarg,$(5),--plusarg $(plusarg)) $(if $(strip $(6)),--check $(6)) \
	$(foreach file,$(7),--file $(file))

# Versions, for tools/README.rst
tool-versions:
	@$(SYNTHESIS) --version
	@$(ROUTER) --version 2>&1 | tail -n 1
	@$(SIMULATOR) --version
	@$(EQUIVALENCE) --version

.PHONY: tool-versions
