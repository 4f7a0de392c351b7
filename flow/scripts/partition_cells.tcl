# ============================================================================
# partition_cells.tcl
# Partition black boxes stripped of leaked parameters
# ============================================================================

# The front end carries generate loop variables of a black-boxed partition
# onto its instances as parameters, which the netlist reader rejects. The
# partitions take no parameters, so every one is removed.
foreach partition {slc_bank slc_tag} {
  set dump [tee -q -s result.string dump t:$partition]
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$partition
  }
}
