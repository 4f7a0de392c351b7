# ============================================================================
# global_place_post_top.tcl
# After the top's global placement: the data-in FIFO moved to mid-spine and
# the rest placed again around it, then the common steps
# ============================================================================

# The mesh data-in pins lie along the notch's south edge, x = 265 to 546 um,
# and global placement stood each bit's FIFO slots beside its pin, since the
# head's nets reach all four banks and cost the same wire length wherever the
# head stands along them. Bits that enter at the east end then crossed the
# whole spine to banks 0 and 1 in the head's cycle, behind its multiplexer:
# -119.5 ps of setup at SS on the extraction of run T12, from a slot of FIFO
# 2 to u_data_in.g_bank[0].be_q[27], with the head's last gate at
# x = 502 um. Moved to the middle of the spine, the slots leave each bank's
# staging registers at most about half the spine away, and the longer wire
# from the pins falls in the input cycle, which carries no multiplexer.
source $::env(SLC_SCRIPT_DIR)/fences.tcl
set fence_members [fence_move]
fence_replace $fence_members -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
source $::env(SLC_SCRIPT_DIR)/global_place_post.tcl
