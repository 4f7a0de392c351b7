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

# ----------------------------------------------------------------------------
# Early port registers
# ----------------------------------------------------------------------------

# Branches that the tree builder left without delay buffers clock their port
# registers up to 162 ps before the mean at the slow corner (run T6: the
# request and response output registers), against a window of 50 ps. Each
# leaf net's port registers that are more than 30 ps early move to a new net
# behind a chain of delay buffers that starts on the leaf net, one buffer
# for each 25 ps of the shortfall. Late port registers are moved up the
# tree afterwards (port_registers.tcl).
source $::env(SLC_SCRIPT_DIR)/port_registers.tcl

set port_registers [port_register_pins]

# Sign-off counts the scan chains' heads and tails as port registers too,
# since the scan inputs and outputs are ports of the top: in run T13 b the
# head of chain 39, u_registers.bank_sub_q[6], stood 99.5 ps before the
# mean at SS. The partitions' scan pins keep the place that their tree gave
# them.
set block [ord::get_db_block]
foreach pin [get_fanout -from [get_ports -quiet {scan_in[*]}] -endpoints_only -flat] {
  set name [get_full_name [$pin instance]]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    dict set port_registers $name 1
  }
}
foreach pin [get_fanin -to [get_ports -quiet {scan_out[*]}] -startpoints_only -flat] {
  if {[$pin is_top_level_port]} {
    continue
  }
  set name [get_full_name [$pin instance]]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    dict set port_registers $name 1
  }
}
set latencies [::clock_arrival::latencies]
set sum 0.0
set count 0
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
  }
}
if {!$count} {
  error "cts_trim_branches.tcl: no register latencies"
}
set mean [expr {1e12 * $sum / $count}]

set early {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    if {![dict exists $port_registers [get_full_name [$pin instance]]] || ![dict exists $corners slow]} {
      continue
    }
    set shortfall [expr {$mean - 1e12 * [dict get $corners slow]}]
    if {$shortfall <= 30} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend early [[$iterm getNet] getName] [list $iterm $shortfall]
  }
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delayed 0
set chain_index 0
dict for {net_name members} $early {
  set shortfall 0.0
  set x 0
  set y 0
  foreach member $members {
    lassign $member iterm late
    set shortfall [expr {$shortfall + $late / [llength $members]}]
    lassign [$iterm getAvgXY] found px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  set stages [expr {max(1, round($shortfall / 25.0))}]
  set source [$block findNet $net_name]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master slc_port_delay_${chain_index}_$stage]
    set output [odb::dbNet_create $block slc_port_delay_net_${chain_index}_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $output
  }
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $source
    incr delayed
  }
  incr chain_index
}
global_connect
estimate_parasitics -placement
puts [format "cts_trim_branches: mean %.1f ps, %d early port registers on %d delay chains" $mean $delayed $chain_index]

# Port registers behind a clock gate can only move with the gate: the
# input and output data registers of run T6 sat 53 to 57 ps after the mean
# behind their gates. A gate whose port registers are more than 30 ps late
# on average takes its clock one buffer higher up the tree for each 35 ps,
# two at most.
set latencies [::clock_arrival::latencies]
set late_gates {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    if {![dict exists $port_registers [get_full_name [$pin instance]]] || ![dict exists $corners slow]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set gate [gate_above [$iterm getNet]]
    if {$gate ne ""} {
      dict lappend late_gates $gate [expr {1e12 * [dict get $corners slow] - $mean}]
    }
  }
}

set raised 0
dict for {gate lateness} $late_gates {
  set average [expr {[::tcl::mathop::+ {*}$lateness] / [llength $lateness]}]
  if {$average <= 30} {
    continue
  }
  set clock_pin [[$block findInst $gate] findITerm CLK]
  for {set stage 0} {$stage < min(2, round($average / 35.0))} {incr stage} {
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    incr raised
  }
}
estimate_parasitics -placement
puts "cts_trim_branches: $raised clock gate stages raised for late port registers"

# ----------------------------------------------------------------------------
# Far registers on a leaf
# ----------------------------------------------------------------------------

# The tree builder's sink clustering can leave the registers that no other
# cluster took on one leaf: in run T13 b the leaf
# clknet_leaf_24_u_data_in.input_clk drove seven registers from x = 265 to
# 508 um from its buffer at x = 351 um, and the farthest pin read 171.7 ps
# of clock slew at TT against 60 ps in sign-off. A register clock pin more
# than SLC_CTS_LEAF_REACH (40 um) from its leaf buffer moves to the leaf net
# of the same tree whose buffer is nearest to it, where that buffer is at
# most half as far. The leaves of one tree stand behind the same clock gate
# and are balanced against each other, so the function stays that of the
# netlist and the arrival stays within the tree's skew.
set leaf_reach [expr {[info exists ::env(SLC_CTS_LEAF_REACH)] ? $::env(SLC_CTS_LEAF_REACH) : 40}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaf_drivers_by_tree {}
foreach net [[ord::get_db_block] getNets] {
  if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] match tree]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  dict lappend leaf_drivers_by_tree $tree [list $net $dx $dy]
}
set moved_far 0
dict for {tree leaves} $leaf_drivers_by_tree {
  foreach leaf $leaves {
    lassign $leaf net dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] ||
          ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance <= $leaf_reach * $dbu} {
        continue
      }
      set best NULL
      set best_distance -1
      foreach other $leaves {
        lassign $other other_net ox oy
        if {$other_net eq $net} {
          continue
        }
        set other_distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best_distance < 0 || $other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best eq "NULL" || $best_distance > $distance / 2} {
        puts [format "cts_trim_branches: %s stays %.1f um from its leaf buffer (%s), no nearer leaf" \
          [[$iterm getInst] getName] [expr {double($distance) / $dbu}] [$net getName]]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      puts [format "cts_trim_branches: %s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
        [$net getName] [expr {double($distance) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
      incr moved_far
    }
  }
}
estimate_parasitics -placement
puts "cts_trim_branches: $moved_far far registers moved to nearer leaves"
