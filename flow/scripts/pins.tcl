# ============================================================================
# pins.tcl
# Pin plan of each slice level
# ============================================================================

# Ports still without a place, by dictionary order
proc open_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [info exists ::pin_placed($name)]} {
      continue
    }
    if {[regexp $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Spread names over the free tracks of layer between from and to (um) along
# an edge. axis is the coordinate that runs along the edge, edge the fixed
# coordinate, and inward the sign that points into the die.
proc place_group {names layer_name axis edge inward from to} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin_depth 0.2
  if {![llength $names]} {
    return
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set width [expr {[$layer getWidth] / double($dbu)}]

  # Supply straps on the same layer that reach the edge take their tracks.
  # A strap that ends short of the edge counts too when its end lies within
  # reach of the pins: a pin beside a strap end leaves the router no room to
  # leave the pin on its own layer (the tag's straps end 0.27 um inside).
  # The clearance is the wide-metal spacing of the strap's width (0.072 um
  # for a 0.12 um M5 strap), since a pin at the plain spacing kept the tag's
  # router busy through 20 iterations (run R12).
  set reach [expr {$pin_depth + 1.0}]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$axis eq "x"} {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high across_low across_high
        } else {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high across_low across_high
        }
        set edge_dbu [expr {round($edge * $dbu)}]
        set keep_out [expr {[$layer getSpacing [expr {$high - $low}] [expr {$across_high - $across_low}]] / double($dbu) + $width}]
        if {$across_low <= $edge_dbu + $reach * $dbu && $across_high >= $edge_dbu - $reach * $dbu} {
          lappend blocked [expr {$low / double($dbu) - $keep_out}] [expr {$high / double($dbu) + $keep_out}]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position < $from || $position > $to} {
      continue
    }
    set clear 1
    foreach {low high} $blocked {
      if {$position > $low && $position < $high} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }

  # A clock pin takes the slots on either side as well, because the tree's
  # non-default rule doubles its spacing (the tag's mesh_clk pin and its
  # neighbour, run R12)
  set slots {}
  foreach name $names {
    if {$name in {mesh_clk reg_clk}} {
      lappend slots "" $name ""
    } else {
      lappend slots $name
    }
  }
  set names $slots

  # Every pin keeps at least one free track on each side
  set count [llength $names]
  if {[llength $free] < 2 * $count} {
    error "pins.tcl: $count pins need [expr {2 * $count}] free $layer_name tracks in $from..$to, found [llength $free]"
  }

  set depth_center [expr {$edge + $inward * $pin_depth / 2}]
  set step [expr {([llength $free] - 1) / double(max($count - 1, 1))}]
  set index 0
  foreach name $names {
    if {$name eq ""} {
      incr index
      continue
    }
    set position [lindex $free [expr {round($index * $step)}]]
    if {$axis eq "x"} {
      set location [list $position $depth_center]
      set size [list $width $pin_depth]
    } else {
      set location [list $depth_center $position]
      set size [list $pin_depth $width]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    set ::pin_placed($name) 1
    incr index
  }
}

# Bits of several buses interleaved, low bits first
proc interleave {buses first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    foreach bus $buses {
      lappend names "$bus\[$bit\]"
    }
  }
  return $names
}

switch $::env(DESIGN_NAME) {

  slc_bank {
    # --------------------------------------------------------------------------
    # Data bank, north edge on M5
    # --------------------------------------------------------------------------

    set die   [[ord::get_db_block] getDieArea]
    set top   [ord::dbu_to_microns [$die yMax]]
    set width [ord::dbu_to_microns [$die dx]]
    set low_half {}
    set high_half {}
    for {set byte 0} {$byte < 32} {incr byte} {
      set bits [interleave {b_din_data b_dout_data} [expr {8 * $byte}] [expr {8 * $byte + 7}]]
      lappend bits "b_din_be\[$byte\]"
      if {$byte < 16} {
        lappend low_half {*}$bits
      } else {
        lappend high_half {*}$bits
      }
    }
    place_group $low_half  M5 x $top -1 1.0 [expr {0.4 * $width}]
    place_group $high_half M5 x $top -1 [expr {0.6 * $width}] [expr {$width - 1}]
    place_group [open_ports .] M5 x $top -1 [expr {0.4 * $width}] [expr {0.6 * $width}]
  }

  slc_tag {
    # --------------------------------------------------------------------------
    # Tag pipeline, south edge on M5
    # --------------------------------------------------------------------------

    # Registers lie to the west, the spine to the south, the port buffers to
    # the east
    set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    set west  [expr {$width / 3}]
    set east  [expr {2 * $width / 3}]
    place_group [open_ports {^t_(cfg|inj|err|log|init)}] M5 x 0.0 1 1.0 $west
    place_group [open_ports {^t_(req|rsp|mreq|mrsp)}]    M5 x 0.0 1 $east [expr {$width - 1}]
    place_group [open_ports .]                           M5 x 0.0 1 $west $east
  }

  slc_top {
    # --------------------------------------------------------------------------
    # Slice top
    # --------------------------------------------------------------------------

    # The mesh stop's notch takes the northeast corner of the die
    set notch_x $::env(SLC_NOTCH_X)
    set notch_y $::env(SLC_NOTCH_Y)
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die_right [expr {[$die xMax] / double($dbu)}]
    set die_top   [expr {[$die yMax] / double($dbu)}]

    # Requests and responses on the notch west edge, M6
    place_group [open_ports {^(req|rsp)_}] M6 y $notch_x -1 [expr {$notch_y + 1}] [expr {$die_top - 1}]

    # Clock and reset at the notch corner, data on the notch south edge, M7
    place_group {mesh_clk mesh_rst_n} M7 x $notch_y -1 [expr {$notch_x + 0.5}] [expr {$notch_x + 2}]
    set data [concat \
      [interleave {dat_in_flit dat_out_flit} 0 295] \
      [interleave {dat_in_flit} 296 327] \
      {dat_in_valid dat_in_credit dat_out_valid dat_out_credit}]
    place_group $data M7 x $notch_y -1 [expr {$notch_x + 3}] [expr {$die_right - 1}]

    # Register port and test on the south edge, M7; each bank's chains below it
    set bank_pitch [expr {($die_right + $::env(SLC_BANK_CHANNEL)) / 4}]
    set bank_width [expr {$bank_pitch - $::env(SLC_BANK_CHANNEL)}]
    for {set bank 1} {$bank < 4} {incr bank} {
      set first [expr {6 * $bank}]
      set chains [interleave {scan_in scan_out} $first [expr {$first + 5}]]
      set from [expr {$bank_pitch * $bank + 1}]
      place_group $chains M7 x 0.0 1 $from [expr {$from + $bank_width - 2}]
    }
    place_group [open_ports .] M7 x 0.0 1 1.0 [expr {$bank_width - 1}]
  }
}

# Every signal port must have a place now
set unplaced [open_ports .]
if {[llength $unplaced]} {
  error "pins.tcl: [llength $unplaced] ports left without a place, first [lindex $unplaced 0]"
}
