# ============================================================================
# abstract.tcl
# Placed partition abstract for the top level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc

set out_dir [file normalize $::env(WORK_HOME)/abstract]
file mkdir $out_dir
set level $::env(DESIGN_NAME)

# The model must not count the port driver into every arc
set_drive 0 [all_inputs]

estimate_parasitics -placement
write_timing_model -library_name ${level}_slow $out_dir/$level.lib

# Before the tree the clock net is one unbuffered net, and the model would
# carry its several nanoseconds as clock insertion. The insertion is zeroed,
# so that the top times the partitions with ideal clocks like itself.
set file [open $out_dir/$level.lib]
set lines [split [read $file] \n]
close $file
set in_tree_arc 0
set model {}
foreach line $lines {
  if {[regexp {timing_type : (min|max)_clock_tree_path} $line]} {
    set in_tree_arc 1
  } elseif {[regexp {timing_type :} $line]} {
    set in_tree_arc 0
  }
  if {$in_tree_arc} {
    regsub {values\("[^"]*"\)} $line {values("0")} line
  }
  lappend model $line
}
set file [open $out_dir/$level.lib w]
puts -nonewline $file [join $model \n]
close $file
write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
puts "abstract: $out_dir/$level.lef and $level.lib from the placed database"
