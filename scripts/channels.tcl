# ============================================================================
# channels.tcl
# Widths of the channels between macros and partitions
# ============================================================================

# Facing macros either abut or leave a channel that holds rows, taps and
# buffers. At the top a plain channel between partitions is at most 12 um.
set least_channel 10.0
set most_partition_channel 12.0

if {[ord::get_db_block] eq "NULL"} {
  set database [expr {[info exists ::env(SLC_DB)] ? $::env(SLC_DB) : "$::env(RESULTS_DIR)/3_6_place_repair_timing.odb"}]
  if {![file exists $database]} {
    error "channels.tcl: no database $database"
  }
  read_db $database
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set is_top [expr {$::env(DESIGN_NAME) eq "slc_top"}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] < 2} {
  error "channels.tcl: fewer than two macros"
}

# The gap between two boxes along one axis where they overlap along the other
proc facing_gap {a b axis} {
  if {$axis eq "x"} {
    set overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set gap [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
  } else {
    set overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set gap [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
  }
  return [expr {$overlap > 0 ? $gap : ""}]
}

set failures {}
set channels 0
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} {
      continue
    }
    foreach axis {x y} {
      set gap [facing_gap [$a getBBox] [$b getBBox] $axis]
      if {$gap eq "" || $gap < 0} {
        continue
      }
      # Only neighbours: no third macro stands in the gap
      set between 0
      foreach c $macros {
        if {$c eq $a || $c eq $b} {
          continue
        }
        set to_a [facing_gap [$a getBBox] [$c getBBox] $axis]
        set to_b [facing_gap [$b getBBox] [$c getBBox] $axis]
        if {$to_a ne "" && $to_b ne "" && $to_a >= 0 && $to_b >= 0 && $to_a < $gap && $to_b < $gap} {
          set between 1
          break
        }
      }
      if {$between} {
        continue
      }
      set width [expr {$gap / double($dbu)}]
      incr channels
      puts [format "channels: %-28s %-28s %s %7.2f um" [$a getName] [$b getName] $axis $width]
      if {$width > 0.01 && $width < $least_channel} {
        lappend failures [format "%s to %s: %.2f um, under %.0f um" [$a getName] [$b getName] $width $least_channel]
      }
      if {$is_top && $axis eq "x" && [string match u_bank* [$a getName]] && [string match u_bank* [$b getName]] &&
          $width > $most_partition_channel} {
        lappend failures [format "%s to %s: %.2f um, over %.0f um" [$a getName] [$b getName] $width $most_partition_channel]
      }
    }
  }
}

puts "channels: $channels channels measured"
if {[llength $failures]} {
  foreach failure $failures {
    puts "channels: FAIL $failure"
  }
  error "channels.tcl: FAIL, [llength $failures] channels out of range"
}
puts "channels: PASS"
