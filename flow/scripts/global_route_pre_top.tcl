# ============================================================================
# global_route_pre_top.tcl
# Project constraints and routing capacity of the top before global routing
# ============================================================================

source $::env(SLC_SCRIPT_DIR)/timing_restore.tcl

# East of the notch corner every net between the mesh pins and the logic west
# of x = 262 um crosses the 24 um spine on M2, M4 and M6, or the banks on M6
# alone. With the platform's 25% reduction on every layer, 1,572 gcells there
# overflowed by 4,129 tracks after 20 extra iterations (run T3). M6 and M7
# carry no cell pins and few vias at the top, so they keep 95% of their
# tracks; M4 and M5 keep 80%, M2 and M3 the platform's 75%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.0

# Run T11 ended its 30 extra iterations at 1,264 tracks of overflow (1,235
# on M6), in one gcell row at y = 217.2 um across the banks, where M6 keeps
# 3 tracks a gcell between the grid's straps and 5% more took one of them
# (GRT-0704 named that adjustment); run T10 had met no overflow on another
# placement. M6 and M7 keep every track, and the router gets 60 iterations.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 60 -congestion_report_iter_step 5 -verbose"

# Long nets on resistance-aware layers
# The data-in head crosses 400 um of the spine to the staging registers of
# banks 0 and 1. Placed on the lowest free layers, its wire took 199 ps and
# setup missed by 211 ps after the repair at global routing (run T5), against
# -4.5 ps after the tree. The router then assigns long critical nets to the
# upper layers first.
set ::env(ENABLE_RESISTANCE_AWARE) 1


# Wire capacitance of the estimate
# Against the extraction of run T12's routed top, the global-routing estimate
# (the platform's per-layer values) gave the nets of 20 to 50 fF a median of
# 1.20 times less capacitance, and those of 5 to 20 fF 1.09 times less, while
# the resistance agreed (median ratio 1.01 and 0.96). The repair at global
# routing read +56.2 ps on the data-in head's worst path, which the
# extraction read at -119.5 ps. The top's repairs from here on take the
# signal layers' capacitance 15% above the platform's value; the resistance
# and the vias stay as they are.
set slc_cap_scale 1.15
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled_layers {}
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(M[2-7])\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
        $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $slc_cap_scale}]
    lappend scaled_layers $layer
  }
}
close $rc_file
if {[lsort $scaled_layers] ne {M2 M3 M4 M5 M6 M7}} {
  error "global_route_pre_top.tcl: the platform's RC file gave layers {$scaled_layers}, not M2 to M7"
}
puts "global_route_pre_top.tcl: capacitance of $scaled_layers taken at $slc_cap_scale times the platform's"
