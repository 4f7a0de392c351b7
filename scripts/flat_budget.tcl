# ============================================================================
# flat_budget.tcl
# Crossing budget shares measured on the flat slice
# ============================================================================

foreach name {FLAT_REPORT FLAT_PROJECT} {
  if {![info exists ::env($name)]} {
    error "flat_budget.tcl: $name is not set"
  }
}
source $::env(FLAT_PROJECT)/scripts/flat_load.tcl

if {![dict exists {SS setup FF hold} $corner]} {
  error "flat_budget.tcl: no check for corner $corner"
}
set check [dict get {SS setup FF hold} $corner]
set side  [dict get {setup max hold min} $check]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# The first pattern that matches a port takes it, so a bus with a row of its
# own stands ahead of the pattern for the rest of its family
set port_groups {
  slc_bank {
    b_cmd_* b_din_data b_din_be b_din_* b_inj_* b_dout_data b_dout_*
    b_done_* b_err_* b_gap_req b_slot_free mesh_srst_n scan_en scan_in scan_out
  }
  slc_tag {
    t_cmd_* t_steer_* t_done_* t_dout_credit t_err_* t_gap_req t_inj_*
    t_req_* t_rsp_* t_mreq_* t_mrsp_* t_cfg_* t_init_done t_log_overflow
    mesh_srst_n scan_en scan_in scan_out
  }
}
set untimed_ports {mesh_clk test_mode}

# {pattern {direction {pins}}} of one instance, every port placed exactly once
proc group_ports {instance level} {
  set patterns [dict get $::port_groups $level]
  set groups {}
  foreach pin [get_pins $instance/*] {
    set port [regsub {\[[0-9]+\]$} [$pin port_name] {}]
    if {$port in $::untimed_ports} {
      continue
    }
    set taken 0
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set direction [get_property $pin direction]
        set pins {}
        if {[dict exists $groups $pattern $direction]} {
          set pins [dict get $groups $pattern $direction]
        }
        dict set groups $pattern $direction [lappend pins $pin]
        set taken 1
        break
      }
    }
    if {!$taken} {
      error "flat_budget.tcl: port $port of $instance is in no group"
    }
  }
  foreach pattern $patterns {
    if {![dict exists $groups $pattern]} {
      error "flat_budget.tcl: group $pattern matches no port of $instance"
    }
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Connectivity through the hierarchy
# ----------------------------------------------------------------------------

proc leaf_pins {pin} {
  set found {}
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_leaf] || [$other is_top_level_port]} {
      lappend found $other
    }
  }
  $others finish
  return $found
}

# The top's buffers and inverters pass a crossing on, anything else ends it
proc is_repeater {pin} {
  if {[region $pin] ne "top" || [$pin is_top_level_port]} {
    return 0
  }
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc cell_pins {pin direction} {
  return [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == $direction"]
}

# Input pins where a driver's signal leaves the top's repeaters, other than
# the sender's own loads on its port net
proc far_loads {driver} {
  set found {}
  set sender [region $driver]
  foreach pin [leaf_pins $driver] {
    if {![$pin is_load] || ($sender ne "top" && [region $pin] eq $sender)} {
      continue
    }
    if {[is_repeater $pin]} {
      foreach output [cell_pins $pin output] {
        lappend found {*}[far_loads $output]
      }
    } else {
      lappend found $pin
    }
  }
  return $found
}

# The output pin that feeds a load once the top's repeaters are passed
proc far_driver {load} {
  foreach pin [leaf_pins $load] {
    if {[$pin is_driver]} {
      if {![$pin is_top_level_port] && [is_repeater $pin]} {
        return [far_driver [lindex [cell_pins $pin input] 0]]
      }
      return $pin
    }
  }
  error "flat_budget.tcl: no driver for [get_full_name $load]"
}

# The partition's own leaf pins at one port bit: its driver for an output,
# its loads for an input
proc inner_pins {port direction instance} {
  set found {}
  foreach pin [leaf_pins $port] {
    if {[region $pin] ne $instance} {
      continue
    }
    if {($direction eq "output" && [$pin is_driver]) || ($direction eq "input" && [$pin is_load])} {
      lappend found $pin
    }
  }
  return $found
}

# Earliest arrival at a pin, or nothing for a pin that no clock reaches
proc early_arrival {pin} {
  set times {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set time [get_property $pin $property]
    if {![string is double -strict $time]} {
      error "flat_budget.tcl: $property of [get_full_name $pin] reads $time"
    }
    if {abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {}
  }
  return [tcl::mathfunc::min {*}$times]
}

proc least {values} {
  if {![llength $values]} {
    return none
  }
  return [format %.1f [tcl::mathfunc::min {*}$values]]
}

# The least of {ps pin} pairs, as ps and pin
proc least_pair {pairs} {
  if {![llength $pairs]} {
    return {none none}
  }
  lassign [lindex [lsort -real -index 0 $pairs] 0] time pin
  return [list [format %.1f $time] $pin]
}

# ----------------------------------------------------------------------------
# Mean clock arrival of each region
# ----------------------------------------------------------------------------

# The partition constraints measure against the mean over their registers
# without the macros, so the flat means leave the macros out as well
set macro_cells {fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64}
set latencies [::clock_arrival::latencies $macro_cells]
if {![dict exists $latencies mesh_clk]} {
  error "flat_budget.tcl: mesh_clk reaches no register"
}
set arrivals {}
dict for {pin corners} [dict get $latencies mesh_clk] {
  dict for {name seconds} $corners {
    dict lappend arrivals [region $pin] [sta::time_sta_ui $seconds]
  }
}
set mean {}
foreach key {top u_tag u_bank0 u_bank1 u_bank2 u_bank3} {
  if {![dict exists $arrivals $key]} {
    error "flat_budget.tcl: no mesh_clk register in $key"
  }
  set values [dict get $arrivals $key]
  dict set mean $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "flat_budget: %-8s mean mesh_clk arrival %.1f ps over %d registers" $key \
    [dict get $mean $key] [llength $values]]
}

# ----------------------------------------------------------------------------
# Worst path of a group and its shares
# ----------------------------------------------------------------------------

# Shares of one path: sender from its mean clock to the last cell output in
# the sender, top to the first cell input in the receiver, receiver from
# there to register D with setup or hold time and the capture clock against
# the receiver's mean. A top register starts or ends the top share itself.
# The remainder is the uncertainty less the CRPR credit. Setup slack is then
# edge - sender - top - receiver + clock - remainder, and hold slack is
# sender + top - receiver - clock - remainder - edge.
proc path_shares {path} {
  set points [get_property $path points]
  set launch  [region [get_property $path startpoint]]
  set capture [region [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]

  # A delay bound such as the reset's in test mode replaces the clock check,
  # so its path is reported without shares
  if {[$path is_path_delay]} {
    return [list [get_property $path slack] $start $end $launch $capture {*}[lrepeat 5 bound]]
  }
  set regions {}
  set times {}
  foreach point $points {
    lappend regions [region [get_property $point pin]]
    lappend times [get_property $point arrival]
  }
  set exit [lsearch -not -exact $regions $launch]
  set entry [expr {[llength $regions] - [lsearch -not -exact [lreverse $regions] $capture]}]
  if {$exit < 1 || $entry >= [llength $regions] || $entry < $exit} {
    error "flat_budget.tcl: path $start to $end never crosses a partition pin"
  }

  set launch_mean  [dict get $::mean $launch]
  set capture_mean [dict get $::mean $capture]
  set data    [lindex $times end]
  set latency [sta::time_sta_ui [$path target_clk_delay]]
  set edge [expr {$::check eq "setup" ? [get_property [get_property $path endpoint_clock] period] : 0}]
  set margin  [sta::time_sta_ui [$path margin]]
  set required [sta::time_sta_ui [$path data_required_time]]
  set out [expr {$launch eq "top" ? $launch_mean : [lindex $times [expr {$exit - 1}]]}]
  set in  [expr {$capture eq "top" ? $data : [lindex $times $entry]}]

  set sender [expr {$out - $launch_mean}]
  set top    [expr {$in - $out}]
  set clock  [expr {$capture_mean - $launch_mean}]
  if {$::check eq "setup"} {
    set receiver [expr {$data - $in + $margin + $capture_mean - $latency}]
    set rest [expr {$edge + $latency - $margin - $required}]
    set total [expr {$edge - $sender - $top - $receiver + $clock - $rest}]
  } else {
    set receiver [expr {$margin + $latency - $capture_mean - ($data - $in)}]
    set rest [expr {$required - $edge - $latency - $margin}]
    set total [expr {$sender + $top - $receiver - $clock - $rest - $edge}]
  }
  set slack [get_property $path slack]
  if {$rest < -100 || $rest > 100} {
    error "flat_budget.tcl: path to $end leaves $rest ps beyond its shares, so it is no\
      single-cycle crossing"
  }
  if {abs($total - $slack) > 0.05} {
    error "flat_budget.tcl: shares add up to $total ps against a slack of $slack ps"
  }
  return [list $slack $start $end $launch $capture \
    [expr {$launch eq "top" ? "top" : [format %.1f $sender]}] \
    [format %.1f $top] [format %.1f $receiver] [format %.1f $clock] [format %.1f $rest]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set columns {mode corner check instance group direction bits slack startpoint endpoint
  from to sender top receiver clock remainder least_sender least_top least_top_pin least_at_pin}
set rows {}
foreach {instance level} $partitions {
  dict for {pattern directions} [group_ports $instance $level] {
    dict for {direction ports} $directions {
      set inner {}
      set least_sender {}
      set least_top {}
      set least_at_pin {}
      foreach port $ports {
        set pins [inner_pins $port $direction $instance]
        lappend inner {*}$pins
        if {$check ne "hold"} {
          continue
        }
        foreach pin $pins {
          set near [early_arrival $pin]
          if {$near eq ""} {
            continue
          }
          if {$direction eq "output"} {
            lappend least_sender [expr {$near - [dict get $mean $instance]}]
            foreach load [far_loads $pin] {
              set far [early_arrival $load]
              if {$far ne ""} {
                lappend least_top [list [expr {$far - $near}] [get_full_name $load]]
              }
            }
          } else {
            lappend least_at_pin [expr {$near - [dict get $mean $instance]}]
            set driver [far_driver $pin]
            set source [early_arrival $driver]
            if {$source ne ""} {
              lappend least_top [list [expr {$near - $source}] [get_full_name $driver]]
            }
          }
        }
      }
      if {![llength $inner]} {
        error "flat_budget.tcl: $pattern $direction of $instance has no leaf pin inside"
      }

      set paths [find_timing_paths -path_delay $side -through $inner -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        set shares [path_shares [lindex $paths 0]]
        set slack [format %.1f [lindex $shares 0]]
        set shares [lrange $shares 1 end]
      } else {
        set slack none
        set shares [lrepeat 9 none]
      }
      if {$check eq "setup"} {
        set extra {- - - -}
      } else {
        set extra [list [least $least_sender] {*}[least_pair $least_top] [least $least_at_pin]]
      }
      lappend rows [list $mode $corner $check $instance $pattern [dict get {input in output out} $direction] \
        [llength $ports] $slack {*}$shares {*}$extra]
    }
  }
}

# Write the table whole or not at all, so that a failed run leaves no table
set partial $::env(FLAT_REPORT).partial
set file [open $partial w]
puts $file [join $columns ,]
foreach row $rows {
  puts $file [join $row ,]
}
close $file
file rename -force $partial $::env(FLAT_REPORT)
puts "flat_budget: $::env(FLAT_REPORT), [llength $rows] groups"
