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

# One ORFS call for a level and a target; the third argument names the
# dont-use list (SYNTH, PLACE or ROUTE). The platform assigns its own list of
# dont-use cells, so the project list goes on the command line.
orfs = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(SLC_$(or $(3),PLACE)_DONT_USE)" \
	SLC_ABSTRACTS=$(if $(filter SYNTH,$(3)),,1) \
	$(2)

# The top netlist needs the partition abstracts to become a database, so its
# synthesis target stops at the netlist

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# ORFS reruns a stage when an input file is newer than its result. A stage
# here also reruns, with every stage after it, when the content of its own
# inputs changed: the stamp of a stage hashes its inputs and the stamp of
# the stage before it. The level's settings (config.mk, common.mk) count from
# synthesis on, clock_route.mk from the clock tree on.
STAGES        = synth floorplan place cts route eco finish
STAGE_CLEAN   = synth:clean_synth floorplan:clean_floorplan place:clean_place cts:clean_cts route:clean_route eco:clean_eco \
                finish:clean_finish
RTL_slc_bank           = $(RTL_COMMON) $(RTL_BANK)
RTL_slc_tag            = $(RTL_COMMON) $(RTL_TAG)
RTL_slc_top            = $(RTL_COMMON) $(RTL_BANK) $(RTL_TAG) $(RTL_TOP)
STAGE_INPUTS_synth     = $(CURDIR)/common.mk $(SCRIPT_DIR)/partition_cells.tcl $(SCRIPT_DIR)/synth.tcl
STAGE_INPUTS_floorplan = $(SCRIPT_DIR)/vt_limits.tcl $(SCRIPT_DIR)/scan_swap.tcl $(SCRIPT_DIR)/macros.tcl \
                         $(SCRIPT_DIR)/pins.tcl
STAGE_INPUTS_floorplan_slc_bank = $(SCRIPT_DIR)/pdn_partition.tcl $(SCRIPT_DIR)/fastroute_bank.tcl
STAGE_INPUTS_floorplan_slc_tag  = $(SCRIPT_DIR)/pdn_partition.tcl $(SCRIPT_DIR)/fastroute_tag.tcl
STAGE_INPUTS_floorplan_slc_top  = $(SCRIPT_DIR)/pdn_top.tcl
STAGE_INPUTS_place     = $(SCRIPT_DIR)/global_place_post.tcl $(SCRIPT_DIR)/scan_stitch.tcl $(SCRIPT_DIR)/port_buffers.tcl \
                         $(SCRIPT_DIR)/vt_repair.tcl $(SCRIPT_DIR)/placed_reports.tcl
STAGE_INPUTS_cts       = $(CURDIR)/clock_route.mk $(SCRIPT_DIR)/cts_pre.tcl $(SCRIPT_DIR)/cts_post.tcl $(SCRIPT_DIR)/timing_restore.tcl \
                         $(SCRIPT_DIR)/port_registers.tcl $(SCRIPT_DIR)/scan_reorder.tcl \
                         $(SCRIPT_DIR)/cts_relocate.tcl
STAGE_INPUTS_cts_slc_top = $(SCRIPT_DIR)/cts_trim_branches.tcl
STAGE_INPUTS_route     = $(SCRIPT_DIR)/timing_restore.tcl
STAGE_INPUTS_route_slc_top = $(SCRIPT_DIR)/global_route_pre_top.tcl
STAGE_INPUTS_eco       = $(SCRIPT_DIR)/timing_restore.tcl $(SCRIPT_DIR)/eco.tcl
STAGE_INPUTS_eco_slc_bank = $(CURDIR)/slc_bank/eco_clock.tcl
STAGE_INPUTS_eco_slc_tag  = $(CURDIR)/slc_tag/eco_clock.tcl
STAGE_INPUTS_eco_slc_top  = $(CURDIR)/slc_top/eco_clock.tcl
STAGE_INPUTS_finish    = $(SCRIPT_DIR)/timing_restore.tcl $(SCRIPT_DIR)/final_report_pre.tcl

# $(call stamped,level,stage,ORFS target,dont-use list): clean the stage and
# the ones after it when its stamp changed, run it, record the stamp. With an
# unchanged stamp the stage's results get new dates, one second apart in
# their order and after every other result, so that ORFS, which compares
# dates, keeps them. The clock period that ORFS derives from the SDC comes
# first among the synthesis results. An unchanged finish stage does not call
# ORFS at all, because its GDS merge depends on a phony target (check-klayout)
# and its final report reruns as well, so every call wrote the GDS again with
# a new date in its header. With SLC_ADOPT set, the stamps of existing results
# are recorded and nothing runs.
define stamped
	@stamps=$(BUILD_DIR)/$(1)/stamps; mkdir -p $$stamps; \
	hash=$$( { cat $(CURDIR)/$(1)/config.mk $(RTL_$(1)) $(PROJECT_DIR)/constraints/$(1).sdc; \
	  for stage in $(STAGES); do \
	    case $$stage in synth) files="$(STAGE_INPUTS_synth)";; floorplan) files="$(STAGE_INPUTS_floorplan) $(STAGE_INPUTS_floorplan_$(1))";; \
	      place) files="$(STAGE_INPUTS_place) $(STAGE_INPUTS_place_$(1))";; cts) files="$(STAGE_INPUTS_cts) $(STAGE_INPUTS_cts_$(1))";; \
	      route) files="$(STAGE_INPUTS_route) $(STAGE_INPUTS_route_$(1))";; eco) files="$(STAGE_INPUTS_eco) $(STAGE_INPUTS_eco_$(1))";; \
	      finish) files="$(STAGE_INPUTS_finish)";; esac; \
	    cat $$files; \
	    [ $$stage = $(2) ] && break; \
	  done; } | sha256sum | cut -c1-16 ); \
	if [ -n "$(SLC_ADOPT)" ]; then echo $$hash > $$stamps/$(2); exit 0; fi; \
	run=1; \
	if [ "$$(cat $$stamps/$(2) 2>/dev/null)" = "$$hash" ]; then \
	  results=$(BUILD_DIR)/$(1)/results/asap7/$(1)/base; \
	  [ $(2) = finish ] && [ -f $$results/6_final.gds ] && run=0; \
	  case $(2) in synth) prefix=1;; floorplan) prefix=2;; place) prefix=3;; cts) prefix=4;; route|eco) prefix=5;; finish) prefix=6;; esac; \
	  stamp_time=$$(( $$(stat -c %Y $$results/* 2>/dev/null | sort -n | tail -1) + 1 )); \
	  now=$$(date +%s); [ $$now -gt $$stamp_time ] && stamp_time=$$now; \
	  for file in $$([ $$prefix = 1 ] && echo $$results/clock_period.txt) $$(stat -c '%.9Y %n' $$results/$${prefix}_* $$([ $$prefix = 5 ] && echo $$results/route.guide) 2>/dev/null \
	      | sort -k1,1n -k2,2 | cut -d' ' -f2); do \
	    touch -d @$$stamp_time $$file; stamp_time=$$((stamp_time + 1)); \
	  done; \
	else \
	  echo "$(1): $(2) inputs changed, the stage and the ones after it rerun"; \
	  clean=0; for entry in $(STAGE_CLEAN); do \
	    [ $${entry%%:*} = $(2) ] && clean=1; \
	    [ $$clean = 1 ] && { rm -f $$stamps/$${entry%%:*}; \
	      if [ $${entry#*:} = clean_eco ]; then \
	        rm -f $(BUILD_DIR)/$(1)/results/asap7/$(1)/base/5_3_fillcell.odb $(BUILD_DIR)/$(1)/results/asap7/$(1)/base/5_route.*; \
	      else \
	        $(MAKE) -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1) $${entry#*:} >/dev/null; \
	      fi; }; \
	  done; \
	fi; \
	if [ $$run = 1 ]; then $(call orfs,$(1),$(3),$(4)) && echo $$hash > $$stamps/$(2); fi
endef

# One own script in the ORFS environment of a level
own = $(call orfs,$(1),run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(notdir $(basename $(2))) $(3),ROUTE)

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
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) eco-attempt-$(1) finish-$(1) abstract-$(1) check-$(1) image-$(1) clean-$(1)

synth-$(1):
	$$(call stamped,$(1),synth,$(if $(filter slc_top,$(1)),$(BUILD_DIR)/$(1)/results/asap7/$(1)/base/1_2_yosys.v,synth),SYNTH)

floorplan-$(1): synth-$(1)
	$$(call stamped,$(1),floorplan,floorplan,PLACE)

# The clock tree starts from the repaired placement, which ORFS leaves on a
# side branch (3_6); its date is kept so that ORFS sees the copy in order
place-$(1): floorplan-$(1)
	$$(call stamped,$(1),place,place place_repair_timing,PLACE)
	@results=$(BUILD_DIR)/$(1)/results/asap7/$(1)/base; \
	if [ $$$$results/3_6_place_repair_timing.odb -nt $$$$results/3_place.odb ]; then \
	  cp -p $$$$results/3_6_place_repair_timing.odb $$$$results/3_place.odb; \
	fi

cts-$(1): place-$(1)
	$$(call stamped,$(1),cts,cts,ROUTE)

route-$(1): cts-$(1)
	$$(call stamped,$(1),route,$(BUILD_DIR)/$(1)/results/asap7/$(1)/base/5_2_route.odb,ROUTE)

# The timing ECO runs on the routed database ahead of the filler cells
# (eco.tcl as the fill step's PRE hook), so that ORFS's own steps carry
# the repaired database to the final one. Where its router stops at a pin
# without access point, eco.tcl lists the pin's net and the stage runs again
# in a new session, up to three more times, as long as each attempt adds
# a net to that list.
eco-$(1): route-$(1)
	@strip=$(BUILD_DIR)/$(1)/results/asap7/$(1)/base/5_3_eco_strip_nets.txt; rm -f $$$$strip; \
	for attempt in 1 2 3 4; do \
	  before=$$$$(cat $$$$strip 2>/dev/null | wc -l); \
	  $(MAKE) --no-print-directory eco-attempt-$(1) && exit 0; \
	  after=$$$$(cat $$$$strip 2>/dev/null | wc -l); \
	  [ $$$$after -gt $$$$before ] || exit 1; \
	  echo "$(1): the ECO's router stopped at a pin without access point (attempt $$$$attempt); the stage runs again"; \
	done; exit 1

eco-attempt-$(1):
	$$(call stamped,$(1),eco,route PRE_FILLCELL_TCL=$(SCRIPT_DIR)/eco.tcl,ROUTE)

finish-$(1): eco-$(1)
	$$(call stamped,$(1),finish,finish,ROUTE)

# One corner a run, slow first since it also writes the LEF; written again
# when the content of the final database or of abstract.tcl changed. A
# test of dates rewrote the views at every make, since an unchanged finish
# stage gives its results new dates, and the top's ORFS stages then saw
# views newer than its netlist and ran synthesis and the floorplan again.
abstract-$(1): finish-$(1)
	@stamp=$(BUILD_DIR)/$(1)/stamps/abstract; \
	hash=$$$$(cat $(BUILD_DIR)/$(1)/results/asap7/$(1)/base/6_final.odb $(SCRIPT_DIR)/abstract.tcl | sha256sum | cut -c1-16); \
	if [ -n "$(SLC_ADOPT)" ]; then echo $$$$hash > $$$$stamp; exit 0; fi; \
	if [ ! -f $(BUILD_DIR)/$(1)/abstract/$(1)_fast.lib ] || [ "$$$$(cat $$$$stamp 2>/dev/null)" != "$$$$hash" ]; then \
	  $$(call own,$(1),$(SCRIPT_DIR)/abstract.tcl,CORNERS=slow) && \
	  $$(call own,$(1),$(SCRIPT_DIR)/abstract.tcl,CORNERS=typical) && \
	  $$(call own,$(1),$(SCRIPT_DIR)/abstract.tcl,CORNERS=fast) && \
	  echo $$$$hash > $$$$stamp; \
	fi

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

# The top reads the routed partitions' views, rewritten only when a
# partition was routed again, since a newer view restarts the top's stages
floorplan-slc_top: abstract-slc_bank abstract-slc_tag
