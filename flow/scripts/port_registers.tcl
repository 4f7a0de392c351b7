# ============================================================================
# port_registers.tcl
# Late port registers moved one clock tree stage up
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
}
