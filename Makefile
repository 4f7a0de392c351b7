# ============================================================================
# Makefile
# Apse-SLC build, check and sign-off entry points
# ============================================================================

LEVELS  := slc_bank slc_tag slc_top
JOBS    ?= 4
SIGNOFF ?= signoff
OUT     := build/signoff

.PHONY: all model bench mutants xcheck early check ci signoff clean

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

clean:
	rm -rf build/signoff build/flow
