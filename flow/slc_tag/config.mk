# ============================================================================
# config.mk
# Flow settings of the slc_tag partition
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = slc_tag
export DESIGN_NICKNAME = slc_tag
export VERILOG_FILES   = $(RTL_COMMON) $(RTL_TAG)
export SDC_FILE        = $(PROJECT_DIR)/constraints/slc_tag.sdc

export ADDITIONAL_LEFS = $(MACRO_DIR_LEF)/fakeram7_256x34.lef \
                         $(MACRO_DIR_LEF)/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_DIR_LIB)/fakeram7_256x34.lib \
                         $(MACRO_DIR_LIB)/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 124 by 120 um rather than the planned 110 by 110 um. The nets between the
# two logic columns cross the back-to-back middle way columns only in the
# channel between the two ways of a column and in the band south of them,
# on M2 and M4 alone, since the ways block M1 to M4 and M5 runs vertically.
# On 124 by 110 um with a 20 um channel and a 5 um band, 47 gcells still
# overflowed horizontally at the ends of the channel and in the band (run
# R5). 10 um more height widens the channel to 24 um and the band to 11 um.
export DIE_AREA          = 0 0 124 120
# The core keeps one row clear at the south and north edges, where the
# followpin rails would otherwise lose their vias to the straps
export CORE_AREA         = 0 0.27 124 119.73
export SLC_MACRO_CHANNEL = 24
export FASTROUTE_TCL      = $(SCRIPT_DIR)/fastroute_tag.tcl
export PDN_TCL           = $(SCRIPT_DIR)/pdn_partition.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Ten chains on mesh_clk, scan_in and scan_out bits 0 to 9
export SLC_SCAN_CHAINS = mesh_clk:0:9
