# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement, one clock a chain
# ============================================================================

set block [ord::get_db_block]
set max_chain_length 1000

# Clock port that reaches a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        if {[[$candidate getMTerm] getName] in {CLK A}} {
          set input $candidate
          break
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops by clock port
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $x $y $inst]
}

# Net on an output pin, made when the pin has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A chain never ends on the first stage of a synchronizer
proc synchronizer_first {inst} {
  return [regexp {sync[^.]*[./\\]+stage1} [$inst getName]]
}

set listed [lmap chain_group $::env(SLC_SCAN_CHAINS) {lindex [split $chain_group :] 0}]
foreach clock [dict keys $flops] {
  if {$clock ni $listed} {
    error "scan_stitch.tcl: [llength [dict get $flops $clock]] scan flops on '$clock', which has no chain"
  }
}

# Members {x y inst} in bands of band_height, walked south to north or north
# to south, each band swept in the opposite direction of the one before
proc serpentine {members descending} {
  set band_height [expr {4 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set bands {}
  foreach member $members {
    dict lappend bands [expr {[lindex $member 1] / $band_height}] $member
  }
  set order {}
  set sweep_east 1
  foreach band [lsort -integer {*}[expr {$descending ? "-decreasing" : "-increasing"}] [dict keys $bands]] {
    lappend order {*}[lsort -integer -index 0 {*}[expr {$sweep_east ? "-increasing" : "-decreasing"}] [dict get $bands $band]]
    set sweep_east [expr {!$sweep_east}]
  }
  return $order
}

# The member nearest a port moved to the front of the list
proc nearest_to_front {members bterm} {
  set box [$bterm getBBox]
  set best 0
  set best_distance inf
  set index 0
  foreach member $members {
    set distance [expr {abs([lindex $member 0] - [$box xCenter]) + abs([lindex $member 1] - [$box yCenter])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [concat [list [lindex $members $best]] [lreplace $members $best $best]]
}

# A buffer between a port and the logic on its net, placed at the pin for
# the legalizer to settle. An input's loads move to the buffer's output; an
# output port moves to it.
proc port_buffer {bterm name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set net    [$bterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set inner  [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $bterm connect $inner
  }
  set box  [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set report {}
foreach chain_group $::env(SLC_SCAN_CHAINS) {
  lassign [split $chain_group :] clock first last
  if {![dict exists $flops $clock]} {
    error "scan_stitch.tcl: no scan flops on $clock"
  }
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set chains [expr {$last - $first + 1}]
  set total [llength $members]
  if {$total > $chains * $max_chain_length} {
    error "scan_stitch.tcl: $total flops on $clock exceed $chains chains of $max_chain_length"
  }

  # Stripes go to the chains in the order of their pins along the edge, so
  # that each chain starts and ends close to its own pins
  set ports {}
  for {set port_index $first} {$port_index <= $last} {incr port_index} {
    set box [[$block findBTerm "scan_out\[$port_index\]"] getBBox]
    lappend ports [list $port_index [$box xCenter]]
  }
  set ports [lmap port [lsort -integer -index 1 $ports] {lindex $port 0}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set port_index [lindex $ports $chain]

    # A stripe by x, walked down its west half and up its east half so that
    # both ends come back to the pin edge
    set from [expr {$chain * $total / $chains}]
    set to   [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $members $from $to]
    set half [expr {[llength $stripe] / 2}]
    set scan_in_bterm  [$block findBTerm "scan_in\[$port_index\]"]
    set scan_out_bterm [$block findBTerm "scan_out\[$port_index\]"]
    set pin_y [[$scan_in_bterm getBBox] yMin]
    set from_north [expr {$pin_y > [[$block getDieArea] yMax] / 2}]
    set order [concat \
      [serpentine [lrange $stripe 0 [expr {$half - 1}]] $from_north] \
      [serpentine [lrange $stripe $half end] [expr {!$from_north}]]]

    # The flops nearest the pins open and close the chain
    set order [nearest_to_front $order $scan_in_bterm]
    set order [lreverse [nearest_to_front [lreverse $order] $scan_out_bterm]]
    set order [lmap member $order {lindex $member 2}]

    if {[synchronizer_first [lindex $order end]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    # scan_in, SI to QN down the chain, scan_out
    set previous [$scan_in_bterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$port_index"]
      $scan_in_bterm connect $previous
    }
    set position 0
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net [$inst findITerm QN] "scan_net_${port_index}_$position"]
      incr position
    }

    # The RTL ties scan_out low; the tie cell goes once nothing else uses it
    set tied [$scan_out_bterm getNet]
    $scan_out_bterm disconnect
    $scan_out_bterm connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }

    # The ports were buffered before the chains existed, so the scan ports
    # get their buffers here, at the pin
    port_buffer $scan_in_bterm  "scan_in_buf_$port_index"
    port_buffer $scan_out_bterm "scan_out_buf_$port_index"

    lappend report [format "%-3d %-9s %5d  %s  %s" $port_index $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

# The new port buffers join the supply nets
global_connect

set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [format "%-3s %-9s %5s  %s  %s" chain clock flops first last]
puts $file [join $report \n]
close $file
puts [join $report \n]
