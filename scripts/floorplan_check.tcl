# ============================================================================
# floorplan_check.tcl
# Placed level held to the floorplan and scan targets
# ============================================================================

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "floorplan_check: FAIL $message"
}

set level $::env(DESIGN_NAME)
set database [expr {[info exists ::env(SLC_DB)] ? $::env(SLC_DB) : "$::env(RESULTS_DIR)/3_6_place_repair_timing.odb"}]
if {![file exists $database]} {
  error "floorplan_check.tcl: no database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Outline corners (um), top routing layer, halo (um), scan chains by clock
set targets {
  slc_bank {
    outline {0 0 128 0 128 236 0 236}
    top_layer M5 halo 1.0
    chains {mesh_clk 6}
    package_chains BANK_SCAN_CHAINS
  }
  slc_tag {
    outline {0 0 124 0 124 120 0 120}
    top_layer M5 halo 1.0
    chains {mesh_clk 10}
    package_chains TAG_SCAN_CHAINS
  }
  slc_top {
    outline {0 0 548 0 548 260 262 260 262 396 0 396}
    top_layer M7 halo 1.0
    chains {mesh_clk 8 reg_clk 1}
    package_chains TOP_SCAN_CHAINS
  }
}
if {![dict exists $targets $level]} {
  error "floorplan_check.tcl: no targets for $level"
}
set target [dict get $targets $level]
set max_chain_length 1000

# The top's notch corner, where the mesh stop meets the slice
set notch_x [expr {[info exists ::env(SLC_NOTCH_X)] ? $::env(SLC_NOTCH_X) : 0}]
set notch_y [expr {[info exists ::env(SLC_NOTCH_Y)] ? $::env(SLC_NOTCH_Y) : 0}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [expr {round([um [$point getX]])}] [expr {round([um [$point getY]])}]
}
set expected [dict get $target outline]
set found_corners [lsort -unique [lmap {x y} $outline {list $x $y}]]
set expected_corners [lsort -unique [lmap {x y} $expected {list $x $y}]]
if {$found_corners ne $expected_corners} {
  fail "outline corners $found_corners, expected $expected_corners"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set ::env(SLC_STAGE) placed
if {[catch {source [file join [file dirname [info script]] utilization.tcl]} message]} {
  fail $message
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No standard cell other than a tap within a macro halo or a keep-out
set halo [expr {round([dict get $target halo] * $dbu)}]
set fences {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fences [list "halo of [$inst getName]" \
      [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend fences [list "keep-out at [um [$box xMin]] [um [$box yMin]]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach fence $fences {
    lassign $fence name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      if {$intruders < 5} {
        fail "[$inst getName] inside the $name"
      }
      incr intruders
      break
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside halos or keep-outs"
}

# The pockets beside the check macros are kept free unless a channel above
# them reaches them
set channel [expr {[info exists ::env(SLC_MACRO_CHANNEL)] ? $::env(SLC_MACRO_CHANNEL) : 0}]
set pockets [expr {$channel == 0 ? 4 : 0}]
if {$level eq "slc_bank" && [llength [$block getBlockages]] != $pockets} {
  fail "[llength [$block getBlockages]] keep-outs, expected $pockets beside the 4 check macros"
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# SRAM pins lie on the west edge of the master, so R0 faces west and MY east.
# A 4 um strip in front of the pins must be free of other macros and inside
# the core.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$level ne "slc_top"} {
  set strip [expr {round(4.0 * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    switch [$inst getOrient] {
      R0 {
        set front [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
      }
      MY {
        set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
      }
      default {
        fail "[$inst getName] is [$inst getOrient], expected R0 or MY"
        continue
      }
    }
    lassign $front x1 y1 x2 y2
    if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
      fail "pins of [$inst getName] face the die edge"
      continue
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] < $x2 && [$other_box xMax] > $x1 &&
          [$other_box yMin] < $y2 && [$other_box yMax] > $y1} {
        fail "pins of [$inst getName] face [$other getName]"
      }
    }
  }
}

# Bit slices: west of the centre the low halves and the check macros of
# sub-arrays 0 and 1 (bank) or ways 0 to 3 (tag)
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
proc side {inst centre} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2 < $centre ? "west" : "east"}]
}
switch $level {
  slc_bank {
    foreach inst $macros {
      set name [$inst getName]
      if {![regexp {u_sub(\d)_(low|high|check)} $name -> sub kind]} {
        fail "macro $name is no sub-array macro"
        continue
      }
      set expected [expr {$kind eq "low" || ($kind eq "check" && $sub < 2) ? "west" : "east"}]
      if {[side $inst $centre] ne $expected} {
        fail "$name stands [side $inst $centre], expected $expected"
      }
    }
  }
  slc_tag {
    set ways {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
        lappend ways [list [string map {_low _0low _high _1high} [$inst getName]] $inst]
      }
    }
    set index 0
    foreach pair [lsort -dictionary -index 0 $ways] {
      set expected [expr {$index < 4 ? "west" : "east"}]
      if {[side [lindex $pair 1] $centre] ne $expected} {
        fail "way $index ([lindex $pair 0]) stands [side [lindex $pair 1] $centre], expected $expected"
      }
      incr index
    }
    if {$index != 8} {
      fail "$index tag macros, expected 8"
    }
  }
  slc_top {
    foreach inst $macros {
      if {[$inst getOrient] ne "R0"} {
        fail "[$inst getName] is [$inst getOrient]: one set of bank constraints needs every partition in R0"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------

# Edge of each pin: {side layer}; for the top the notch edges count as sides
proc pin_side {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    return "unplaced"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set die [[ord::get_db_block] getDieArea]
  set near 0.5
  if {abs($y - [um [$die yMax]]) < $near} {
    return [list north $layer]
  } elseif {abs($y) < $near} {
    return [list south $layer]
  } elseif {abs($x - $::notch_x) < $near && $y > $::notch_y} {
    return [list notch_west $layer]
  } elseif {abs($y - $::notch_y) < $near && $x > $::notch_x} {
    return [list notch_south $layer]
  }
  return [list other $layer]
}

# Expected side and layer for a port name, first match wins
set pin_rules {
  slc_bank { {. north M5} }
  slc_tag  { {. south M5} }
  slc_top  {
    {^(req|rsp)_     notch_west  M6}
    {^dat_           notch_south M7}
    {^mesh_(clk|rst) notch_south M7}
    {.               south       M7}
  }
}
set wrong_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach rule [dict get $pin_rules $level] {
    lassign $rule pattern side layer
    if {[regexp $pattern $name]} {
      break
    }
  }
  set found [pin_side $bterm]
  if {$found ne [list $side $layer]} {
    if {$wrong_pins < 5} {
      fail "pin $name on $found, expected $side $layer"
    }
    incr wrong_pins
  }
}
if {$wrong_pins > 5} {
  fail "[expr {$wrong_pins - 5}] more pins on the wrong side or layer"
}
if {$level eq "slc_top"} {
  foreach name {mesh_clk mesh_rst_n} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    if {[um [$box xMin]] > $notch_x + 5.0} {
      fail "$name is [format %.1f [expr {[um [$box xMin]] - $notch_x}]] um from the notch corner"
    }
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer [dict get $target top_layer]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia] || [$layer getType] ne "ROUTING"} {
        continue
      }
      set level_number [$layer getRoutingLevel]
      if {$level ne "slc_top" && $level_number > $top_level} {
        fail "[$net getName] has a shape on [$layer getName] above $top_layer"
        break
      }
      if {$level eq "slc_top" && !$supply && $level_number > $top_level} {
        fail "signal [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
if {$level ne "slc_top"} {
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      fail "no supply pin $net"
      continue
    }
    # The followpin rails end in pins at the west edge too, which the top
    # leaves unused
    set layers [lsort -unique [lmap pin [$bterm getBPins] {[[lindex [$pin getBoxes] 0] getTechLayer] getName}]]
    if {$top_layer ni $layers} {
      fail "no supply pins of $net on $top_layer, only on $layers"
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The package fixes the chain counts
set package [file join $::env(SLC_PROJECT) rtl slc_pkg.sv]
set text [read [set file [open $package]]]
close $file
set name [dict get $target package_chains]
if {![regexp "$name\\s*=\\s*(\\d+)" $text -> package_count]} {
  fail "no $name in the package"
  set package_count -1
}
set chain_targets [dict get $target chains]
set chain_total [tcl::mathop::+ {*}[dict values $chain_targets]]
if {$package_count != $chain_total} {
  fail "$chain_total chains planned, the package has $package_count"
}
set flow_total 0
foreach group $::env(SLC_SCAN_CHAINS) {
  lassign [split $group :] clock first last
  incr flow_total [expr {$last - $first + 1}]
  if {![dict exists $chain_targets $clock] || [dict get $chain_targets $clock] != $last - $first + 1} {
    fail "flow chains $group do not match the plan $chain_targets"
  }
}

# Loads of a net through buffers and inverters: SI pins and scan outputs
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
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
    set next ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {CLK A}} {
        set next [$candidate getNet]
      }
    }
    set net $next
  }
  return ""
}

set stitched 0
foreach group $::env(SLC_SCAN_CHAINS) {
  lassign [split $group :] clock first last
  for {set index $first} {$index <= $last} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "chain $index has no scan_in net"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last_flop ""
    set end ""
    while {$length <= $max_chain_length + 1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $index breaks after $length flops with [llength $loads] scan loads"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      incr length
      set last_flop $object
      dict set clocks [clock_port [$object findITerm CLK]] 1
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $index stops at [$object getName] without a QN net"
        break
      }
    }
    incr stitched $length
    if {$end ne "" && $end ne "scan_out\[$index\]"} {
      fail "chain $index ends on $end"
    }
    if {$length > $max_chain_length} {
      fail "chain $index holds more than $max_chain_length flops"
    }
    if {[dict keys $clocks] ne [list $clock]} {
      fail "chain $index runs on [dict keys $clocks], expected $clock"
    }
    if {$last_flop ne "" && [regexp {sync[^.]*[./\\]+stage1} [$last_flop getName]]} {
      fail "chain $index ends on the synchronizer stage [$last_flop getName]"
    }
    puts [format "floorplan_check: chain %2d %-8s %5d flops to %s" $index $clock $length $end]
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  fail "$stitched flops on chains, $scan_flops scan flops in the level"
}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is no scan flop"
    break
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  error "floorplan_check.tcl: FAIL, [llength $failures] findings on $level"
}
puts "floorplan_check: PASS $level"
