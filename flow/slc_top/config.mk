# ============================================================================
# config.mk
# Flow settings of the slice top level
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = slc_top
export DESIGN_NICKNAME = slc_top
export SDC_FILE        = $(PROJECT_DIR)/constraints/slc_top.sdc

# The macro wrappers elaborate with the rest of rtl/lib, so the macro views
# are read although the top holds no macro itself
SRAM_LIBS = $(MACRO_DIR_LIB)/fakeram_256x128.lib \
            $(MACRO_DIR_LIB)/fakeram7_256x32.lib \
            $(MACRO_DIR_LIB)/fakeram7_256x34.lib \
            $(MACRO_DIR_LIB)/fakeregfile_64x64.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# From the floorplan on, the partitions are the routed abstracts: one LEF and
# a Liberty view for each corner, written one corner a run. Without them
# (synthesis alone) the partition sources give the ports of two black boxes.
# SLC_ABSTRACTS is set by the flow Makefile.
SLC_ABSTRACTS ?=
PARTITION_VIEWS = $(PROJECT_DIR)/build/flow/slc_bank/abstract/slc_bank \
                  $(PROJECT_DIR)/build/flow/slc_tag/abstract/slc_tag
ifneq ($(SLC_ABSTRACTS),)
  export VERILOG_FILES     = $(RTL_COMMON) $(RTL_TOP)
  export ADDITIONAL_LEFS   = $(addsuffix .lef,$(PARTITION_VIEWS))
  export ADDITIONAL_GDS    = $(PROJECT_DIR)/build/flow/slc_bank/results/asap7/slc_bank/base/6_final.gds \
                             $(PROJECT_DIR)/build/flow/slc_tag/results/asap7/slc_tag/base/6_final.gds
  export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(addsuffix _slow.lib,$(PARTITION_VIEWS))
  export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(addsuffix _fast.lib,$(PARTITION_VIEWS))
  export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(addsuffix _typical.lib,$(PARTITION_VIEWS))
  export ADDITIONAL_LIBS  += $(addsuffix _slow.lib,$(PARTITION_VIEWS))
else
  export VERILOG_FILES          = $(RTL_COMMON) $(RTL_BANK) $(RTL_TAG) $(RTL_TOP)
  export SYNTH_BLACKBOXES       = slc_bank slc_tag
  export SYNTH_CANONICALIZE_TCL = $(SCRIPT_DIR)/partition_cells.tcl
endif

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# An L outline, the mesh stop takes a 286 x 136 um notch at the northeast.
# The south arm holds the four 128 um banks with 12 um channels and the 24 um
# spine above them. The core keeps one row clear along the horizontal edges
# for the rail vias.
export DIE_AREA          = 0 0 548 0 548 260 262 260 262 396 0 396
export CORE_AREA         = 0 0.27 548 0.27 548 259.73 262 259.73 262 395.73 0 395.73
export SLC_NOTCH_X       = 262
export SLC_NOTCH_Y       = 260
export SLC_BANK_CHANNEL  = 12
export SLC_MACRO_CHANNEL = 0
export PDN_TCL           = $(SCRIPT_DIR)/pdn_top.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Own chains: eight on mesh_clk (bits 34 to 41) and one on reg_clk (bit 42)
export SLC_SCAN_CHAINS = mesh_clk:34:41 reg_clk:42:42

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The register port pins lie on the south edge under the banks, so global
# placement leaves some register bridge flops over a bank. The legalizer is
# allowed to carry them to the channels and the spine, beyond its default
# reach of about 27 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {3000 1000}
# Routability-driven global placement reverted its inflation after three
# rounds without gain and then diverged (GPL-0305, HPWL from 0.49 to 9.3 mm),
# with the R12 bank views. Its congestion estimate had 16% of the tiles
# over, while global routing of run T8 found no overflow, so the top places
# for wire length and timing only.
export GPL_ROUTABILITY_DRIVEN = 0
# The top's own cells fill about 8% of its free core, so the partitions'
# target density of 0.62 only packs them into clusters at their pins. In run
# T11 the data-in steering table, whose lookup sits at the FIFO input, stood
# at the notch corner where the mesh pins of both notch edges meet the spine:
# its 24 entry clock gates and their trees filled a 5 x 10 um window to 92%,
# and detailed routing ended there at 65 violations after 3 h 45 min. A lower
# target gives the corner's cells and their routes room.
export PLACE_DENSITY = 0.40

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Delay buffers are trimmed branch by branch before the common trim
export SLC_CTS_BRANCH_TRIM = 1
# The tree's trunk keeps its repeaters when its buffers go to their loads
# (cts_relocate.tcl)
export SLC_CTS_RELOCATE_TRUNK = 1
# The long top nets ended over the 0.32 ns slew limit at SS on 101 pins after
# routing (run T6), so the design repair works to a margin
export SLEW_MARGIN = 20
export CAP_MARGIN  = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Routing capacity by layer for the top (global_route_pre_top.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPT_DIR)/global_route_pre_top.tcl

# Detailed routing stops after 12 iterations: in run T6 the violations at the
# partition edges plateaued after the third, and each later iteration took
# 2 to 3 minutes at 14 threads
export DETAILED_ROUTE_END_ITERATION = 12
