# ============================================================================
# final_report_pre.tcl
# Project constraints and outline obstructions before the final report
# ============================================================================

source $::env(SLC_SCRIPT_DIR)/timing_restore.tcl

# The top's L outline puts obstructions over the notch that odb marks as
# system reserved. The final report deletes every routing obstruction before
# it writes the DEF for the GDS and stopped on those (ODB-1111, run T6), so
# they are released first. They lie outside the die and hold no shape.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
  }
}
