# ============================================================================
# utilization.tcl
# Standard cell utilization of the free core area
# ============================================================================

# Utilization is the standard cell area over the core area that macros, their
# halos and hard keep-outs leave free. The rows left after row cutting are
# that free area, less the placement keep-outs on them. The floorplan database holds the scan-inserted netlist, the
# placed one adds repair buffers.
set start_limit  55.0
set placed_limit 68.0

set stage [expr {[info exists ::env(SLC_STAGE)] ? $::env(SLC_STAGE) : "start"}]
set databases {start 2_floorplan.odb placed 3_6_place_repair_timing.odb}
if {![dict exists $databases $stage]} {
  error "utilization.tcl: unknown stage $stage"
}
set limit [expr {$stage eq "start" ? $start_limit : $placed_limit}]

if {[ord::get_db_block] eq "NULL"} {
  set database [expr {[info exists ::env(SLC_DB)] ? $::env(SLC_DB) : "$::env(RESULTS_DIR)/[dict get $databases $stage]"}]
  if {![file exists $database]} {
    error "utilization.tcl: no database $database"
  }
  read_db $database
} else {
  set database "loaded database"
}

proc utilization_figures {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area_unit [expr {double($dbu) * $dbu}]

  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $area_unit}]
    incr cells
  }

  set free_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {[$box dx] * double([$box dy])}]
    foreach blockage [$block getBlockages] {
      set keep_out [$blockage getBBox]
      set overlap_x [expr {min([$box xMax], [$keep_out xMax]) - max([$box xMin], [$keep_out xMin])}]
      set overlap_y [expr {min([$box yMax], [$keep_out yMax]) - max([$box yMin], [$keep_out yMin])}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set area [expr {$area - $overlap_x * double($overlap_y)}]
      }
    }
    set free_area [expr {$free_area + $area / $area_unit}]
  }
  if {$free_area <= 0} {
    error "utilization.tcl: no free row area"
  }
  return [list $cells $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]
}

lassign [utilization_figures] cells cell_area free_area utilization
puts [format "utilization: %s, %s" $stage $database]
puts [format "  %-22s %10d" "standard cells" $cells]
puts [format "  %-22s %10.1f um2" "cell area" $cell_area]
puts [format "  %-22s %10.1f um2" "free core area" $free_area]
puts [format "  %-22s %10.1f %%  (limit %.0f %%)" "utilization" $utilization $limit]
if {$utilization > $limit} {
  error "utilization.tcl: FAIL, [format %.1f $utilization] % is over $limit %"
}
puts "utilization: PASS"
