# ============================================================================
# port_buffers.tcl
# Port buffers moved to their pins after global placement
# ============================================================================

# Global placement pulls a port buffer towards its loads, which leaves the
# wire between pin and buffer on the port: 17 fF and 78 ps at SS on
# b_cmd_valid of the bank (run R6 trial), which the level above sees as pin
# load and the port budget pays for. Each buffer that the flow put on a
# signal port moves to its pin here, and the legalizer settles it in the
# rows along that edge. Clock ports keep their tree.

set block [ord::get_db_block]
set core  [$block getCoreArea]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# The buffer between a port and the logic, or an empty string
proc port_buffer_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set inst [[lindex $loads 0] getInst]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# Core area that a macro or partition covers, where a buffer cannot stand
set covered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc is_covered {x y covered} {
  foreach box $covered {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set moved 0
set left 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set buffer [port_buffer_of $bterm]
  if {$buffer eq "" || [$buffer isFixed]} {
    continue
  }
  set master [$buffer getMaster]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  # A pin in front of a macro keeps its buffer where global placement put it
  if {[is_covered $x $y $covered]} {
    incr left
    continue
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "port_buffers: $moved port buffers moved to their pins, $left left in place in front of a macro"
