# ============================================================================
# flat_load.tcl
# Flat slice netlists, constraints and parasitics
# ============================================================================

# Environment: FLAT_MODE (func or shift), FLAT_CORNER (SS or FF),
# FLAT_SIGNOFF (the sign-off output folder holding one folder a level),
# FLAT_PROJECT (the repository)
foreach name {FLAT_MODE FLAT_CORNER FLAT_SIGNOFF FLAT_PROJECT} {
  if {![info exists ::env($name)]} {
    error "flat_load.tcl: $name is not set"
  }
}
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set signoff $::env(FLAT_SIGNOFF)
set libs    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc required_file {path} {
  if {![file exists $path]} {
    error "flat_load.tcl: missing $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Cells, macros and netlists
# ----------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    if {![llength $found]} {
      error "flat_load.tcl: no $group $vt $corner library"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  read_liberty [required_file $libs/$macro.lib]
}
foreach level {slc_bank slc_tag slc_top} {
  read_verilog [required_file $signoff/$level/layout/final.v]
}
link_design slc_top

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(FLAT_PROJECT)/constraints/slc_top.sdc

# The SRAMs have a typical view only, so they get twice the cell derate, as
# in the partition constraints
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_256x34 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams

set partitions {u_tag slc_tag u_bank0 slc_bank u_bank1 slc_bank u_bank2 slc_bank u_bank3 slc_bank}
read_spef [required_file $signoff/slc_top/parasitics/$corner.spef]
foreach {instance level} $partitions {
  read_spef -path $instance [required_file $signoff/$level/parasitics/$corner.spef]
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# A pin's region is the partition instance that holds it, else top
proc region {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_tag|u_bank[0-3])/} $name -> instance]} {
    return $instance
  }
  return top
}
