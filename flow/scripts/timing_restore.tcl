# ============================================================================
# timing_restore.tcl
# Project constraints on a database with a built clock tree
# ============================================================================

# The flow's written SDC carries the port budgets as numbers from the ideal
# clock. Once the tree stands, the budgets follow the registers' mean clock
# arrival, so the project's SDC is read again with the tree marked built.
set ::clock_tree_built 1
source $::env(SLC_SDC)
set_propagated_clock [all_clocks]

# Clock nets are routed on M4 and M5 (the platform default), which the
# estimate before global routing follows
set_wire_rc -clock -layer M5

# SLVT cells and the hold buffers are allowed for repair from the tree on
unset_dont_use $::env(SLC_SLVT_CELLS)
unset_dont_use [get_lib_cells */HB*]
set_dont_use $::env(SLC_ROUTE_DONT_USE)

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the top's grid; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
