# ============================================================================
# Makefile
# Slice implementation flow on OpenROAD-flow-scripts
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
PROJECT_DIR := $(abspath $(CURDIR)/..)
BUILD_DIR   := $(PROJECT_DIR)/build/flow
LEVELS      := slc_bank slc_tag slc_top
NUM_CORES   ?= 4

include $(CURDIR)/common.mk

# One ORFS call for a level and a target, the third argument set for
# synthesis. The platform assigns its own list of dont-use cells, so the
# project list goes on the command line.
orfs = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(if $(3),$(SLC_SYNTH_DONT_USE),$(SLC_PLACE_DONT_USE))" \
	SLC_ABSTRACTS=$(if $(3),,1) \
	$(2)

# The top netlist needs the partition abstracts to become a database, so its
# synthesis target stops at the netlist

# One own script in the ORFS environment of a level
own = $(call orfs,$(1),run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(notdir $(basename $(2))) $(3),)

.PHONY: all ci

all: $(foreach level,$(LEVELS),check-$(level) image-$(level))

# Synthesis of every level, the bank through placement and its checks
ci: synth-slc_bank synth-slc_tag synth-slc_top
	$(MAKE) place-slc_bank
	$(MAKE) check-slc_bank

# ----------------------------------------------------------------------------
# Targets of each level
# ----------------------------------------------------------------------------

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) abstract-$(1) check-$(1) image-$(1) clean-$(1)

synth-$(1):
	$$(call orfs,$(1),$(if $(filter slc_top,$(1)),$(BUILD_DIR)/$(1)/results/asap7/$(1)/base/1_2_yosys.v,synth),synth)

floorplan-$(1):
	$$(call orfs,$(1),floorplan)

place-$(1):
	$$(call orfs,$(1),place)
	$$(call orfs,$(1),place_repair_timing)

abstract-$(1): $(BUILD_DIR)/$(1)/abstract/$(1).lib

$(BUILD_DIR)/$(1)/abstract/$(1).lib: $(BUILD_DIR)/$(1)/results/asap7/$(1)/base/3_6_place_repair_timing.odb
	$$(call own,$(1),$(SCRIPT_DIR)/abstract.tcl)

check-$(1):
	$$(call own,$(1),$(PROJECT_DIR)/scripts/floorplan_check.tcl)
	$$(call own,$(1),$(PROJECT_DIR)/scripts/utilization.tcl)
	$$(call own,$(1),$(PROJECT_DIR)/scripts/slvt_share.tcl)
	$$(call own,$(1),$(PROJECT_DIR)/scripts/channels.tcl)

image-$(1):
	$$(call own,$(1),$(SCRIPT_DIR)/image.tcl,OR_ARGS=-gui QT_QPA_PLATFORM=offscreen)

clean-$(1):
	rm -rf $(BUILD_DIR)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The top reads the placed partitions as abstracts, rewritten only when a
# partition was placed again, since a newer abstract restarts the top from
# synthesis
floorplan-slc_top place-slc_top: abstract-slc_bank abstract-slc_tag
