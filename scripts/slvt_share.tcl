# ============================================================================
# slvt_share.tcl
# SLVT share of the standard cells of a level
# ============================================================================

set limit_percent 28.0

if {[ord::get_db_block] eq "NULL"} {
  set database [expr {[info exists ::env(SLC_DB)] ? $::env(SLC_DB) : "$::env(RESULTS_DIR)/3_6_place_repair_timing.odb"}]
  if {![file exists $database]} {
    error "slvt_share.tcl: no database $database"
  }
  read_db $database
}

# Taps and fillers are physical only and do not count
set counts {R 0 L 0 SL 0}
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    incr other
  }
}
if {$other} {
  error "slvt_share.tcl: $other standard cells of no known threshold voltage"
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "slvt_share.tcl: no standard cells"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: RVT %d, LVT %d, SLVT %d of %d cells" \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $total]
puts [format "slvt_share: SLVT %.1f %% (limit %.0f %%)" $share $limit_percent]
if {$share > $limit_percent} {
  error "slvt_share.tcl: FAIL, SLVT share [format %.1f $share] % is over $limit_percent %"
}
puts "slvt_share: PASS"
