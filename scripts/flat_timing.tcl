# ============================================================================
# flat_timing.tcl
# Flat slice timing across partitions with extracted parasitics
# ============================================================================

foreach name {FLAT_REPORT FLAT_PROJECT} {
  if {![info exists ::env($name)]} {
    error "flat_timing.tcl: $name is not set"
  }
}
source $::env(FLAT_PROJECT)/scripts/flat_load.tcl

# ----------------------------------------------------------------------------
# Paths by region
# ----------------------------------------------------------------------------

set file [open $::env(FLAT_REPORT) w]
puts $file "flat timing, mode $mode, corner $corner, netlists and parasitics of $signoff"
foreach {side label} {max setup min hold} {
  set worst {}
  set count {}
  set paths [find_timing_paths -path_delay $side -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set key "[region [get_property $path startpoint]] -> [region [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
    dict incr count $key
  }
  puts $file ""
  puts $file [format "%s: worst %.1f ps, %d endpoints with negative slack" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [llength $paths]]
  puts $file [format "  %-22s %10s %10s" region "worst ps" endpoints]
  foreach key [lsort [dict keys $worst]] {
    puts $file [format "  %-22s %10.1f %10d" $key [dict get $worst $key] [dict get $count $key]]
  }
}
close $file
puts "flat_timing: $::env(FLAT_REPORT)"
