# ============================================================================
# eco_clock.tcl
# Settings of the top's timing ECO (read by flow/scripts/eco.tcl)
# ============================================================================

# The top keeps its clock tree as built: no bypass and no late buffers.
#
# The reroute of the first pass behaves like a fresh detailed route at the
# top. In run T12 its 1,645 touched nets, most of them long nets of the
# spine, met 20,553 violations in the first iteration, as many as the route
# itself, and that iteration took 19 minutes at 8 threads. A second pass
# would cost about as much again, so the top ends with the first pass and
# the threshold swaps on its extraction.
set ::env(SLC_ECO_PASS2) 0
