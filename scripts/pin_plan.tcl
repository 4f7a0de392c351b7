# ============================================================================
# pin_plan.tcl
# Pin plan of one level from its routed database
# ============================================================================

# Environment: PIN_DB (routed database), PIN_SDC (constraints), PIN_LIBS
# (Liberty views of the partitions, top only), PIN_WORK (scratch folder),
# PIN_OUT (folder for LEVEL.csv and LEVEL.rst), FLOW_HOME, and optionally
# PIN_RUN (the run that wrote the database)
foreach name {PIN_DB PIN_SDC PIN_WORK PIN_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "pin_plan.tcl: $name is not set"
  }
}

proc required_file {path} {
  if {![file exists $path]} {
    error "pin_plan.tcl: missing $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Cells, macros and database
# ----------------------------------------------------------------------------

set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
    if {![llength $found]} {
      error "pin_plan.tcl: no $group $vt SS library"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  read_liberty [required_file $libs/$macro.lib]
}
if {[info exists ::env(PIN_LIBS)]} {
  foreach lib $::env(PIN_LIBS) {
    read_liberty [required_file $lib]
  }
}

read_db [required_file $::env(PIN_DB)]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "pin_plan.tcl: $::env(PIN_DB) holds no block"
}
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports $bterm
  }
}
if {![llength $ports]} {
  error "pin_plan.tcl: $level has no signal ports"
}

# ----------------------------------------------------------------------------
# Clocks from the constraints
# ----------------------------------------------------------------------------

# The SDC builds its port lists with procs and helpers, so it is read by STA
# and written back in plain form, one port a line, which is then parsed
read_sdc [required_file $::env(PIN_SDC)]
file mkdir $::env(PIN_WORK)
set written [file join $::env(PIN_WORK) $level.sdc]
write_sdc $written

set clock_of_port {}
set delay_clocks {}
set channel [open $written]
while {[gets $channel line] >= 0} {
  if {![regexp {^(create_clock|set_input_delay|set_output_delay)\M} $line -> command]} {
    continue
  }
  if {$command eq "create_clock"} {
    if {![regexp {\-name (\S+) .*\[get_ports \{([^\}]*)\}\]} $line -> clock names]} {
      error "pin_plan.tcl: unparsed clock line in $written: $line"
    }
    foreach port $names {
      dict set clock_of_port $port $clock
    }
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\].*\[get_ports \{([^\}]*)\}\]\s*$} $line -> clock names]} {
    error "pin_plan.tcl: unparsed delay line in $written: $line"
  }
  foreach port $names {
    if {![dict exists $delay_clocks $port] || $clock ni [dict get $delay_clocks $port]} {
      dict lappend delay_clocks $port $clock
    }
  }
}
close $channel
if {![dict size $clock_of_port]} {
  error "pin_plan.tcl: $::env(PIN_SDC) defines no clock on a port"
}

# ----------------------------------------------------------------------------
# Clocks of the registers each port meets
# ----------------------------------------------------------------------------

# The trace keeps to the func mode, where test mode holds the resets to
# their own synchronizers. A port that the mode holds constant (scan enable,
# test mode) stops that trace, so it is traced again through every arc.
proc register_clocks {port_name direction} {
  set port [get_ports $port_name]
  foreach arcs {timing all} {
    if {$direction eq "INPUT"} {
      set pins [sta::get_fanout -from $port -endpoints_only -flat -trace_arcs $arcs]
    } else {
      set pins [sta::get_fanin -to $port -startpoints_only -flat -trace_arcs $arcs]
    }
    if {[llength [lsearch -all -inline -not [lmap pin $pins {$pin is_top_level_port}] 1]]} {
      break
    }
  }
  set clocks {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    foreach other [get_pins -of_objects [get_cells [get_full_name [$pin instance]]]] {
      foreach clock [get_property $other clocks] {
        lappend clocks [get_name $clock]
      }
    }
  }
  return [lsort -unique $clocks]
}

# ----------------------------------------------------------------------------
# Outline edges
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set outline [$block getDieAreaPolygon]
set points [$outline getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point getX] [$point getY]]
}
if {[llength $corners] < 4} {
  set corners [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
                    [list [$die xMax] [$die yMax]] [list [$die xMin] [$die yMax]]]
}

# Each outline edge as {axis coordinate low high}: axis x for a vertical edge
set edges {}
for {set index 0} {$index < [llength $corners]} {incr index} {
  lassign [lindex $corners $index] x1 y1
  lassign [lindex $corners [expr {($index + 1) % [llength $corners]}]] x2 y2
  if {$x1 == $x2 && $y1 != $y2} {
    lappend edges [list x $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  } elseif {$y1 == $y2 && $x1 != $x2} {
    lappend edges [list y $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc number {value} {
  return [format %.3f [um $value]]
}

# The edge a pin box lies on. An edge off the bounding box borders the notch
# and takes the name of the notch side it forms (the notch lies to its east
# or north).
proc edge_of {box} {
  lassign $box x_low y_low x_high y_high
  lassign $::die_box die_x_low die_y_low die_x_high die_y_high
  foreach edge $::edges {
    lassign $edge axis coordinate low high
    if {$axis eq "x"} {
      if {$y_high <= $low || $y_low >= $high} {
        continue
      }
      if {$x_low == $coordinate} {
        set side west
      } elseif {$x_high == $coordinate} {
        set side east
      } else {
        continue
      }
      set on_box [expr {$coordinate == $die_x_low || $coordinate == $die_x_high}]
    } else {
      if {$x_high <= $low || $x_low >= $high} {
        continue
      }
      if {$y_low == $coordinate} {
        set side south
      } elseif {$y_high == $coordinate} {
        set side north
      } else {
        continue
      }
      set on_box [expr {$coordinate == $die_y_low || $coordinate == $die_y_high}]
    }
    if {!$on_box} {
      set side "notch [dict get {east west north south west east south north} $side]"
    }
    return [list $side $axis [format %g [um $coordinate]]]
  }
  return {}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set rows {}
set mismatches {}
set unconnected {}
foreach bterm $ports {
  set name [$bterm getName]
  set direction [$bterm getIoType]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    error "pin_plan.tcl: $level port $name has [llength $boxes] pin shapes, expected one"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set edge [edge_of $shape]
  if {![llength $edge]} {
    error "pin_plan.tcl: $level port $name at ([number [$box xMin]], [number [$box yMin]]) lies on no outline edge"
  }
  set x [number [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [number [expr {([$box yMin] + [$box yMax]) / 2.0}]]

  # Clock ports name their own clock. Every other port takes the clock of
  # its input or output delay, which must be one of the clocks of the
  # registers it meets. A port without a delay (the resets of the top)
  # takes the clocks of its registers. Synthesis leaves some input ports
  # without a load and ties some outputs, and those keep the clock of their
  # delay.
  if {[dict exists $clock_of_port $name]} {
    set clock [dict get $clock_of_port $name]
  } else {
    set met [register_clocks $name $direction]
    if {![llength $met]} {
      set net [$bterm getNet]
      if {$net eq "NULL" || ![llength [$net getITerms]]} {
        lappend unconnected "$name has no load or driver inside the level"
      } else {
        lappend unconnected "$name meets no clocked register (tied or pass-through)"
      }
    }
    if {[dict exists $delay_clocks $name]} {
      set clock [join [dict get $delay_clocks $name] " "]
      foreach sdc_clock [dict get $delay_clocks $name] {
        if {$sdc_clock ni $met && [llength $met]} {
          lappend mismatches "$name: delay on $sdc_clock, registers on {$met}"
        }
      }
    } else {
      set clock [join $met " "]
    }
    if {$clock eq ""} {
      error "pin_plan.tcl: $level port $name has no delay in the SDC and meets no clocked register"
    }
  }

  lappend rows [list $name [string tolower $direction] [lindex $edge 0] $layer $x $y \
    [number [$box getDX]] [number [$box getDY]] $clock [lindex $edge 1] [lindex $edge 2]]
}

foreach note [lsort -dictionary $unconnected] {
  puts "pin_plan: $level port $note"
}
if {[llength $mismatches]} {
  foreach mismatch $mismatches {
    puts "pin_plan: $level $mismatch"
  }
  error "pin_plan.tcl: [llength $mismatches] ports of $level whose SDC clock differs from their registers' clocks"
}

# ----------------------------------------------------------------------------
# Pin list
# ----------------------------------------------------------------------------

set source "[file tail $::env(PIN_DB)] of $level"
if {[info exists ::env(PIN_RUN)] && $::env(PIN_RUN) ne ""} {
  append source " (run $::env(PIN_RUN))"
}
file mkdir $::env(PIN_OUT)
set csv [open [file join $::env(PIN_OUT) $level.csv] w]
puts $csv "# Generated by scripts/pin_plan.tcl (make pin-plan) from the routed database $source"
puts $csv "port,direction,edge,layer,x_um,y_um,width_um,height_um,clock"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $csv [join [lrange $row 0 8] ,]
}
close $csv

# ----------------------------------------------------------------------------
# Grouped summary
# ----------------------------------------------------------------------------

# Bit ranges of a sorted list of indices, such as [255:128] or [5:0], [41:36]
proc bit_ranges {bits} {
  set ranges {}
  set first [lindex $bits 0]
  set last $first
  foreach bit [concat [lrange $bits 1 end] {{}}] {
    if {$bit ne "" && $bit == $last + 1} {
      set last $bit
      continue
    }
    lappend ranges [expr {$first == $last ? "\[$first\]" : "\[$last:$first\]"}]
    set first $bit
    set last $bit
  }
  return [join $ranges ", "]
}

set groups {}
foreach row $rows {
  lassign $row name direction side layer x y width height clock axis coordinate
  set bus $name
  set bit ""
  regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
  set along [expr {$axis eq "x" ? $y : $x}]
  set key [list $bus $direction $side $axis $coordinate $layer $clock]
  dict lappend groups $key [list $bit $along]
}

set edge_order {south west north east {notch south} {notch west}}
set summary {}
dict for {key members} $groups {
  lassign $key bus direction side axis coordinate layer clock
  set bits {}
  set alongs {}
  foreach member $members {
    lassign $member bit along
    if {$bit ne ""} {
      lappend bits $bit
    }
    lappend alongs $along
  }
  set label $bus
  if {[llength $bits]} {
    append label "[bit_ranges [lsort -integer $bits]]"
  }
  set low [tcl::mathfunc::min {*}$alongs]
  set high [tcl::mathfunc::max {*}$alongs]
  set span [format %.3f $low]
  if {$high > $low} {
    append span " to [format %.3f $high]"
  }
  lappend summary [list [lsearch $edge_order $side] $low $label $direction \
    "$side, $axis = $coordinate" $layer $span [llength $members] $clock]
}
set summary [lsort -real -index 1 $summary]
set summary [lsort -integer -index 0 $summary]

set header {Ports Direction Edge Layer {Along edge (um)} Pins Clock}
set table {}
foreach entry $summary {
  lappend table [lrange $entry 2 end]
}
set widths {}
foreach title $header {
  lappend widths [string length $title]
}
foreach line $table {
  set index 0
  foreach cell $line {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
proc table_line {cells widths} {
  set parts {}
  foreach cell $cells width $widths {
    lappend parts [format "%-*s" $width $cell]
  }
  return [string trimright [join $parts "  "]]
}
set rule [table_line [lmap width $widths {string repeat = $width}] $widths]

set rst [open [file join $::env(PIN_OUT) $level.rst] w]
puts $rst ".. Generated by scripts/pin_plan.tcl (make pin-plan) from the routed"
puts $rst "   database $source. Edit the pin placement, not this file."
puts $rst ""
puts $rst $rule
puts $rst [table_line $header $widths]
puts $rst $rule
foreach line $table {
  puts $rst [table_line $line $widths]
}
puts $rst $rule
close $rst

puts "pin_plan: $level [llength $rows] ports in [llength $summary] groups, written to $::env(PIN_OUT)"
