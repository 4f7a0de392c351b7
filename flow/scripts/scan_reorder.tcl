# ============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock branch after the tree
# ============================================================================

# The chains are stitched by location before the tree exists, so chain
# neighbours often sit on different branches, up to 100 ps apart at the slow
# corner (run R11), and every such pair needs hold buffers on its scan net.
# Each chain keeps its flops, its first and its last flop, and the flops in
# between are regrouped so that flops behind one clock gate follow each
# other, and within that, flops on one leaf net. Groups keep the order in
# which the chain first met them, so the chain still runs across its stripe.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------

# The scan load of a net, through buffers: the SI pin of the next flop or
# the scan_out port
proc scan_load {net port_name} {
  set pending [list $net]
  set visited 0
  while {[llength $pending] && $visited < 64} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr visited
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  error "scan_reorder.tcl: scan net [$net getName] reaches neither a flop nor $port_name"
}

# Flops of a chain from its scan_in port to its scan_out port
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while 1 {
    lassign [scan_load $net "scan_out\[$index\]"] kind item
    if {$kind eq "port"} {
      return $flops
    }
    lappend flops $item
    if {[llength $flops] > 4000} {
      error "scan_reorder.tcl: chain $index does not end"
    }
    set net [[$item findITerm QN] getNet]
  }
}

# First clock gate above a net, or an empty string for a free branch
proc branch_gate {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Reorder
# ----------------------------------------------------------------------------

set chain_ports {}
foreach chain_group $::env(SLC_SCAN_CHAINS) {
  lassign [split $chain_group :] clock first last
  for {set index $first} {$index <= $last} {incr index} {
    lappend chain_ports $index
  }
}

set pairs_before 0
set pairs_after  0
set report {}
foreach index $chain_ports {
  set flops [chain_flops $index]
  if {[llength $flops] < 4} {
    continue
  }

  # Groups by clock gate, then by leaf net, in order of first appearance
  set head [lindex $flops 0]
  set tail [lindex $flops end]
  set gates {}
  foreach inst [lrange $flops 1 end-1] {
    set leaf [[$inst findITerm CLK] getNet]
    set gate [branch_gate $leaf]
    dict lappend gates "g$gate" [list [$leaf getName] $inst]
  }
  set order [list $head]
  dict for {gate members} $gates {
    set leaves {}
    foreach member $members {
      dict lappend leaves [lindex $member 0] [lindex $member 1]
    }
    dict for {leaf insts} $leaves {
      lappend order {*}$insts
    }
  }
  lappend order $tail

  # A chain never ends on the first stage of a synchronizer, and the tail
  # stays as stitched
  if {[llength $order] != [llength $flops]} {
    error "scan_reorder.tcl: chain $index lost flops"
  }

  # Neighbours on different leaf nets, before and after
  foreach list [list $flops $order] counter {pairs_before pairs_after} {
    set previous ""
    foreach inst $list {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr $counter
      }
      set previous $leaf
    }
  }

  # SI of each flop after the head from the QN net of the one before it.
  # Scan buffers left without a load go.
  set stale {}
  for {set position 1} {$position < [llength $order]} {incr position} {
    set inst [lindex $order $position]
    set source [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old eq $source} {
      continue
    }
    $si disconnect
    $si connect $source
    lappend stale $old
  }
  while {[llength $stale]} {
    set net [lindex $stale 0]
    set stale [lrange $stale 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      lappend stale $input
    }
  }
  lappend report [format "%-3d %5d flops %4d gates" $index [llength $order] [dict size $gates]]
}

set file [open $::env(REPORTS_DIR)/scan_reorder.txt w]
puts $file "neighbours on different leaf nets: $pairs_before before, $pairs_after after"
puts $file [join $report \n]
close $file
puts "scan_reorder: neighbours on different leaf nets, $pairs_before before, $pairs_after after"
