# ============================================================================
# placed_reports.tcl
# Placed timing reports and flow stop conditions
# ============================================================================

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set failures {}

# ----------------------------------------------------------------------------
# Placed timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set file [open $reports/slc_placed_timing.rpt w]
puts $file "mode $::env(SLC_MODE), corner $::env(CORNER), placement parasitics"
puts $file [format "WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file ""
puts $file [format "%9s %6s  %-50s %s" slack stages startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set stages 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr stages
    }
  }
  puts $file [format "%9.1f %6d  %-50s %s" [get_property $path_end slack] $stages \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/slc_placed_paths.rpt

# ----------------------------------------------------------------------------
# Stop conditions
# ----------------------------------------------------------------------------

# Unconstrained endpoints. At the top, a partition input that its abstract
# leaves without a check is unused inside the partition, and a register fed
# only from partition outputs without arcs takes a constant; flat timing
# sees neither as an endpoint, so both are listed and passed over.
proc from_partitions_only {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return 0
  }
  set nets [list [$iterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[llength [$net getBTerms]] || [dict size $seen] > 2000} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master getName] in {slc_bank slc_tag}} {
      continue
    }
    if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      return 0
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        lappend nets [$input getNet]
      }
    }
  }
  return 1
}

with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints
}
set passed_over {}
set unconstrained {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend unconstrained $name
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell in {slc_bank slc_tag}} {
    lappend passed_over "$name (unused inside the partition)"
    continue
  }
  if {[from_partitions_only $pin]} {
    lappend passed_over "$name (constant partition output)"
  } else {
    lappend unconstrained $name
  }
}
set file [open $reports/slc_unconstrained.txt w]
puts $file "unconstrained endpoints: [llength $unconstrained]"
puts $file [join $unconstrained \n]
puts $file "passed over: [llength $passed_over]"
puts $file [join $passed_over \n]
close $file
if {[llength $unconstrained]} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}

# Macros inside the core, fixed and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supply pins of every instance on a supply net; repair buffers join here
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL: $failure"
  }
  error "placed_reports.tcl: [llength $failures] flow stop conditions"
}
puts "placed_reports: no unconstrained endpoint, macros legal, supplies connected"
