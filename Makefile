# ============================================================================
# Makefile
# Apse-SLC build, check and sign-off entry points
# ============================================================================

LEVELS  := slc_bank slc_tag slc_top
JOBS    ?= 4
SIGNOFF ?= signoff
OUT     := build/signoff

.PHONY: all model lock bench mutants xcheck synth place early check ci ci-function ci-flow signoff clean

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
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants -j $(JOBS) --out $(OUT)/$*.mutants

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
# Continuous integration
# ----------------------------------------------------------------------------

ci-function: lock $(LEVELS:%=mutants-%) xcheck

# The flow runs its stages one at a time: ORFS writes some files as side
# effects of a stage, which a parallel make would try to build on their own.
ci-flow:
	$(MAKE) -j1 -C flow ci NUM_CORES=$(JOBS)
	$(MAKE) early-slc_bank early-slc_tag early-slc_top

ci:
	$(MAKE) -j 2 ci-function ci-flow

clean:
	rm -rf build/signoff build/flow
