# ============================================================================
# eco_clock.tcl
# Settings of the top's timing ECO (read by flow/scripts/eco.tcl)
# ============================================================================

# The top keeps its clock tree and its routing as built, and its ECO closes
# what the extraction reads by threshold swaps alone.
#
# A reroute behaves like a fresh detailed route at the top. In run T12 the
# first pass's 1,645 touched nets, most of them long nets of the spine, met
# 20,553 violations in the first iteration, as many as the route itself, and
# that iteration took 19 minutes at 8 threads. In run T13 b the 966 touched
# nets stopped the router twice on scan enable pins without an access point
# (DRT-1231), and after the retries its first iteration stood at 34,981
# violations at 80%, more than the route's own 20,557; it was stopped.
set ::eco_keep_routing 1
set ::env(SLC_ECO_PASS2) 0
