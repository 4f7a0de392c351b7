# ============================================================================
# fences.tcl
# A group of registers and the logic that they alone drive, moved into a box
# after global placement
# ============================================================================

# SLC_FENCE_BOX gives the box as x1 y1 x2 y2 in um, SLC_FENCE_CELLS the
# instance name patterns (string match) of its members. Synthesis is flat, so
# only registers and clock gates keep their RTL names.
#
# Global placement with the box as a fence (an exclusive region and its
# group) did not serve: on the top of run T13 the placer gave the region a
# target density of -0.02, and its timing-driven repair made no progress in
# ten minutes at the first overflow check. The members are therefore moved
# after global placement, and every cell whose inputs all come from moved
# cells follows to the mean of its drivers. The members are then held firm,
# the rest of the design is placed again around them by an incremental
# global placement, and the members are released for legalization.
#
# Trials on run T13: moved alone, the members left behind the cells that
# also take an outside input (the reset into the read selects' next state),
# and one such path crossed the spine twice (-867 ps at SS after the repair
# of placement). A linear map of the members' placed spread onto the box
# kept their local clusters at 2.6 times the density, over 100% in places:
# the legalizer then moved cells by 6.1 um on average and up to 124 um, and
# the half-perimeter wire length grew from 629 to 857 mm. The members are
# therefore dealt out evenly: ordered by their placed x, they fill the box
# column by column, each column ordered by placed y over the box's height,
# so that the box is filled evenly at its average density and the order of
# bits along the spine is kept.

proc fence_members {patterns} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

# The instances that drive the signal inputs of an instance, or "" when an
# input comes from a port or has no driver
proc fence_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set sig [$net getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND" || $sig eq "CLOCK"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set found 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
        set found 1
      }
    }
    if {!$found} {
      return ""
    }
  }
  return $drivers
}

proc fence_move {} {
  set block [ord::get_db_block]
  if {![info exists ::env(SLC_FENCE_BOX)] || [llength $::env(SLC_FENCE_BOX)] != 4} {
    error "fences.tcl: SLC_FENCE_BOX must give x1 y1 x2 y2 in um"
  }
  if {![info exists ::env(SLC_FENCE_CELLS)] || ![llength $::env(SLC_FENCE_CELLS)]} {
    error "fences.tcl: SLC_FENCE_CELLS names no instance pattern"
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(SLC_FENCE_BOX) x1 y1 x2 y2
  set members [fence_members $::env(SLC_FENCE_CELLS)]
  if {![llength $members]} {
    error "fences.tcl: no instance matches $::env(SLC_FENCE_CELLS)"
  }

  # The members' placed spread, by their origins
  set min_x 1e18
  set min_y 1e18
  set max_x -1e18
  set max_y -1e18
  set area 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set min_x [expr {min($min_x, $x)}]
    set min_y [expr {min($min_y, $y)}]
    set max_x [expr {max($max_x, $x)}]
    set max_y [expr {max($max_y, $y)}]
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  set box_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  puts [format "fences.tcl: %d members placed over (%.1f %.1f) to (%.1f %.1f) um, %.1f um2" \
    [llength $members] [expr {$min_x / $dbu}] [expr {$min_y / $dbu}] \
    [expr {$max_x / $dbu}] [expr {$max_y / $dbu}] $area]
  if {$area > 0.6 * $box_area} {
    error [format "fences.tcl: the members (%.1f um2) fill more than 60%% of the box (%.1f um2)" $area $box_area]
  }

  # Columns of about half a row's count each, members by placed x
  set rows [expr {int(($y2 - $y1) / 0.27)}]
  set per_column [expr {max(1, $rows / 2)}]
  set count [llength $members]
  set columns [expr {($count + $per_column - 1) / $per_column}]
  set column_width [expr {($x2 - $x1) / $columns}]
  set by_x {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend by_x [list $x $y $inst]
  }
  set by_x [lsort -real -index 0 [lsort -real -index 1 $by_x]]
  set moved [dict create]
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $per_column}]
    set last  [expr {min($count, $first + $per_column) - 1}]
    set in_column [lsort -real -index 1 [lrange $by_x $first $last]]
    set slots [llength $in_column]
    set pitch [expr {($y2 - $y1) / $slots}]
    set new_x [expr {$x1 + $column * $column_width}]
    set index 0
    foreach entry $in_column {
      set inst [lindex $entry 2]
      set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
      set new_y [expr {min($y2 - $height, $y1 + $index * $pitch)}]
      $inst setLocation [expr {round($new_x * $dbu)}] [expr {round($new_y * $dbu)}]
      dict set moved [$inst getName] 1
      incr index
    }
  }
  puts [format "fences.tcl: %d columns of %d members, %.2f um apart" $columns $per_column $column_width]
  set widest 0.0
  foreach inst $members {
    set widest [expr {max($widest, double([[$inst getMaster] getWidth]) / $dbu)}]
  }
  if {$widest > $column_width} {
    error [format "fences.tcl: the widest member (%.2f um) is wider than a column (%.2f um)" $widest $column_width]
  }

  # The logic that moved cells alone drive, by passes until none follows
  set followers 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    set this_pass {}
    foreach inst [$block getInsts] {
      if {[dict exists $moved [$inst getName]] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set drivers [fence_drivers $inst]
      if {![llength $drivers]} {
        continue
      }
      set all_moved 1
      foreach driver $drivers {
        if {![dict exists $moved [$driver getName]]} {
          set all_moved 0
          break
        }
      }
      if {$all_moved} {
        lappend this_pass [list $inst $drivers]
      }
    }
    if {![llength $this_pass]} {
      break
    }
    foreach entry $this_pass {
      lassign $entry inst drivers
      set sum_x 0.0
      set sum_y 0.0
      foreach driver $drivers {
        lassign [$driver getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $drivers]
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      dict set moved [$inst getName] 1
      incr followers
    }
  }
  puts [format "fences.tcl: members moved into (%.1f %.1f) to (%.1f %.1f) um, %d cells of their logic followed" \
    $x1 $y1 $x2 $y2 $followers]
  return $members
}

# The design placed again around the moved members, which stay where they
# are; args are global_placement's density and padding arguments
proc fence_replace {members args} {
  foreach inst $members {
    $inst setPlacementStatus FIRM
  }
  global_placement -incremental {*}$args
  foreach inst $members {
    $inst setPlacementStatus PLACED
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(SLC_FENCE_BOX) x1 y1 x2 y2
  set inside 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    if {$x >= round($x1 * $dbu) && $x <= round($x2 * $dbu) && $y >= round($y1 * $dbu) && $y <= round($y2 * $dbu)} {
      incr inside
    }
  }
  if {$inside != [llength $members]} {
    error "fences.tcl: [expr {[llength $members] - $inside}] members left the box in the incremental placement"
  }
  puts "fences.tcl: the design placed again around [llength $members] firm members"
}
