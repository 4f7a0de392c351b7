# ============================================================================
# eco.tcl
# Timing repair and reroute on the routed database
# ============================================================================

# ORFS sources this hook inside a procedure, and the fill step has erased the
# repair settings of the earlier stages (HOLD_SLACK_MARGIN and the like), so
# the margins come from own variables with the project's values as defaults.

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

# The rules hold one corner, so a single extraction serves every timing
# corner. The SPEF is read once for each corner by name, as sign-off
# annotates each corner on its own.
#
# Extraction drops the router's patch wires from the database it runs on
# (the R12 bank lost its min-area patches: 15,842 Min_Area markers on M2 at
# sign-off). It therefore runs in a session of its own on the routed
# database as written, and this session keeps every wire, so that the
# untouched nets can keep their routing.
proc eco_extract {odb spef {stem 5_3_eco_extract}} {
  set script [file join $::env(OBJECTS_DIR) eco_extract.tcl]
  set file [open $script w]
  puts $file "read_db {$odb}"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file {$::env(RCX_RULES)}"
  puts $file "write_spef {$spef}"
  close $file
  file delete -force $spef
  set log [file join $::env(LOG_DIR) $stem.log]
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $script >& $log} message]} {
    error "eco.tcl: extraction failed ($log): $message"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "eco.tcl: extraction wrote no parasitics ($log)"
  }
  eco_read_spef $spef
}

proc eco_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report {stage} {
  set reports $::env(REPORTS_DIR)
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    puts [format "eco %s %-5s setup %7.1f ps  hold %7.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts [format "eco %s violations: setup %d, hold %d, slew %d, capacitance %d" $stage \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/eco_${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/eco_${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 1 \
    > $reports/eco_${stage}_electrical.rpt
}

# ----------------------------------------------------------------------------
# Port budgets at each corner's own reference register
# ----------------------------------------------------------------------------

# The SDC counts the port budgets from the register whose clock arrival is
# nearest the mean (at_mean_arrival). With SS and FF loaded together, as
# here, it takes one register that suits both corners; sign-off loads one
# corner a session and takes the register nearest the mean at that corner.
# The late and early arrivals of the two registers differ by more than their
# midway arrivals do, since their trees differ. On the final database of the
# R16 bank (diagnostic sessions with sign-off's parasitics) scan_in[1] into
# u_low.dout_data_q[65]/SI read -8.6 ps of setup at SS with both corners
# loaded and -13.4 ps with SS alone, as sign-off did: the flow's reference
# register was clocked 4.7 ps earlier (late arrival at SS) than the one
# sign-off took at SS. b_cmd_sub[0] read -1.5 ps of hold at FF against
# sign-off's -3.3 ps.
#
# The ECO therefore finds, in a session of SS alone and one of FF alone, the
# register that the SDC takes at that corner, and moves each port budget by
# the difference between the latencies of that register and of this
# session's own: the -max delays by SS's latencies, for setup, and the -min
# delays by FF's, for hold. Setup at SS and hold at FF, where the port paths
# bind, are then judged as sign-off judges them; hold at SS and setup at FF
# keep an error of the same size, inside the margins.
proc eco_corner_reference {odb spef corner clocks} {
  set script [file join $::env(OBJECTS_DIR) eco_reference_$corner.tcl]
  set found  [file join $::env(OBJECTS_DIR) eco_reference_$corner.txt]
  set log    [file join $::env(LOG_DIR) 5_3_eco_reference_$corner.log]
  file delete -force $found
  set file [open $script w]
  puts $file "set ::env(CORNERS) $corner"
  puts $file "source \$::env(SCRIPTS_DIR)/util.tcl"
  puts $file "source \$::env(SCRIPTS_DIR)/read_liberty.tcl"
  puts $file "read_db {$odb}"
  puts $file "read_spef -corner $corner {$spef}"
  puts $file "set ::env(SLC_MODE) flow"
  puts $file "source \$::env(SLC_SCRIPT_DIR)/timing_restore.tcl"
  puts $file "set found \[open {$found} w\]"
  foreach clock $clocks {
    puts $file "puts \$found \[list $clock \[get_full_name \[lindex \[at_mean_arrival $clock\] 3\]\]\]"
  }
  puts $file "close \$found"
  close $file
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $script >& $log} message]} {
    error "eco.tcl: the reference session at $corner failed ($log): $message"
  }
  if {![file exists $found]} {
    error "eco.tcl: the reference session at $corner wrote nothing ($log)"
  }
  set file [open $found]
  set references [dict create]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 2 || [lindex $line 0] ni $clocks} {
      close $file
      error "eco.tcl: unread line '$line' in $found"
    }
    dict set references {*}$line
  }
  close $file
  foreach clock $clocks {
    if {![dict exists $references $clock]} {
      error "eco.tcl: no reference register for $clock at $corner ($log)"
    }
  }
  return $references
}

# The latency of a register clock pin's rising edge at one corner, late
# (max) or early (min), with the derates, in the session's time unit
proc eco_latency {pin clock corner side} {
  # The arrivals are read from the timing graph, which is brought up to date
  # first
  sta::worst_slack_cmd max
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  set key [list $clock $corner rise]
  if {![dict exists $found $key]} {
    error "eco.tcl: no $side latency of $clock at $corner on [get_full_name $pin] (found: $found)"
  }
  return [sta::time_sta_ui [dict get $found $key]]
}

# The port delays with a reference pin, as the SDC set them in this session,
# moved to each corner's reference register. odb is the database as the
# session holds it, for the sessions of one corner.
proc eco_corner_budgets {odb {spef ""}} {
  if {$spef eq ""} {
    set spef $::env(OBJECTS_DIR)/eco_before.spef
  }
  foreach corner {slow fast} {
    if {$corner ni $::env(CORNERS)} {
      error "eco.tcl: corner $corner is not loaded ($::env(CORNERS))"
    }
  }
  set written [file join $::env(OBJECTS_DIR) eco_budgets.sdc]
  write_sdc -no_timestamp -digits 4 $written
  set file [open $written]
  set lines [split [read $file] "\n"]
  close $file
  set delays {}
  set clocks {}
  # A delay whose -min and -max values are equal is written without either
  # (the top's scan_en, 0 ps both), and stands for both sides
  set pattern {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\](?: -(min|max))? -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
  foreach line $lines {
    if {[string first -reference_pin $line] < 0} {
      continue
    }
    if {![regexp $pattern $line match kind value clock side reference port]} {
      error "eco.tcl: unread port delay in $written: $line"
    }
    foreach one [expr {$side eq "" ? {min max} : [list $side]}] {
      lappend delays [list $kind $value $clock $one $reference $port]
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  if {![llength $delays]} {
    puts "eco: no port delay with a reference register"
    return
  }
  set references [dict create]
  foreach corner {slow fast} {
    dict set references $corner [eco_corner_reference $odb $spef $corner $clocks]
  }
  # The shift of each delay: inputs launch at the reference's late latency
  # for setup and its early one for hold, outputs are captured at its early
  # latency for setup and its late one for hold
  set shifts [dict create]
  set groups [dict create]
  foreach delay $delays {
    lassign $delay kind value clock side reference port
    set corner [expr {$side eq "max" ? "slow" : "fast"}]
    set own [dict get $references $corner $clock]
    set key [list $kind $clock $side $reference]
    if {![dict exists $shifts $key]} {
      set here  [get_pins $reference]
      set there [get_pins $own]
      if {$kind eq "input"} {
        set latency_side $side
        set sign 1
      } else {
        set latency_side [expr {$side eq "max" ? "min" : "max"}]
        set sign -1
      }
      set shift [expr {$sign * ([eco_latency $there $clock $corner $latency_side] -
                                [eco_latency $here $clock $corner $latency_side])}]
      dict set shifts $key $shift
      puts [format "eco: %s -%s delays on %s at %s: reference %s instead of %s, %+.1f ps" \
        $kind $side $clock $corner $own $reference $shift]
    }
    set moved [format %.4f [expr {$value + [dict get $shifts $key]}]]
    dict lappend groups [list $kind $clock $side $reference $moved] $port
  }
  dict for {group ports} $groups {
    lassign $group kind clock side reference moved
    set_${kind}_delay $moved -clock [get_clocks $clock] -$side -reference_pin [get_pins $reference] \
      [get_ports $ports]
  }
  # The delays as they now stand, read back: each port keeps one delay a
  # side and clock
  write_sdc -no_timestamp -digits 4 $written
  set file [open $written]
  set seen [dict create]
  foreach line [split [read $file] "\n"] {
    if {[regexp $pattern $line match kind value clock side reference port]} {
      foreach one [expr {$side eq "" ? {min max} : [list $side]}] {
        if {[dict exists $seen $kind $clock $one $port]} {
          close $file
          error "eco.tcl: $kind $port has two -$one delays on $clock after the move"
        }
        dict set seen $kind $clock $one $port $value
      }
    } elseif {[string first -reference_pin $line] >= 0} {
      close $file
      error "eco.tcl: unread port delay in $written after the move: $line"
    }
  }
  close $file
}

# The port budgets take their reference pin from the clock arrivals at the
# time the SDC is read, so the constraints follow the extraction. The SPEF is
# read again after them because the SDC sets the output loads.
eco_extract $::env(RESULTS_DIR)/5_2_route.odb $::env(OBJECTS_DIR)/eco_before.spef
source $::env(SLC_SCRIPT_DIR)/timing_restore.tcl
set_propagated_clock [all_clocks]

eco_read_spef $::env(OBJECTS_DIR)/eco_before.spef
eco_corner_budgets $::env(RESULTS_DIR)/5_2_route.odb
eco_report before

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

# Instances by master and position, nets by their pins, so that the cells and
# nets that the repair touches can be found afterwards
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A level may keep its routing as it is (::eco_keep_routing in its
# eco_clock.tcl, 0 unless set): its ECO then skips the repair, the clock
# edits and the reroute, and closes what the extraction reads by threshold
# swaps alone, which need no routing. The settings are read here for that
# flag and again below, where the clock edits take theirs.
set ::eco_keep_routing 0
# Settings that a level's eco_clock.tcl may give, each with the value that
# leaves the stage as the levels without it run it:
#   ::eco_clock_slew_steps    sizes by which a clock driver over the clock
#                             slew limit moves up (1)
#   ::eco_setup_keep_buffers  setup repair takes no buffer out (0)
#   ::eco_port_early          ps before the slow-corner mean beyond which
#                             port registers move to a later clock net (0:
#                             none)
#   ::eco_port_late           ps after the slow-corner mean beyond which the
#                             leaf drivers of port registers are sized up
#                             (0: none)
set ::eco_clock_slew_steps   1
set ::eco_setup_keep_buffers 0
set ::eco_port_early         0
set ::eco_port_late          0
# and the sizes of those edits (used only where the level sets the above)
set ::eco_port_early_window  45
set ::eco_port_early_reach   45
set ::eco_port_early_loads   12
# Clock buffers that a level sizes by name (pairs of instance and cell)
set ::eco_clock_resize       {}
set ::eco_port_late_steps    2
set clock_settings [file join [file dirname $::env(DESIGN_CONFIG)] eco_clock.tcl]
if {[file exists $clock_settings]} {
  source $clock_settings
}

if {$::eco_keep_routing} {
  puts "eco: routing kept as it is; what the extraction reads is closed by threshold swaps"
} else {

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------


set slew_margin  [env_or SLEW_MARGIN 10]
set cap_margin   [env_or CAP_MARGIN 10]
# The parasitics here are the sign-off's extraction, so hold keeps the 4 to
# 6 ps by which flat timing reads a partition's hold worse than the partition
# alone, and the TT corner, which the flow does not load: after the R13
# bank's ECO at a margin of 5 ps, TT hold read -1.3 ps on six inputs
set setup_margin [env_or SLC_ECO_SETUP_MARGIN [env_or SETUP_SLACK_MARGIN 10]]
set hold_margin  [env_or SLC_ECO_HOLD_MARGIN 10]
set max_buffers  [env_or SLC_ECO_MAX_BUFFERS 1000]

# repair_timing caps hold buffers as a share of the instances
set buffer_percent [expr {100.0 * $max_buffers / [llength [$block getInsts]]}]

set footprint {}
if {[env_or MATCH_CELL_FOOTPRINT 0]} {
  set footprint -match_cell_footprint
}

# Sign-off limits the clock transition at TT, which the flow does not load.
# The R13 bank's u_drain.inj_arm_q sits 37 um from its leaf buffer (BUFx8),
# which the tree's relocation put at the median of its five loads: 68.0 ps at
# SS and 61.3 ps at TT against 60. A register clock pin over
# SLC_ECO_CLOCK_SLEW at SS (62 ps, about 56 ps at TT by that ratio) gets the
# next stronger buffer as its net's driver (or the one ::eco_clock_slew_steps
# sizes up). Macros keep the limits of their
# own views and are left out. The sizes change before the global-routing
# estimate is set up below: changed after it, the next repair stopped with
# EST-0104 (inconsistent parasitics state).
#
# The upsizing did not serve that register: in run R16 its pin read 80.9 ps
# at SS and 74.2 ps at TT behind a BUFx10, since it stands 40.6 um from the
# buffer and the wire sets the transition. A register more than
# SLC_ECO_CLOCK_MOVE (20 um) from its driver therefore moves to the leaf
# net of the same tree whose buffer is nearest to it, where that buffer is
# at most half as far; the leaves of one tree are balanced against each
# other, so its arrival stays within the tree's skew.
proc eco_clock_nearest_leaf {iterm} {
  set net [$iterm getNet]
  if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] match tree]} {
    return [list NULL 0]
  }
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance -1
  foreach other [[ord::get_db_block] getNets] {
    if {$other eq $net || ![regexp {^clknet_leaf_[0-9]+_(.+)$} [$other getName] match other_tree] ||
        $other_tree ne $tree} {
      continue
    }
    set driver [$other getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc eco_clock_slew {limit move_limit} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > $move_limit * $dbu} {
      lassign [eco_clock_nearest_leaf $iterm] leaf leaf_distance
      if {$leaf ne "NULL" && $leaf_distance <= $distance / 2} {
        set from [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $leaf
        puts [format "eco: clock pin %s moved from %s (%.1f um) to %s (%.1f um)" [get_full_name $pin] \
          $from [expr {double($distance) / $dbu}] [$leaf getName] [expr {double($leaf_distance) / $dbu}]]
        continue
      }
    }
    dict set drivers [[$driver getInst] getName] [$driver getInst]
  }
  set steps {BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\w+)$} $master match size flavor]} {
      puts "eco: clock driver $name ($master) is not a buffer and keeps its size"
      continue
    }
    set step [lsearch $steps $size]
    if {$step < 0 || $step == [llength $steps] - 1} {
      puts "eco: clock driver $name ($master) has no stronger size"
      continue
    }
    set stronger [lindex $steps [expr {min($step + $::eco_clock_slew_steps, [llength $steps] - 1)}]]$flavor
    replace_cell [get_cells $name] [lindex [get_lib_cells */$stronger] 0]
    puts "eco: clock driver $name $master -> $stronger"
  }
  return [dict size $drivers]
}
eco_clock_slew [env_or SLC_ECO_CLOCK_SLEW 62] [env_or SLC_ECO_CLOCK_MOVE 20]

# Port registers against the mean. The port budgets count from the mean
# clock arrival of all registers, and most of a partition's registers hang
# below clock gates (the bank's slot registers, the tag's class-log rows).
# The tree builder balanced the free register tree against those gated
# branches with delay buffers on its trunk, so that the port registers,
# which are on the free tree, arrive after the mean: in the R13 bank the
# input registers sat up to 43 ps after the mean (leaf_50 at 298.6 ps
# against the reference register at 255.1 ps at SS), so that every data
# input missed hold by up to 20.9 ps at SS (233 endpoints, all from ports)
# and took about 110 hold buffers in the band in front of the pin edge,
# which the router then could not clear (run R14). In the R15 tag the
# configuration inputs' registers were 49 ps after the reference.
#
# A level's eco_clock.tcl may name trunk buffers of its free register tree
# to take out (::eco_clock_bypass): the trunk then moves earlier by that
# buffer's delay, and so do the port registers against the mean. Inputs
# whose logic needs the time (for example the bank's b_cmd_valid) then miss
# setup instead: the registers at the end of such input paths take their
# clock through one buffer (::eco_clock_late_cell), one for each clock net,
# so that they keep about the arrival they had; the paths picked are those
# from an input with setup slack under ::eco_clock_late_slack (0 unless the
# level sets it), in up to ::eco_clock_late_rounds rounds (1 unless the
# level sets it), each of which puts one more buffer ahead of the registers
# that still miss. Both edits come before the
# incremental global route: a buffer removed inside it stopped the router
# (GRT-0013), and a buffer put on a clock net inside it crashed the session.
proc eco_clock_bypass {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco.tcl: clock buffer $name to bypass is not in the design"
    }
    set in_term  [$inst findITerm A]
    set out_term [$inst findITerm Y]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "eco.tcl: $name ([[$inst getMaster] getName]) is no buffer with pins A and Y"
    }
    set in  [$in_term getNet]
    set out [$out_term getNet]
    if {$in eq "NULL" || $out eq "NULL" || [$in getSigType] ne "CLOCK" ||
        [llength [$out getBTerms]]} {
      error "eco.tcl: $name is not a buffer inside a clock tree"
    }
    # The input net takes the loads, since a net that the incremental
    # router does not know yet leaves it without routes (EST-0005)
    set moved 0
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      $iterm disconnect
      $iterm connect $in
      incr moved
    }
    $in_term disconnect
    $out_term disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    puts "eco: clock buffer $name bypassed, its $moved loads on [$in getName]"
  }
}

proc eco_clock_late {cell slack_limit} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [lindex [get_lib_cells */$cell] 0]
  if {$master eq ""} {
    error "eco.tcl: late clock cell $cell not found"
  }
  set groups [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $slack_limit] {
    if {![get_property [get_property $path startpoint] is_port]} {
      continue
    }
    set inst [[get_property $path endpoint] instance]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin eq ""} {
      continue
    }
    dict set groups [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin] $clock_pin
  }
  set added 0
  dict for {net pins} $groups {
    set xs 0
    set ys 0
    dict for {name pin} $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set count [dict size $pins]
    set id [incr ::eco_late_clock_id]
    insert_buffer -buffer_cell $master -load_pins [dict values $pins] \
      -location [list [expr {double($xs) / $count / $dbu}] [expr {double($ys) / $count / $dbu}]] \
      -buffer_name eco_late_clk_$id -net_name eco_late_clk_net_$id
    puts "eco: $count register clock pins of $net behind a late clock buffer"
    incr added
  }
  return $added
}
set ::eco_late_clock_id 0

# The port budgets take their reference register from the arrivals at the
# time the SDC is read, and the register nearest the mean can be one that the
# edits moved (in the R15 tag the hold report after the bypass still counted
# from the old reference and read -52.8 ps on scan_in): the SDC is read again
# after each edit, and the SPEF after it for the output loads
proc eco_clock_budgets {} {
  source $::env(SLC_SCRIPT_DIR)/timing_restore.tcl
  set_propagated_clock [all_clocks]
  eco_read_spef $::env(OBJECTS_DIR)/eco_before.spef
  set edited [file join $::env(OBJECTS_DIR) eco_budgets.odb]
  write_db $edited
  eco_corner_budgets $edited
}

set ::eco_clock_bypass {}
set ::eco_clock_late_cell ""
set ::eco_clock_late_slack 0
set ::eco_clock_late_rounds 1
set ::eco_pass2_hold_pins 0
set clock_settings [file join [file dirname $::env(DESIGN_CONFIG)] eco_clock.tcl]
if {[file exists $clock_settings]} {
  source $clock_settings
}
set late_clock_buffers 0
if {[llength $::eco_clock_bypass]} {
  eco_clock_bypass $::eco_clock_bypass
  eco_clock_budgets
  if {$::eco_clock_late_cell ne ""} {
    for {set round 1} {$round <= $::eco_clock_late_rounds} {incr round} {
      set added [eco_clock_late $::eco_clock_late_cell $::eco_clock_late_slack]
      incr late_clock_buffers $added
      if {!$added} {
        break
      }
      eco_clock_budgets
    }
  }
  eco_report bypass
}

# Port registers against the mean, on the extraction. The tree's stage
# holds the registers on port paths within the window that sign-off gives
# them (50 ps either side of each clock's mean arrival at every corner) on
# the placement's estimate: it puts delay buffers ahead of early port
# registers (cts_trim_branches.tcl) and moves late ones up the tree
# (port_registers.tcl). Routing then slowed the long trunks of the top's
# tree more than those short chains: on the routed T14 database the
# response registers t_rsp_flit stood 89.1 ps before the slow-corner mean of
# 678.5 ps (four chains of one BUFx4 each, 55 port registers more than 50 ps
# early), and the data-out registers on two branches of u_data_out's tree up
# to 53.8 ps after it (diagnostic sessions on T14's final database with the
# sign-off extraction).
#
# With ::eco_port_early set, a port register more than that many ps before
# its clock's slow-corner mean moves to a later clock net nearby
# (eco_port_early below). Delay cells in place of the chains' BUFx4 do not
# serve: HB1xp67 to HB4xp67 delay the t_rsp_flit chains by 32 to 74 ps at
# SS but give 98 to 103 ps of clock slew at TT against 60, and BUFx2 adds
# at most 10 ps (what-if sessions on T14's final database).
# With ::eco_port_late set, the leaf driver of a port register more than
# that many ps after the mean, and the driver above it, move up
# ::eco_port_late_steps sizes: on T14, two sizes on the two branch drivers
# above the late registers brought them 8.6 ps earlier at SS, and the leaf
# drivers' sizes alone up to 9.0 ps (what-if sessions on the same database
# and extraction, sizes only, wires as routed).

# The registers on port paths: those of port_registers.tcl, with the scan
# chains' heads and tails, which sign-off counts as well, since the scan
# inputs and outputs are ports
proc eco_port_registers {} {
  source $::env(SLC_SCRIPT_DIR)/port_registers.tcl
  set registers [port_register_pins]
  set block [ord::get_db_block]
  set ends [concat \
    [get_fanout -from [get_ports -quiet {scan_in[*]}] -endpoints_only -flat] \
    [get_fanin -to [get_ports -quiet {scan_out[*]}] -startpoints_only -flat]]
  foreach pin $ends {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      dict set registers $name 1
    }
  }
  return $registers
}

# Each port register clock pin with its lateness against its clock's mean at
# one corner, in ps: a list of {pin lateness}
proc eco_port_lateness {corner} {
  sta::worst_slack_cmd max
  set registers [eco_port_registers]
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        set sum [expr {$sum + [dict get $corners $corner]}]
        incr count
      }
    }
    if {!$count} {
      continue
    }
    set mean [expr {$sum / $count}]
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner] && [dict exists $registers [get_full_name [$pin instance]]]} {
        lappend found [list $pin [expr {1e12 * ([dict get $corners $corner] - $mean)}]]
      }
    }
  }
  return $found
}

proc eco_port_window {stage} {
  foreach corner $::env(CORNERS) {
    set early 0.0
    set late 0.0
    set outside 0
    set count 0
    foreach entry [eco_port_lateness $corner] {
      set lateness [lindex $entry 1]
      set early [expr {min($early, $lateness)}]
      set late [expr {max($late, $lateness)}]
      incr count
      if {abs($lateness) > 50} {
        incr outside
      }
    }
    puts [format "eco %s port registers at %s: %d, from %.1f to %+.1f ps against the mean, %d more than 50 ps off" \
      $stage $corner $count $early $late $outside]
  }
}

# The clock root of a clock net: the first driver above it through buffers
# that is not a buffer (a clock gate's output, or the clock port)
proc eco_clock_root {net} {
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

# An early port register moves to a later clock net of the same tree below
# the same root (no gate between them differs, so the netlist's function
# stays), at least 15 ps later, whose registers stand within
# ::eco_port_early_window of the mean
# at the slow corner and whose driver is nearest to the register, within
# ::eco_port_early_reach um, with at most ::eco_port_early_loads registers
# moved onto one net. New delay stages put on the clock nets before the
# incremental route (the first version of this edit, with a BUFx4 stage for
# each 30 ps) made the repair estimate from placement, and in the run that
# tried it the incremental global route took 1,647 s and the rerouted
# database came out with 56,400 um more wire than the routed one and setup
# at -716.5 ps at SS on detoured nets; the moves make no net.
proc eco_port_early {limit window reach max_loads} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set registers [eco_port_registers]
  set by_net [dict create]
  set early {}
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
      if {-$lateness > $limit && [dict exists $registers [get_full_name [$pin instance]]]} {
        lappend early [list $iterm $lateness]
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
    lappend candidates [list $net $lateness [eco_clock_root $net] $x $y]
  }
  set added [dict create]
  set left [dict create]
  set moved 0
  foreach entry $early {
    lassign $entry iterm lateness
    set from [$iterm getNet]
    set root [eco_clock_root $from]
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set best_distance -1
    foreach candidate $candidates {
      lassign $candidate net net_lateness net_root dx dy
      if {$net eq $from || $net_root ne $root || $root eq "" || $net_lateness - $lateness < 15 ||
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
      puts [format "eco: port register %s stays on %s, %.1f ps before the mean at slow: no later clock net within %d um" \
        $name [$from getName] [expr {-$lateness}] $reach]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict incr added [$best getName]
    dict set left [$from getName] $from
    incr moved
    puts [format "eco: port register %s moved from %s (%.1f ps before the mean at slow) to %s (%+.1f ps, %.1f um)" \
      $name [$from getName] [expr {-$lateness}] [$best getName] $best_lateness [expr {double($best_distance) / $dbu}]]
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
      puts "eco: clock buffer [$inst getName] left without loads, taken out"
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

proc eco_port_late {limit steps} {
  set block [ord::get_db_block]
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set drivers [dict create]
  foreach entry [eco_port_lateness slow] {
    lassign $entry pin lateness
    if {$lateness <= $limit} {
      continue
    }
    set leaf [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$leaf eq "NULL"} {
      continue
    }
    dict set drivers [[$leaf getInst] getName] [$leaf getInst]
    set input [[$leaf getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    set upper [[[$input getNet] getFirstOutput] getInst]
    dict set drivers [$upper getName] $upper
  }
  set sized 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\w+)$} $master match size flavor]} {
      puts "eco: clock driver $name ($master) above a late port register is not a buffer and keeps its size"
      continue
    }
    set step [lsearch $sizes $size]
    set stronger [lindex $sizes [expr {min($step + $steps, [llength $sizes] - 1)}]]$flavor
    if {$step < 0 || $stronger eq $master} {
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$stronger] 0]
    puts "eco: clock driver $name above late port registers $master -> $stronger"
    incr sized
  }
  return $sized
}

if {$::eco_port_early > 0 || $::eco_port_late > 0 || [llength $::eco_clock_resize]} {
  eco_port_window before
  foreach {name cell} $::eco_clock_resize {
    set inst [$block findInst $name]
    set master [lindex [get_lib_cells -quiet */$cell] 0]
    if {$inst eq "NULL" || $master eq ""} {
      error "eco.tcl: clock buffer $name or cell $cell to size is not in the design"
    }
    puts "eco: clock buffer $name [[$inst getMaster] getName] -> $cell"
    replace_cell [get_cells $name] $master
  }
  if {$::eco_port_late > 0} {
    eco_port_late $::eco_port_late $::eco_port_late_steps
  }
  if {$::eco_port_early > 0} {
    eco_port_early $::eco_port_early $::eco_port_early_window $::eco_port_early_reach \
      $::eco_port_early_loads
  }
  eco_clock_budgets
  eco_port_window edited
  eco_report ports
}

# The stage's global routing takes the routing layers and adjustments of the
# level's route stage (FASTROUTE_TCL), which this step of ORFS does not read.
# Without them the R14 bank's full reroute met its guides with one short
# between u_sub1_high and its own pin's net (rdata[22], M4), which the
# router did not clear in 60 iterations nor after that net was routed again.
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# The late clock buffers' nets were made before the incremental route began,
# so it has no guides for them and would leave them unrouted (the R16 bank's
# first ECO stopped at the routed check below). Each gets a new net made
# inside the incremental route, which the router then routes.
if {$late_clock_buffers} {
  set late_nets {}
  foreach net [$block getNets] {
    if {[string match eco_late_clk_net_* [$net getName]]} {
      lappend late_nets $net
    }
  }
  foreach net $late_nets {
    set name [$net getName]
    set iterms [$net getITerms]
    set renewed [odb::dbNet_create $block ${name}_r]
    $renewed setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $renewed
    }
    odb::dbNet_destroy $net
  }
  puts "eco: [llength $late_nets] late clock nets made again inside the incremental route"
}

# The resizer estimates the nets that it changes from its parasitics source.
# With only the SPEF read it has none and falls back to wire load (EST-0027):
# in run R13 the bank's hold pass then saw no wire behind a BUFx2 that it put
# ahead of an input buffer, and setup on b_cmd_valid fell from -21.1 to
# -83.8 ps. The global-routing estimate is made the source and the SPEF read
# over it, so that untouched nets keep the extraction and changed nets get
# the estimate (on the R13 bank both reports then equal the extraction's).
# Nets made before the incremental route began (the late clock buffers')
# leave it without routes to estimate from (EST-0005); the placement
# estimate is the source then, which still is no wire load.
if {$late_clock_buffers} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
eco_read_spef $::env(OBJECTS_DIR)/eco_before.spef

# The hold buffers stay out of design and setup repair. Allowed there, the
# R12 bank's repair buffered a macro enable with two HB1xp67 at 206 and
# 213 ps, and setup fell from -86.5 to -233.3 ps.
set_dont_use [get_lib_cells */HB*]
log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$footprint -verbose
set setup_flags [expr {$::eco_setup_keep_buffers ? {-skip_buffer_removal} : {}}]
log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$footprint {*}$setup_flags -verbose
unset_dont_use [get_lib_cells */HB*]

# The input registers take hold from the share of 10 ps after the mean, and
# the 5% derates on about 300 ps of unshared tree cost another 30 ps. The
# input paths keep about 60 ps of setup slack at SS, where the smallest hold
# cell (HB1xp67) is slower than that, so the repair inserted nothing at all
# in run R13 (385 endpoints left). A second pass therefore repairs what the
# hold cells left with plain buffers, which come in smaller steps. The hold
# cells go first because a scan path 70 ps short takes one of them against
# four or five plain buffers.
# Reaching the cap stops hold repair with an error (RSZ-0060). The buffers in
# place stay, and the misses left over are reported below.
proc eco_repair_hold {setup_margin hold_margin buffer_percent footprint} {
  if {[catch {log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
        -max_buffer_percent $buffer_percent {*}$footprint -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "eco: hold repair stopped at the buffer cap"
  }
}
eco_repair_hold $setup_margin $hold_margin $buffer_percent $footprint
set_dont_use [get_lib_cells */HB*]
eco_repair_hold $setup_margin $hold_margin $buffer_percent $footprint
unset_dont_use [get_lib_cells */HB*]

# Both passes can stop with endpoints under the margin (RSZ-0064): on the R13
# tag the hold cells went in for one endpoint of 189 and the plain buffers for
# 117. What is left gets delay cells at the endpoint's own pin, one a round
# for each endpoint (insert_buffer -load_pins), where the endpoint's setup
# slack covers the cell's delay at SS with the setup margin: 100 ps for the
# hold cell and 25 ps for a BUFx2. A BUFx2 put at a scan chain head's SI pin
# of the R16 bank cost 23.7 and 36.1 ps of setup at SS for 11.3 and 17.5 ps
# of hold at FF (diagnostic session on its final database); where the cell
# leaves less setup than the margin it becomes the LVT flavour of its size.
# The R16 bank kept five chain heads at up to -7.4 ps of hold at FF in
# sign-off with 37 to 40 ps of setup, under the earlier bar of 50 ps.
# Taking a cell out again inside the incremental global route stopped the
# router (GRT-0013), so a cell is only put in where it fits.
proc eco_hold_pins {hold_margin setup_margin max_cells} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set hold_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
  set buf_cell  [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  set added 0
  for {set round 1} {$round <= 8 && $added < $max_cells} {incr round} {
    set endpoints [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                    -slack_max [expr {$hold_margin - 0.01}]] {
      set pin [get_property $path endpoint]
      dict set endpoints [get_full_name $pin] $pin
    }
    set round_added 0
    dict for {name pin} $endpoints {
      set hold  [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold_margin - $hold > 20 && $setup - 100 > $setup_margin} {
        set cell $hold_cell
      } elseif {$setup - 25 > $setup_margin} {
        set cell $buf_cell
      } else {
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set id [incr ::eco_hold_pin_id]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_$id -net_name eco_hold_net_$id
      # A cell that took the endpoint's setup under the margin goes to the
      # faster flavour of its size
      if {[get_property $pin slack_max] < $setup_margin} {
        set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
        set faster [string map {_75t_R _75t_L} [[$inst getMaster] getName]]
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$faster] 0]
        puts [format "eco: delay cell at %s to %s, setup %.1f ps" $name $faster [get_property $pin slack_max]]
      }
      incr round_added
      if {[incr added] >= $max_cells} {
        break
      }
    }
    puts "eco: hold round $round, [dict size $endpoints] endpoints under the margin, $round_added delay cells"
    if {!$round_added} {
      break
    }
  }
  return $added
}
set ::eco_hold_pin_id 0
eco_hold_pins $hold_margin $setup_margin [env_or SLC_ECO_HOLD_PIN_CELLS 600]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only new and resized cells may move: the others are locked around the
# legalizer and placed again after it
set locked {}
set added   0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} {
    incr added
  } elseif {[lindex [dict get $instances_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $instances_before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $removed removed"

set padding [env_or CELL_PAD_IN_SITES_DETAIL_PLACEMENT 0]
set_placement_padding -global -left $padding -right $padding
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Signal nets of two or more pins without a wire
proc unwired_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Nets on a new, resized or moved cell, and nets whose pins changed
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before $name] &&
      [dict get $instances_before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set rerouted $name $net
  }
}
puts "eco: [dict size $rerouted] nets touched"

# Nets that an earlier attempt of this stage found at a pin without an
# access point (DRT-1231, below) lose their wires with the touched nets
set strip_file $::env(RESULTS_DIR)/5_3_eco_strip_nets.txt
if {[file exists $strip_file]} {
  set file [open $strip_file]
  set stripped 0
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco.tcl: net $name of $strip_file is not in the design"
    }
    if {![$net isSpecial] && ![dict exists $rerouted $name]} {
      dict set rerouted $name $net
      incr stripped
    }
  }
  close $file
  puts "eco: $stripped nets of an earlier attempt's pins without access points routed again"
}

if {![dict size $rerouted]} {
  global_route -end_incremental
  eco_report after
  return
}

# A detailed router started afresh assigns tracks to every guide again and
# takes the kept wires of untouched nets for obstacles. In the ECO trial on
# the R11 bank it met 324,647 violations in its first pass with 1,750 touched
# nets stripped, on a database whose extraction had dropped every net's
# patch wires. A repair that touches at most SLC_ECO_KEEP_LIMIT nets keeps
# the wires of the others; a larger one reroutes every signal net.
set keep_limit [env_or SLC_ECO_KEEP_LIMIT 2000]
if {[dict size $rerouted] <= $keep_limit} {
  # The tree's nets were routed under its non-default rules (double spacing).
  # Checked again around the rerouted nets, their kept wires met the rails'
  # spacing of that rule: the R13 tag's reroute stayed at 1,584 violations for
  # 58 iterations, 1,275 of them M1 and M2 spacing between VDD or VSS and the
  # gated clock nets of the class logs, with gaps of 27 nm, legal at the
  # layers' own spacing. The rules guide new clock wiring only; the kept wires
  # keep their shape, and the clock nets that the ECO reroutes take the
  # layers' own rules.
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "eco: non-default rules taken off $ndr_nets nets"

  dict for {name net} $rerouted {
    destroy_wire $net
  }

  # Started on the guides of a routed database, the incremental router kept
  # working on congestion for as long as it was let run. It gets the flow's
  # 30 congestion iterations and leaves what remains to the detailed router.
  log_cmd global_route -end_incremental -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $reports/congestion_eco.rpt
} else {
  # With every wire going, the guides are made afresh. Guides from the
  # incremental router with congestion left over led the R12 bank's reroute
  # into shorts with macro blockages that 16 iterations did not clear.
  log_cmd global_route -end_incremental -congestion_iterations 30 -allow_congestion
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      destroy_wire $net
    }
  }
  log_cmd global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
    -congestion_report_file $reports/congestion_eco.rpt
}

set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend drt_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set drt_args $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend drt_args -drc_report_iter_step 5
}
set drt_args [concat -output_drc $reports/5_3_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log $drt_args]

# The router can stop on a pin of an untouched net whose kept wires reach it
# (DRT-1231, no access point). Such a stop leaves the router's own state
# behind in the session: in run R18 the tag's second route began at the 544
# violations where the first had stopped (net7824, the scan enable of the
# class logs, at u_grant.g_class[3].u_log.g_row[54].row_q[3]/SE, no cell
# near it moved), and every route after it, a reroute of every signal net
# from a fresh global route included, ended at 544 to 554. In a session of
# its own, the same database with that net's wires taken off routed without
# the stop (diagnostic session on the dumped database). A stop therefore
# adds the pin's net to $strip_file and ends the stage, which make runs
# again; the next attempt reroutes those nets with the touched ones.
proc eco_detailed_route {drt_args} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route {*}$drt_args} message]
  set drt_log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $drt_log]
  if {![llength $pins]} {
    error $message
  }
  set file [open $::env(RESULTS_DIR)/5_3_eco_strip_nets.txt a]
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      close $file
      error "eco.tcl: pin $pin without access point has no net"
    }
    puts $file [[$iterm getNet] getName]
    puts "eco: net [[$iterm getNet] getName] of pin $pin is routed again in the next attempt"
  }
  close $file
  error "eco.tcl: the router stopped at a pin without access point; the stage runs again (SLC_ECO_RETRY)"
}
eco_detailed_route $drt_args

# What the router leaves is first taken at its nets: the signal nets named in
# the violation report lose their wires and the route runs again, up to two
# rounds. The R14 bank's full reroute stayed at one short between a macro and
# its own pin's net (u_sub1_high, rdata[22], M4) for nine iterations.
proc eco_violation_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set file [open $report]
  foreach name [regexp -all -inline {net:(\S+)} [read $file]] {
    if {[string match net:* $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  close $file
  return $nets
}
proc eco_reroute_violations {drt_args report} {
  for {set round 1} {$round <= 2 && [drt::detailed_route_num_drvs] > 0} {incr round} {
    set nets [eco_violation_nets $report]
    puts "eco: [drt::detailed_route_num_drvs] violations left, [dict size $nets] nets routed again (round $round)"
    if {![dict size $nets]} {
      return
    }
    dict for {name net} $nets {
      destroy_wire $net
    }
    eco_detailed_route $drt_args
  }
}
eco_reroute_violations $drt_args $reports/5_3_eco_drc.rpt

# The reroute with kept wires can end on violations among the kept wires that
# the router does not clear: the R14 bank stayed at 67 (M2 shorts between port
# nets and new hold buffers along the north pin edge) for seven iterations.
# Every signal net is then routed again from a fresh global route, as the
# stage does for a larger repair.
if {[dict size $rerouted] <= $keep_limit && [drt::detailed_route_num_drvs] > 0} {
  puts "eco: the reroute with kept wires left [drt::detailed_route_num_drvs] violations; every signal net is routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      destroy_wire $net
    }
  }
  log_cmd global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
    -congestion_report_file $reports/congestion_eco_full.rpt
  eco_detailed_route $drt_args
  eco_reroute_violations $drt_args $reports/5_3_eco_drc.rpt
}

if {![env_or SKIP_ANTENNA_REPAIR_POST_DRT 0] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    log_cmd detailed_route {*}$drt_args
    incr antenna_rounds
  }
}
check_antennas -report_file $reports/eco_antennas.log

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "eco.tcl: detailed routing left $violations violations ($reports/5_3_eco_drc.rpt)"
}
if {![design_is_routed]} {
  error "eco.tcl: unrouted nets after the reroute"
}

}

# ----------------------------------------------------------------------------
# Threshold swaps on the extracted result
# ----------------------------------------------------------------------------

# The repair above judges the nets that it changes by estimates, and the
# reroute changes them again. In run R17 the bank's ECO left b_cmd_valid into
# u_read.cmd_valid_q at -13.0 ps of setup at SS in sign-off, behind a hold
# buffer (29.2 ps at SS) that the hold repair had put in with the setup
# margin met in its own view, and b_cmd_sub[0] at -1.6 ps of hold at FF. On
# the final database, a session of both corners with the budgets moved to
# each corner's reference register read both figures as sign-off did
# (diagnostic session with sign-off's parasitics).
#
# The rerouted database is therefore extracted (in a session of its own,
# since extraction drops the router's patch wires from the database it runs
# on), the SDC is read again with the budgets at each corner's reference,
# and what misses is closed by threshold swaps alone: the R, L and SL
# flavours of a cell have one layout but for the implant, so a swap needs no
# routing. A path short of setup takes the faster flavour of its slowest data
# cell, where the hold slack through that cell stays above its floor; a path
# short of hold takes the slower flavour of its slowest data cell, where the
# setup slack through it stays above its floor. Each round swaps at most one
# cell a path, for up to SLC_ECO_SWAP_ROUNDS rounds. The floors
# (SLC_ECO_SWAP_SETUP and SLC_ECO_SWAP_HOLD, 1 ps each) stand for the TT
# corner, which this session does not load; in the R16 bank and tag, hold at
# FF was the worst of the three corners on every port path that missed.
#
# On the final database of the R17 bank (diagnostic session with sign-off's
# parasitics) the swaps took setup at SS from -13.0 to -5.7 ps with two cells
# (hold5536 to LVT, input53 to SLVT) at floors of 2 and 3 ps.
proc eco_flavour {master step} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master match base vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $base[lindex $order $index]
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

# The data cells of a path with their delays, slowest first: the cells that
# drive an output pin along it, other than registers, clock gates and macros
proc eco_path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
          lappend cells [list [[$iterm getInst] getName] [expr {$arrival - $previous}] [get_full_name $pin]]
        }
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $cells]
}

proc eco_swap_round {side floor other_floor used} {
  upvar $used swapped
  set step      [expr {$side eq "max" ? 1 : -1}]
  set other     [expr {$side eq "max" ? "slack_min" : "slack_max"}]
  set made 0
  # The paths are read out before any swap: a swap updates the timing graph,
  # and a path found before it then crashes the session when expanded
  set paths {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max [expr {$floor - 0.01}]] {
    lappend paths [eco_path_cells $path]
  }
  foreach cells $paths {
    foreach cell $cells {
      lassign $cell name delay pin_name
      set pin [get_pins $pin_name]
      if {[dict exists $swapped $name]} {
        continue
      }
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      set flavour [eco_flavour $master $step]
      if {$flavour eq ""} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$flavour] 0]
      if {[get_property $pin $other] < $other_floor} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        continue
      }
      dict set swapped $name [list $master $flavour]
      incr made
      break
    }
  }
  return $made
}

proc eco_swap_close {setup_floor hold_floor rounds} {
  set swapped [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set setup [eco_swap_round max $setup_floor $hold_floor swapped]
    set hold  [eco_swap_round min $hold_floor $setup_floor swapped]
    puts "eco: swap round $round, $setup cells faster for setup, $hold slower for hold"
    if {!$setup && !$hold} {
      break
    }
  }
  dict for {name change} $swapped {
    puts "eco: swapped $name [lindex $change 0] -> [lindex $change 1]"
  }
  return [dict size $swapped]
}

set routed_odb  [file join $::env(OBJECTS_DIR) eco_routed.odb]
set routed_spef [file join $::env(OBJECTS_DIR) eco_routed.spef]
write_db $routed_odb
eco_extract $routed_odb $routed_spef 5_3_eco_extract_routed
source $::env(SLC_SCRIPT_DIR)/timing_restore.tcl
set_propagated_clock [all_clocks]
eco_read_spef $routed_spef
eco_corner_budgets $routed_odb $routed_spef
eco_report routed
eco_swap_close [env_or SLC_ECO_SWAP_SETUP 1] [env_or SLC_ECO_SWAP_HOLD 1] [env_or SLC_ECO_SWAP_ROUNDS 8]

# ----------------------------------------------------------------------------
# Second pass
# ----------------------------------------------------------------------------

# What the swaps leave needs cells or sizes, and so routing. In run R17 the
# bank's swaps left b_cmd_valid into u_read.cmd_valid_q at -5.7 ps of setup
# at SS, where input54 (BUFx3, SLVT) drives 26 fF of wire into an AND2 whose
# input slew is 78 ps: the first pass had read that path as met and not
# sized the buffer. A second pass repairs on the extraction of the rerouted
# database (estimates only for the nets that it changes itself), with the
# margins of SLC_ECO_PASS2_MARGIN (3 ps) for the reroute that follows,
# legalizes and reroutes what it changed, extracts again and swaps again.
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $instances $nets]
}

# New and resized cells are legalized with the others locked; the nets on
# new, resized or moved cells and the nets whose pins changed are returned
proc eco_legalize_touched {instances_before nets_before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name] &&
        [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name] &&
        [dict get $instances_before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  # The repair can take wires off nets whose cells and pins end as they
  # were: in run R22 the tag's second pass left 39 such nets without wire,
  # and neither list above held them
  set unwired [unwired_nets]
  puts "eco: [dict size $unwired] nets without wire after the second pass's repair"
  return [dict merge $touched $unwired]
}

if {[env_or SLC_ECO_PASS2 1] && !$::eco_keep_routing &&
    ([sta::endpoint_violation_count max] || [sta::endpoint_violation_count min])} {
  set margin [env_or SLC_ECO_PASS2_MARGIN 3]
  puts "eco: second pass on [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold misses"
  lassign [eco_snapshot] instances_before nets_before
  global_route -start_incremental
  # A net that the incremental router holds no route for stops the
  # global-routing estimate (EST-0005); the placement estimate serves then
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "eco: second pass estimates from placement ($message)"
    estimate_parasitics -placement
  }
  eco_read_spef $routed_spef
  set_dont_use [get_lib_cells */HB*]
  log_cmd repair_timing -setup -setup_margin $margin -repair_tns 100 {*}$footprint {*}$setup_flags -verbose
  unset_dont_use [get_lib_cells */HB*]
  eco_repair_hold $margin $margin $buffer_percent $footprint
  set_dont_use [get_lib_cells */HB*]
  eco_repair_hold $margin $margin $buffer_percent $footprint
  unset_dont_use [get_lib_cells */HB*]
  # A level may let the second pass put delay cells at endpoint pins as the
  # first pass does (::eco_pass2_hold_pins in its eco_clock.tcl, 0 unless
  # set): the R17 c tag's second hold repair left 55 of 65 hold misses, most
  # of them scan_in into class-log chain heads, which have the setup for a
  # delay cell at the pin
  if {$::eco_pass2_hold_pins} {
    eco_hold_pins $margin $margin [env_or SLC_ECO_HOLD_PIN_CELLS 600]
  }
  eco_report pass2
  set touched [eco_legalize_touched $instances_before $nets_before]
  puts "eco: second pass touched [dict size $touched] nets"
  dict for {name net} $touched {
    destroy_wire $net
  }
  log_cmd global_route -end_incremental -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $reports/congestion_eco_pass2.rpt
  if {[dict size $touched]} {
    eco_detailed_route $drt_args
    eco_reroute_violations $drt_args $reports/5_3_eco_drc.rpt
    set violations [drt::detailed_route_num_drvs]
    if {$violations > 0} {
      error "eco.tcl: the second pass's routing left $violations violations ($reports/5_3_eco_drc.rpt)"
    }
    if {![design_is_routed]} {
      error "eco.tcl: unrouted nets after the second pass's reroute"
    }
    check_antennas -report_file $reports/eco_antennas_pass2.log
    write_db $routed_odb
    eco_extract $routed_odb $routed_spef 5_3_eco_extract_pass2
    source $::env(SLC_SCRIPT_DIR)/timing_restore.tcl
    set_propagated_clock [all_clocks]
    eco_read_spef $routed_spef
    eco_corner_budgets $routed_odb $routed_spef
    eco_report routed2
    eco_swap_close [env_or SLC_ECO_SWAP_SETUP 1] [env_or SLC_ECO_SWAP_HOLD 1] [env_or SLC_ECO_SWAP_ROUNDS 8]
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {![design_is_routed -verbose]} {
  error "eco.tcl: unrouted nets at the end of the stage"
}

# The report after the swaps reads the extraction of the rerouted database,
# which the swaps leave valid
eco_report after
