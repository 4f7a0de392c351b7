# ============================================================================
# slc_tag.sdc
# Tag pipeline partition constraints, func and shift modes
# ============================================================================

# Mode from sign-off or from the flow, func by default. The flow runs in
# mode flow: the func clocks with scan enable and test mode left free, so
# that its hold repair sees the shift paths as well.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SLC_MODE)]} {
  set mode $::env(SLC_MODE)
}
if {$mode ni {func shift flow}} {
  error "slc_tag.sdc: unknown mode $mode"
}

# Stop on any name that matches nothing
proc required {kind patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [get_$kind -quiet $pattern]
    if {![llength $matched]} {
      error "slc_tag.sdc: $kind $pattern matches nothing"
    }
    lappend found {*}$matched
  }
  return $found
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name mesh_clk -period $period [required ports mesh_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode is static in each mode, and so is scan enable in func. In shift
# the enable stays free, so that its nets to every scan flop and clock gate
# are timed at the shift clock (capture cycles included).
if {$mode ne "flow"} {
  set test_value [expr {$mode eq "func" ? 0 : 1}]
  set_case_analysis $test_value [required ports test_mode]
}
if {$mode eq "func"} {
  set_case_analysis 0 [required ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register file macros have a typical view only, so they get twice the cell derate
set sram_cells [concat [required lib_cells */fakeram7_256x34] [required lib_cells */fakeregfile_64x64]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Boundary electrical
# ----------------------------------------------------------------------------

set inputs      [all_inputs]
set data_inputs [all_inputs -no_clocks]
set outputs     [all_outputs]

# Timing views for the level above are written without the driver, which
# the model would otherwise count into every arc
if {![info exists ::env(SLC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R $inputs
}
set_load 5 $outputs

# ----------------------------------------------------------------------------
# Partition crossings on mesh_clk
# ----------------------------------------------------------------------------

# A crossing gets 150 ps in the sender, 560 ps in the top and 200 ps in the
# receiver, with 90 ps kept for uncertainty and unshared clock branches. The
# bank uncertainty falls inside its own share, so the 90 ps stays whole.
set receiver_share 200
set sender_share   150
set input_delay  [expr {$period - $receiver_share}]
set output_delay [expr {$period - $sender_share}]

# Hold across a crossing (specification section 12.4). Flat timing of run
# T13 b at FF, with the partitions of run R17, gives the earliest data at the
# tag's pins 41.3 ps after the tag's mean clock arrival (t_done), so an input
# may change 30 ps after the mean, with 11 ps of margin. Run T7 gave the
# earliest tag output, t_err, 14.4 ps after the tag mean, so an output may
# change from the mean on. The top's registers take the rest of the hold from
# their own repair.
set input_hold  30
set output_hold 0

set outside [at_mean_arrival mesh_clk]
set_input_delay  {*}$outside -max $input_delay  $data_inputs
set_input_delay  {*}$outside -min $input_hold   $data_inputs
set_output_delay {*}$outside -max $output_delay $outputs
set_output_delay {*}$outside -min [expr {-$output_hold}] $outputs

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The enable fans out to every scan flop and clock gate of the partition, so
# in shift it gets 1 ns of the 10 ns period inside the partition, and the
# top and the tester share the rest
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max [expr {$period - 1000}] [required ports scan_en]
}

# The flow leaves scan enable and test mode free so that its hold repair sees
# the shift paths as well, and gives them the whole func period
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [required ports {scan_en test_mode}]
}
