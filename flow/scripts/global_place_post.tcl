# ============================================================================
# global_place_post.tcl
# After global placement: scan chains, then port buffers at their pins
# ============================================================================

source $::env(SLC_SCRIPT_DIR)/scan_stitch.tcl
source $::env(SLC_SCRIPT_DIR)/port_buffers.tcl
