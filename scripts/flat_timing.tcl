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

# A run with nothing timed is no pass
if {![llength [find_timing_paths -path_delay max -group_path_count 1]]} {
  puts $file "FLAT TIMING FAIL: no constrained path"
  close $file
  puts "flat_timing: FAIL ($::env(FLAT_REPORT))"
  exit 1
}

set misses {}
foreach {side label} {max setup min hold} {
  set worst {}
  set count {}
  set paths [find_timing_paths -path_delay $side -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max 0]
  set negative 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack >= 0} {
      continue
    }
    set key "[region [get_property $path startpoint]] -> [region [get_property $path endpoint]]"
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
    dict incr count $key
    incr negative
  }
  set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts $file ""
  puts $file [format "%s: worst %.1f ps, %d endpoints with negative slack" $label $worst_slack $negative]
  puts $file [format "  %-22s %10s %10s" region "worst ps" endpoints]
  foreach key [lsort [dict keys $worst]] {
    puts $file [format "  %-22s %10.1f %10d" $key [dict get $worst $key] [dict get $count $key]]
  }
  if {$negative} {
    lappend misses [format "%s %.1f ps on %d endpoints" $label $worst_slack $negative]
  }
}

# Every negative slack is a miss, in each mode and corner
set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
puts $file ""
if {[llength $misses]} {
  puts $file "FLAT TIMING FAIL $mode $corner: [join $misses {, }]"
} else {
  puts $file "FLAT TIMING PASS $mode $corner: setup and hold met"
}
close $file
puts "flat_timing: $verdict ($::env(FLAT_REPORT))"
if {$verdict ne "PASS"} {
  exit 1
}
