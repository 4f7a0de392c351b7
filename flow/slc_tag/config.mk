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

# 124 um wide rather than the planned 110 um, so that the scan-inserted
# netlist starts at 53 % of the free area
export DIE_AREA          = 0 0 124 110
# The core keeps one row clear at the south and north edges, where the
# followpin rails would otherwise lose their vias to the straps
export CORE_AREA         = 0 0.27 124 109.73
# A 20 um channel between the two ways of every column carries the nets
# between the logic columns, which overflowed global routing around the
# back-to-back middle columns (runs R1 and R2)
export SLC_MACRO_CHANNEL = 20
export FASTROUTE_TCL      = $(SCRIPT_DIR)/fastroute_tag.tcl
export PDN_TCL           = $(SCRIPT_DIR)/pdn_partition.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Ten chains on mesh_clk, scan_in and scan_out bits 0 to 9
export SLC_SCAN_CHAINS = mesh_clk:0:9
