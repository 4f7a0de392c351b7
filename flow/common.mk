# ============================================================================
# common.mk
# Flow settings shared by every slice level
# ============================================================================

ifndef PROJECT_DIR
  PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
FLOW_DIR    := $(PROJECT_DIR)/flow
SCRIPT_DIR  := $(FLOW_DIR)/scripts
export SLC_PROJECT := $(PROJECT_DIR)

export PLATFORM = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# SLC_STANDIN points the partitions at port-exact stand-ins during bring-up
SLC_STANDIN ?=
RTL_COMMON   = $(PROJECT_DIR)/rtl/slc_pkg.sv $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)
ifeq ($(SLC_STANDIN),)
  RTL_BANK = $(wildcard $(PROJECT_DIR)/rtl/bank/*.sv)
  RTL_TAG  = $(wildcard $(PROJECT_DIR)/rtl/tag/*.sv)
else
  RTL_BANK = $(SLC_STANDIN)/slc_bank.sv
  RTL_TAG  = $(SLC_STANDIN)/slc_tag.sv
endif
RTL_TOP      = $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)

export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

MACRO_DIR_LEF = $(FLOW_HOME)/platforms/asap7/lef
MACRO_DIR_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The shipped fakeregfile model has the wrong ports, so every macro is a black
# box from its Liberty view and the own models serve simulation only
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Corner, threshold voltages and cells
# ----------------------------------------------------------------------------

export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

# From the floorplan on, the flow times the slow and the fast corner together:
# setup is repaired at the slow one and hold at the fast one. The SRAM views
# serve both.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform list less the scan flops, which the resizer must be able to
# size once the swap has put them in, plus DFFHQx4, which has no scan twin.
# Synthesis also keeps the scan flops out. SLVT stays out until placed timing
# repair, where the Vt hook lets it in.
SLC_BASE_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SLC_SLVT_CELLS     = *_ASAP7_75t_SL
SLC_SYNTH_DONT_USE = $(SLC_BASE_DONT_USE) SDF* $(SLC_SLVT_CELLS)
SLC_PLACE_DONT_USE = $(SLC_BASE_DONT_USE) $(SLC_SLVT_CELLS)
# From the tree on, the hold buffers HB1xp67 to HB4xp67 are allowed, which
# the platform's *xp* pattern would bar with the small gates
SLC_ROUTE_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
                     N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* ICG* DFFHQx4*
export SLC_ROUTE_DONT_USE
export SLC_BASE_DONT_USE
export SLC_SLVT_CELLS

export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
export SYNTH_HIERARCHICAL     = 0

# Synthesis keeps the RTL register names, which the rtl sign-off check pairs.
# FSM recoding and the folding of registers into memory read ports stay off,
# since the check pairs neither a recoded state register (u_drain.state) nor
# a register moved behind a read port (u_drain.head_sub).
export SYNTH_SCRIPT = $(SCRIPT_DIR)/synth.tcl
export SYNTH_ARGS   = -nofsm -nordff

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PRE_FLOORPLAN_TCL   = $(SCRIPT_DIR)/vt_limits.tcl
export POST_FLOORPLAN_TCL  = $(SCRIPT_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPT_DIR)/macros.tcl
export POST_PDN_TCL        = $(SCRIPT_DIR)/pins.tcl

# A no-op footprint keeps the stock pin placer out, since pins.tcl places
# every pin once the straps are known
export FOOTPRINT_TCL       = $(FLOW_HOME)/scripts/noop.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export SLC_MODE                          = flow
export PLACE_DENSITY                     = 0.62
export GPL_TIMING_DRIVEN                 = 1
export GPL_ROUTABILITY_DRIVEN            = 1
export POST_GLOBAL_PLACE_TCL             = $(SCRIPT_DIR)/global_place_post.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(SCRIPT_DIR)/vt_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(SCRIPT_DIR)/placed_reports.tcl
export TNS_END_PERCENT                   = 100

export SKIP_REPORT_METRICS = 1

# Clock tree, routing and finishing settings have their own file, so that a
# change there reruns the flow from the clock tree on
include $(FLOW_DIR)/clock_route.mk
