# ============================================================================
# Makefile
# Apse-SLC build, check and sign-off entry points
# ============================================================================

LEVELS  := slc_bank slc_tag slc_top
JOBS      ?= 4
SIGNOFF   ?= signoff
FLOW_HOME ?= /opt/orfs/flow
OUT     := build/signoff

.PHONY: all model lock bench mutants xcheck synth place early check layout signoff flat-timing flat-budget budget-table scan-func-proof scan-shift latency-netlist bump-sources pin-plan scan-shift-placed-slc_bank handoff handoff-run-set $(LEVELS:%=handoff-%) ci ci-function ci-flow clean

all: bench

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model model

# ----------------------------------------------------------------------------
# Function: lock, design.json, testbench, mutants
# ----------------------------------------------------------------------------

bench: $(LEVELS:%=bench-%)

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(JOBS) --out $(OUT)/$*.bench

mutants: $(LEVELS:%=mutants-%)

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(OUT)/$*.mutants

xcheck:
	tests/xcheck/run.sh

lock:
	$(SIGNOFF) lock

# ----------------------------------------------------------------------------
# Implementation through placement
# ----------------------------------------------------------------------------

FLOW_RESULTS = build/flow/$(1)/results/asap7/$(1)/base

synth: $(LEVELS:%=synth-%)

synth-%:
	$(MAKE) -j1 -C flow synth-$* NUM_CORES=$(JOBS)

place-%:
	$(MAKE) -j1 -C flow place-$* NUM_CORES=$(JOBS)

check-%:
	$(MAKE) -j1 -C flow check-$* NUM_CORES=$(JOBS)

# Constraints and taps before routing: the placed bank, the netlists of the others
early-slc_bank:
	$(SIGNOFF) run signoff/slc_bank.toml --early $(call FLOW_RESULTS,slc_bank)/3_place.odb -j $(JOBS) --out $(OUT)/slc_bank.early

early-slc_tag early-slc_top: early-%:
	$(SIGNOFF) run signoff/$*.toml --early $(call FLOW_RESULTS,$*)/1_2_yosys.v -j $(JOBS) --out $(OUT)/$*.early

# ----------------------------------------------------------------------------
# Layout to GDS and sign-off
# ----------------------------------------------------------------------------

# Each level from synthesis to GDS; the partitions also write their views
# for the top, one corner a run. The ORFS stages rerun from the first whose
# inputs are newer than its result.
layout: $(LEVELS:%=layout-%)

layout-slc_bank layout-slc_tag: layout-%:
	$(MAKE) -j1 -C flow synth-$* place-$* cts-$* route-$* finish-$* abstract-$* check-$* image-$* NUM_CORES=$(JOBS)

layout-slc_top: layout-slc_bank layout-slc_tag
	$(MAKE) -j1 -C flow synth-slc_top place-slc_top cts-slc_top route-slc_top finish-slc_top check-slc_top image-slc_top NUM_CORES=$(JOBS)

# The full sign-off of every level in both modes at SS, TT and FF, then the
# project's own checks across the hierarchy. The partitions' runs stay under
# build/signoff, where the top's run finds them.
signoff: layout
	$(MAKE) signoff-slc_bank signoff-slc_tag
	$(MAKE) signoff-slc_top
	$(MAKE) -k flat-timing scan-func-proof scan-shift latency-netlist

# RECORD=--record writes the run's figures to runs/signoff.csv, which the
# record check of later runs compares against
RECORD ?=
signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(JOBS) --out $(OUT)/$* $(RECORD)

FLAT_RUNS = func-SS func-FF shift-SS shift-FF

flat-timing: $(FLAT_RUNS:%=flat-timing-%)

flat-timing-%:
	mkdir -p build/flat
	rm -f build/flat/$*.rpt
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	FLAT_SIGNOFF=$(abspath $(OUT)) FLAT_PROJECT=$(CURDIR) FLAT_REPORT=$(abspath build/flat/$*.rpt) \
	FLOW_HOME=$(FLOW_HOME) sta -no_init -exit scripts/flat_timing.tcl > build/flat/$*.log 2>&1 \
	  || { if [ -s build/flat/$*.rpt ]; then cat build/flat/$*.rpt; else tail -20 build/flat/$*.log; fi; exit 1; }
	cat build/flat/$*.rpt
	grep -q '^FLAT TIMING PASS' build/flat/$*.rpt

# Budget shares of every partition port group, setup at SS and hold at FF
FLAT_SIGNOFF ?= $(abspath $(OUT))

flat-budget: $(FLAT_RUNS:%=flat-budget-%)
	{ head -1 build/flat/budget-$(firstword $(FLAT_RUNS)).csv; \
	  for run in $(FLAT_RUNS); do tail -n +2 build/flat/budget-$$run.csv; done; } > build/flat/budget.csv
	column -s, -t build/flat/budget.csv > build/flat/budget.rpt
	cat build/flat/budget.rpt

flat-budget-%:
	mkdir -p build/flat
	rm -f build/flat/budget-$*.csv
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	FLAT_SIGNOFF=$(FLAT_SIGNOFF) FLAT_PROJECT=$(CURDIR) FLAT_REPORT=$(abspath build/flat/budget-$*.csv) \
	FLOW_HOME=$(FLOW_HOME) sta -no_init -exit scripts/flat_budget.tcl > build/flat/budget-$*.log 2>&1 \
	  || { tail -20 build/flat/budget-$*.log; exit 1; }
	test -s build/flat/budget-$*.csv || { tail -20 build/flat/budget-$*.log; exit 1; }

# Table of every crossing group from the flat budget (a generated, committed
# file); BUDGET_RUN names the run in its header
BUDGET_RUN ?=
budget-table:
	@test -n "$(BUDGET_RUN)" || { echo "budget-table: BUDGET_RUN is not set"; exit 1; }
	python3 scripts/budget_table.py build/flat/budget.csv doc/crossing_budget.rst --run '$(BUDGET_RUN)'

# Proof behind the func mode's false path from the scan inputs: under the
# func case analysis every endpoint that a scan input reaches, flat across
# the final netlists, is an SI pin whose SE is at 0. The shift mode, where
# scan enable is free, is the bad input on which the proof is seen to fail.
scan-func-proof:
	mkdir -p build/flat
	FLAT_MODE=func FLAT_CORNER=SS FLAT_SIGNOFF=$(abspath $(OUT)) FLAT_PROJECT=$(CURDIR) \
	FLAT_REPORT=$(abspath build/flat/scan-func-proof.rpt) FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -exit scripts/scan_func_proof.tcl > build/flat/scan-func-proof.log 2>&1 \
	  || { tail -5 build/flat/scan-func-proof.rpt build/flat/scan-func-proof.log; exit 1; }
	tail -1 build/flat/scan-func-proof.rpt
	FLAT_MODE=shift FLAT_CORNER=SS FLAT_SIGNOFF=$(abspath $(OUT)) FLAT_PROJECT=$(CURDIR) \
	FLAT_REPORT=$(abspath build/flat/scan-func-proof-shift.rpt) FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -exit scripts/scan_func_proof.tcl > build/flat/scan-func-proof-shift.log 2>&1 \
	  && { echo "scan-func-proof: the proof passed in shift, where it must fail"; exit 1; } || true
	grep -q '^SCAN FUNC PROOF FAIL' build/flat/scan-func-proof-shift.rpt \
	  || { echo "scan-func-proof: no verdict in shift"; exit 1; }
	echo "scan-func-proof: fails in shift as it must"

scan-shift:
	tests/scan/run.sh slc_bank
	tests/scan/run.sh slc_tag
	tests/scan/run.sh slc_top

# Supply feed points under the bumps for the top's sign-off (a generated,
# committed file): they follow the M9 straps, which the floorplan lays
BUMP_DB ?= $(call FLOW_RESULTS,slc_top)/6_final.odb
bump-sources:
	BUMP_DB=$(BUMP_DB) BUMP_OUT=signoff/slc_top.power.toml \
	  openroad -no_init -exit scripts/bump_sources.tcl

# Pin plan of every level from its routed database, written to doc/pins
# (generated, committed files). PIN_RUN_<level> names the run in the header.
PIN_LIBS_slc_top = build/flow/slc_bank/abstract/slc_bank_slow.lib build/flow/slc_tag/abstract/slc_tag_slow.lib
pin-plan: $(LEVELS:%=pin-plan-%)

pin-plan-%:
	@test -f $(call FLOW_RESULTS,$*)/6_final.odb || { echo "pin-plan: no routed database $(call FLOW_RESULTS,$*)/6_final.odb"; exit 1; }
	mkdir -p build/pins doc/pins
	PIN_DB=$(call FLOW_RESULTS,$*)/6_final.odb PIN_SDC=constraints/$*.sdc PIN_LIBS="$(PIN_LIBS_$*)" \
	PIN_RUN='$(PIN_RUN_$*)' PIN_WORK=build/pins PIN_OUT=doc/pins FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit -threads 2 scripts/pin_plan.tcl > build/pins/$*.log 2>&1 \
	  || { tail -20 build/pins/$*.log; exit 1; }
	grep '^pin_plan:' build/pins/$*.log | tail -1

# Read-hit latency of every bank on the final netlists of all levels
latency-netlist:
	tests/netlist/run.sh netlist

# Chains of the placed bank, which CI builds
scan-shift-placed-slc_bank:
	mkdir -p build/scan
	NETLIST_DB=$(call FLOW_RESULTS,slc_bank)/3_place.odb NETLIST_OUT=build/scan/slc_bank_placed.v \
	  openroad -no_init -exit scripts/write_netlist.tcl > build/scan/slc_bank_placed.log 2>&1 \
	  || { tail -20 build/scan/slc_bank_placed.log; exit 1; }
	tests/scan/run.sh slc_bank build/scan/slc_bank_placed.v

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# HANDOFF_RUN names the flow run whose results are handed off, and the manifest
# records it with the commit
HANDOFF_RUN   ?=
HANDOFF_BUILD ?= build/flow
HANDOFF_OUT   ?= build/handoff
HANDOFF_ENV    = HANDOFF_RUN='$(HANDOFF_RUN)' HANDOFF_BUILD=$(abspath $(HANDOFF_BUILD)) \
                 HANDOFF_OUT=$(abspath $(HANDOFF_OUT)) HANDOFF_THREADS=$(JOBS) FLOW_HOME=$(FLOW_HOME)

handoff-run-set:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: HANDOFF_RUN is not set, it names the flow run of the results"; exit 1; }

# The partitions' views are copied as the top read them, never written again
handoff-slc_bank handoff-slc_tag: handoff-%: handoff-run-set
	$(HANDOFF_ENV) scripts/handoff.sh $*

# The top's own views come from the flow's abstract target. Its stage stamps
# re-date the results of every level, which writes the partition views again,
# so the partitions are handed off after it.
handoff-slc_top: handoff-run-set
	$(MAKE) -j1 -C flow abstract-slc_top NUM_CORES=$(JOBS) BUILD_DIR=$(abspath $(HANDOFF_BUILD))
	$(HANDOFF_ENV) scripts/handoff.sh slc_top

handoff: handoff-run-set
	$(MAKE) -j1 -C flow abstract-slc_top NUM_CORES=$(JOBS) BUILD_DIR=$(abspath $(HANDOFF_BUILD))
	$(HANDOFF_ENV) scripts/handoff.sh $(LEVELS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-function: lock $(LEVELS:%=mutants-%) xcheck

# The flow runs its stages one at a time: ORFS writes some files as side
# effects of a stage, which a parallel make would try to build on their own.
ci-flow:
	$(MAKE) -j1 -C flow ci NUM_CORES=$(JOBS)
	$(MAKE) early-slc_bank early-slc_tag early-slc_top
	$(MAKE) scan-shift-placed-slc_bank

ci:
	$(MAKE) -j 2 ci-function ci-flow

clean:
	rm -rf build/signoff build/flow
