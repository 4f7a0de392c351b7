# ============================================================================
# vt_limits.tcl
# Dont-use cells ahead of placed timing repair
# ============================================================================

# The floorplan stage resizes cells without reading DONT_USE_CELLS itself
set_dont_use $::env(DONT_USE_CELLS)

# RVT stays on flops, clock gates and ties; the logic moves to LVT
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_R$} $master_name -> base]} {
    continue
  }
  if {[regexp {^(DFF|SDF|ICG|TIE|TAPCELL)} $base]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "vt_limits: $swapped logic cells moved from RVT to LVT"
