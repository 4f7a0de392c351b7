# ============================================================================
# port_registers.tcl
# Port registers moved on the clock tree towards the mean arrival
# ============================================================================

# The port budgets count from the mean register arrival, and sign-off holds
# the registers on port paths within 50 ps of it. A port register on a late
# leaf (up to 109 ps after the mean in run R4) also misses input hold, which
# the setup budget leaves no room to repair with delay cells. A port register
# more than 35 ps after the slow-corner mean moves one stage up the tree, to
# the input net of its leaf buffer, which stays behind the same clock gate,
# when that net's driver is within 20 um.
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_in|scan_en|test_mode)(\[|$)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set registers [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }

  # Macros and partitions are clocked ahead of the registers by their own
  # insertion delay, and keep the place that the tree gave them
  set block [ord::get_db_block]
  foreach name [dict keys $registers] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      dict unset registers $name
    }
  }
  return $registers
}

proc early_port_registers {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set latencies [::clock_arrival::latencies]
  set moved 0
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
    error "cts_post.tcl: no register latencies"
  }
  set mean [expr {1e12 * $sum / $count}]
  set registers [port_register_pins]
  set latest 0
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      set inst_name [get_full_name [$pin instance]]
      if {![dict exists $registers $inst_name] || ![dict exists $corners slow]} {
        continue
      }
      set late [expr {1e12 * [dict get $corners slow] - $mean}]
      set latest [expr {max($latest, $late)}]
      if {$late <= 35} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      # A register far from the upper driver would see a slow clock edge on
      # the longer net (217 ps at TT on two bank registers in run R9, and 262
      # pins over the limit at the top in run T6)
      set upper_driver [$upper getFirstOutput]
      if {$upper_driver eq "NULL"} {
        continue
      }
      lassign [$upper_driver getAvgXY] found driver_x driver_y
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > 20 * $dbu} {
        continue
      }
      $iterm disconnect
      $iterm connect $upper
      incr moved
    }
  }
  puts [format "cts_post: %d port registers of %d, mean %.1f ps, latest %.1f ps after it; %d moved one stage up" \
    [dict size $registers] $count $mean $latest $moved]

  # A port register still late after that, or one whose leaf has no upper
  # driver near it, moves to a nearby leaf net of the same root that stands
  # near the mean. In run R19's tag tree the input register cfg_mem_node_q[5]
  # stayed on a leaf of the free tree 70.8 ps after the mean at FF: its hold
  # from t_cfg_mem_node missed by 40.9 ps at FF, which the hold repair could
  # not mend (342 buffers without a change in TNS), and as the tail of scan
  # chain 1 it missed the scan_out[1] output budget by 23.3 ps at SS.
  estimate_parasitics -placement
  retap_port_registers $registers late 35 20 20 8 cts_post
}

# The clock root of a clock net: the first driver above it through buffers
# that is not a buffer (a clock gate's output, or the clock port)
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : ""}]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A port register (of the dict registers) more than limit ps before (side
# early) or after (side late) its clock's slow-corner mean moves to another
# clock net of the same tree below the same root (no gate between them
# differs, so the netlist's function stays), at least 15 ps nearer the mean,
# whose registers stand within window ps of the mean at the slow corner and
# whose driver is nearest to the register, within reach um, with at most
# max_loads registers moved onto one net. A clock buffer left without loads
# goes. Each move and each register that stays is reported under prefix.
# Returns the number of registers moved.
proc retap_port_registers {registers side limit window reach max_loads prefix} {
  if {$side ni {early late}} {
    error "retap_port_registers: side early or late, got '$side'"
  }
  set sign [expr {$side eq "early" ? -1 : 1}]
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set by_net [dict create]
  set off {}
  dict for {clock pins} [::clock_arrival::latencies] {
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        set sum [expr {$sum + [dict get $corners slow]}]
        incr count
      }
    }
    if {!$count} {
      continue
    }
    set mean [expr {$sum / $count}]
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        continue
      }
      set lateness [expr {1e12 * ([dict get $corners slow] - $mean)}]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      dict lappend by_net [[$iterm getNet] getName] $lateness
      if {$sign * $lateness > $limit && [dict exists $registers [get_full_name [$pin instance]]]} {
        lappend off [list $iterm $lateness]
      }
    }
  }
  set candidates {}
  dict for {name values} $by_net {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set lateness [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$lateness < -$window || $lateness > $window} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    lappend candidates [list $net $lateness [clock_root $net] $x $y]
  }
  set added [dict create]
  set left [dict create]
  set moved 0
  set where [expr {$side eq "early" ? "before" : "after"}]
  foreach entry $off {
    lassign $entry iterm lateness
    set from [$iterm getNet]
    set root [clock_root $from]
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set best_distance -1
    foreach candidate $candidates {
      lassign $candidate net net_lateness net_root dx dy
      if {$net eq $from || $net_root ne $root || $root eq "" || $sign * ($lateness - $net_lateness) < 15 ||
          ([dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $max_loads)} {
        continue
      }
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance <= $reach * $dbu && ($best_distance < 0 || $distance < $best_distance)} {
        set best $net
        set best_distance $distance
        set best_lateness $net_lateness
      }
    }
    set name [[$iterm getInst] getName]
    if {$best eq "NULL"} {
      puts [format "%s: port register %s stays on %s, %.1f ps %s the mean at slow: no clock net nearer the mean within %d um" \
        $prefix $name [$from getName] [expr {abs($lateness)}] $where $reach]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict incr added [$best getName]
    dict set left [$from getName] $from
    incr moved
    puts [format "%s: port register %s moved from %s (%.1f ps %s the mean at slow) to %s (%+.1f ps, %.1f um)" \
      $prefix $name [$from getName] [expr {abs($lateness)}] $where [$best getName] $best_lateness \
      [expr {double($best_distance) / $dbu}]]
  }
  # A clock buffer whose loads all moved is taken out, and so is the one
  # ahead of it that then drives nothing: a net with its driver alone has no
  # guide, and the router stops at its pin (DRT-0222 on three port delay
  # chains in the run that first moved their registers)
  dict for {name net} $left {
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inst [$driver getInst]
      set input [$inst findITerm A]
      set upper [$input getNet]
      $driver disconnect
      $input disconnect
      puts "$prefix: clock buffer [$inst getName] left without loads, taken out"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if {$upper eq "NULL"} {
        break
      }
      set net $upper
    }
  }
  return $moved
}
