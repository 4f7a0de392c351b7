# ============================================================================
# vt_repair.tcl
# SLVT cells allowed for placed timing repair
# ============================================================================

unset_dont_use $::env(SLC_SLVT_CELLS)
set_dont_use $::env(SLC_BASE_DONT_USE)
