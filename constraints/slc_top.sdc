# ============================================================================
# slc_top.sdc
# Slice top level constraints, func and shift modes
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
  error "slc_top.sdc: unknown mode $mode"
}

# Stop on any name that matches nothing
proc required {kind patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [get_$kind -quiet $pattern]
    if {![llength $matched]} {
      error "slc_top.sdc: $kind $pattern matches nothing"
    }
    lappend found {*}$matched
  }
  return $found
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set mesh_period [expr {$mode eq "shift" ? 10000 : 1000}]
set reg_period  10000
create_clock -name mesh_clk -period $mesh_period [required ports mesh_clk]
create_clock -name reg_clk  -period $reg_period  [required ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode is static in each mode, and so is scan enable in func. In shift
# the enable stays free, so that its nets to the partitions and to every
# scan flop and clock gate are timed at the shift clock.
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

# ----------------------------------------------------------------------------
# Boundary electrical
# ----------------------------------------------------------------------------

# Timing views for the level above are written without the driver, which
# the model would otherwise count into every arc
if {![info exists ::env(SLC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 5  [all_outputs]
set_load 10 [required ports {rp_ack rp_rdata[*]}]

# ----------------------------------------------------------------------------
# Mesh interfaces on mesh_clk
# ----------------------------------------------------------------------------

set mesh_inputs [required ports {
  req_in_valid  req_in_flit[*]  req_out_credit
  rsp_in_valid  rsp_in_flit[*]  rsp_out_credit
  dat_in_valid  dat_in_flit[*]  dat_out_credit
}]
set mesh_outputs [required ports {
  req_out_valid req_out_flit[*] req_in_credit
  rsp_out_valid rsp_out_flit[*] rsp_in_credit
  dat_out_valid dat_out_flit[*] dat_in_credit
}]

# The mesh stop abuts the slice, so each side of a mesh port gets 400 ps
set mesh_outside [at_mean_arrival mesh_clk]
set_input_delay  {*}$mesh_outside -max 400 $mesh_inputs
set_input_delay  {*}$mesh_outside -min 0   $mesh_inputs
set_output_delay {*}$mesh_outside -max 400 $mesh_outputs
set_output_delay {*}$mesh_outside -min 0   $mesh_outputs

# ----------------------------------------------------------------------------
# Register port on reg_clk
# ----------------------------------------------------------------------------

set reg_inputs  [required ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set reg_outputs [required ports {rp_ack rp_rdata[*]}]

set reg_outside [at_mean_arrival reg_clk]
set_input_delay  {*}$reg_outside -max 4500 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 4500 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Chains 0 to 41 shift on mesh_clk, chain 42 on reg_clk
set mesh_scan_in  {}
set mesh_scan_out {}
for {set chain 0} {$chain < 42} {incr chain} {
  lappend mesh_scan_in  "scan_in\[$chain\]"
  lappend mesh_scan_out "scan_out\[$chain\]"
}
set mesh_test_inputs [required ports [concat scan_en test_mode $mesh_scan_in]]
set mesh_test_outputs [required ports $mesh_scan_out]
set reg_test_inputs  [required ports {scan_in[42]}]
set reg_test_outputs [required ports {scan_out[42]}]

set_input_delay  {*}$mesh_outside -max 400  $mesh_test_inputs
set_input_delay  {*}$mesh_outside -min 0    $mesh_test_inputs
set_output_delay {*}$mesh_outside -max 400  $mesh_test_outputs
set_output_delay {*}$mesh_outside -min 0    $mesh_test_outputs
set_input_delay  {*}$reg_outside  -max 4500 $reg_test_inputs
set_input_delay  {*}$reg_outside  -min 0    $reg_test_inputs
set_output_delay {*}$reg_outside  -max 4500 $reg_test_outputs
set_output_delay {*}$reg_outside  -min 0    $reg_test_outputs

# Scan enable is held at 0 in func, so every scan flop selects its D input
# and no register of the slice captures a scan input: the setup from the
# scan inputs is false in func. The shift mode times it at the shift clock,
# and the hold from them stays timed in both modes. The proof is
# scripts/scan_func_proof.tcl (make scan-func-proof): under this mode's case
# analysis every endpoint that a scan input reaches is the scan input of a
# scan flop whose scan enable is at 0 or of a partition whose scan enable
# is at 0. Timed at 1 GHz, the scan inputs behind the hold cells that their
# hold takes in shift missed setup by up to 113.0 ps at SS (run T13 b).
if {$mode eq "func"} {
  set_false_path -setup -from [required ports [concat $mesh_scan_in {scan_in[42]}]]
}

# ----------------------------------------------------------------------------
# Crossings between reg_clk and mesh_clk
# ----------------------------------------------------------------------------

# The register bridge passes a level request and a level acknowledge through
# two-flop synchronizers, and its address and data are held stable while the
# request is up. Bound the crossing wires to one mesh period so that the held
# fields settle before the synchronized request samples them, and drop hold
# because the clocks are asynchronous.
#
# Toward reg_clk the bound starts at the mesh_clk registers, the bridge's
# request and its register read data. The mesh_clk test input scan_en also
# reaches reg_clk flops (the scan enable of chain 42) but is no crossing of
# the bridge: the tester changes it between shift and capture, and in shift
# it drives mesh_clk and reg_clk at the one 10 ns shift period (the
# architecture's mode table calls the clocks asynchronous in func only), so
# that path is timed there at one shift period against reg_clk. Counted from
# the clock alone, the bound had charged the enable with the mesh port's
# 400 ps and the reference register's clock (0.72 ns at SS) against 1 ns,
# which no net can meet (-394.8 ps at SS in shift, run T13 b). In func the
# enable is held at 0 and no mesh_clk port reaches a reg_clk register.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks mesh_clk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock mesh_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks mesh_clk]
set_false_path -hold -from [get_clocks mesh_clk] -to [get_clocks reg_clk]

# The resets assert asynchronously into the reset synchronizers (and straight
# through in test mode). Bound their wires to one mesh period and drop hold,
# because assertion has no clock to hold against.
set reset_ports [concat [required ports mesh_rst_n] [required ports reg_rst_n]]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Flow mode
# ----------------------------------------------------------------------------

# The flow leaves scan enable and test mode free so that its hold repair
# sees the shift paths as well. Their nets to the four banks are 500 um long
# and meet setup only at the shift clock, which the shift mode times, so the
# flow times them for hold only on mesh_clk. Scan enable also reaches the
# reg_clk flops of chain 42, a path that shift times at its 10 ns period
# (above). The flow bounds it to one func period instead, so that its repair
# keeps that branch short (-478 ps on the T7 layout, whose flow had left it
# untimed).
if {$mode eq "flow"} {
  set_input_delay {*}$mesh_outside -max 0 [required ports {scan_en test_mode}]
  set_false_path -setup -from [required ports test_mode]
  set_false_path -setup -from [required ports scan_en] -to [get_clocks mesh_clk]
  set_max_delay 1000 -from [required ports scan_en] -to [get_clocks reg_clk]

  # Sign-off holds clock pins to 60 ps at TT, and a leaf of the data-in
  # register ended at 60.3 ps (run T7), so the flow's clock nets are
  # repaired to 70 ps at SS, about 55 ps at TT
  set_max_transition 70 -clock_path [all_clocks]

  # The partitions' receiver shares assume a pin driven like a BUFx2 over a
  # short wire. Flat timing of run T7 found 438 ps in the tag behind
  # t_done, from slow edges at its pins, and sign-off of run T13 b found 18
  # pins over the 320 ps of the Liberty at SS, up to 354 ps behind a BUFx5
  # over 170 um, where the placement estimate had read under the flow's
  # 256 ps. Once the tree is built the flow therefore repairs every net to
  # 200 ps at SS, 160 ps with the flow's slew margin. A limit on the data
  # paths of the clocks (set_max_transition -data_path) is reported by the
  # timer but not repaired by repair_design: on the placed T13 b top it found
  # 45 nets to repair against 1,590 with the design's limit. Read by the
  # timing-driven placer, a limit inflated the placement by 15% more and
  # global placement diverged (GPL-0305), so placement goes without it.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_max_transition 200 [current_design]
  }

  # The scan inputs and the partitions' scan pins carry data only while
  # scan enable is high, which happens only in shift, and the shift mode
  # times them at the 10 ns shift clock; the func mode leaves their setup
  # out as well (below). At the func period of the flow they failed by
  # 58.2 ps into u_bank3 (run T8), and by 218.5 ps into the head of chain
  # 41 when timed (trial U1 of run T14), whose repair would add repeaters
  # to the chains' 500 um wires for no gain.
  set_false_path -setup -from [required ports $mesh_scan_in]
  set_false_path -setup -through [required pins {u_bank*/scan_in[*] u_tag/scan_in[*]}]

  # The tag's t_mrsp and t_mreq outputs into the top's output entries met
  # hold at FF with the flow's 15 ps margin at global routing and missed it
  # by 17.3 ps in sign-off (run T13 b), 32 ps apart; their capture clock
  # runs through about 380 ps of tree and delay chain that the launch does
  # not share. A margin of 35 ps on every path took 6,047 hold cells at the
  # tree and still stopped at the buffer cap (trial U1 of run T14). The flow
  # therefore reads the tag's clock to output 31 ps earlier at FF than
  # sign-off does (early derate 0.80 against 0.95 on its 206 ps), which adds
  # that much hold margin on the tag's outputs alone; setup and sign-off keep
  # the 5% derates.
  set_timing_derate -early 0.80 -cell_delay [required cells u_tag]
}
