# ============================================================================
# cts_trim_branches.tcl
# Surplus delay buffers taken out branch by branch (top level)
# ============================================================================

# At the top the tree builder delays the top's registers by the partitions'
# insertion, and in run T2 it left one gated FIFO branch behind a chain of
# 12 delay buffers, 260 ps later than the register bank it feeds (-252 ps
# after the tree). Every series of delay buffers with the same registers
# below it is shortened here by as many buffers as its registers' mean
# latency at the slow corner exceeds the mean of all registers, less 15 ps,
# counting 30 ps a buffer so as to stay on the late side. Up to four rounds,
# each measured afresh. Sourced by cts_post.tcl before its own trim, with
# bypass and delay_buffers from there.

proc branch_groups {} {
  set sum 0.0
  set count 0
  set below {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        continue
      }
      set latency [expr {1e12 * [dict get $corners slow]}]
      set sum [expr {$sum + $latency}]
      incr count
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      foreach buffer [delay_buffers $iterm] {
        dict lappend below [$buffer getName] $latency
      }
    }
  }
  set mean [expr {$count ? $sum / $count : 0}]
  # Buffers in series share their registers: one group per register set
  set groups {}
  dict for {name latencies} $below {
    set key [format "%d:%.3f" [llength $latencies] [tcl::mathfunc::max {*}$latencies]]
    dict lappend groups $key [list $name [expr {[::tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
  }
  return [list $mean $groups]
}

set branch_trimmed 0
for {set round 0} {$round < 4} {incr round} {
  lassign [branch_groups] mean groups
  set removed 0
  dict for {key members} $groups {
    set branch_mean [lindex $members 0 1]
    set surplus [expr {int(($branch_mean - $mean - 15) / 30)}]
    set surplus [expr {min($surplus, [llength $members])}]
    for {set index 0} {$index < $surplus} {incr index} {
      set inst [[ord::get_db_block] findInst [lindex $members $index 0]]
      if {$inst ne "NULL"} {
        bypass $inst
        incr removed
      }
    }
  }
  puts [format "cts_trim_branches: mean %.1f ps, %d delay buffers taken out" $mean $removed]
  incr branch_trimmed $removed
  if {!$removed} {
    break
  }
  estimate_parasitics -placement
}
puts "cts_trim_branches: $branch_trimmed delay buffers taken out in all"
