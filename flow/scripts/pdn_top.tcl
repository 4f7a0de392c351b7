# ============================================================================
# pdn_top.tcl
# Slice top power grid, rails to the M8 and M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# Offsets are to the centre of the first strap, which is VSS. The M8 pitch is
# 50/9 um, so that every bump row of either net (VDD at y = 25 + 50k, VSS at
# y = 50k) lies on an M8 strap of its own net. The M9 straps cover the bump
# feed points (VDD at x = 33.2 + 50k and 258.2, VSS at x = 55 + 50k). They
# are kept to 3.8 um because pdngen drops the north arm's VDD strap at
# x = 258.9 when it comes within the 1.0 um wide-metal spacing of the notch.
define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6  -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4   -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.7   -spacing 1.077 -pitch 5.556 -offset 5.286
add_pdn_stripe -grid core -layer M9 -width 3.8   -spacing 1.0   -pitch 12.5  -offset 4.1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default cut arrays break the via spacing rules from M6 upwards
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partition grids
# ----------------------------------------------------------------------------

# A partition's current enters the top at the middle of its M5 supply pins,
# and an M5 pin of 3.9 ohm per um drops 9 mV per um at the 2.4 mA that each
# bank pin carries. Each partition therefore gets a band of M6 straps across
# the middle of its pins, found from the pin shapes for any orientation. A
# VSS strap lies on the middle itself, since the VSS bump rows are the
# farther ones from the partitions' middles (18 um, against 7 um for VDD).
# Over a partition M7 is doubled to a 2.7 um pitch, half a pitch from the
# core straps, because the top's signals use almost no M7 there. The halo is
# zero because a 1 um halo kept the core M5 straps off the first rail above
# each partition, which then reached the grid only along M1 and M2 (run T7).
set band_straps 4
set band_width  0.544
set band_space  0.096
set band_pitch  [expr {2 * ($band_width + $band_space)}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box     [$inst getBBox]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  set centres {}
  foreach term {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $term] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M5"} {
          continue
        }
        set centre [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
        lappend centres [expr {$flipped ? [$box yMax] - $centre : [$box yMin] + $centre}]
      }
    }
  }
  if {![llength $centres]} {
    error "pdn_top.tcl: [$inst getName] has no M5 supply pin"
  }
  set middle [expr {[tcl::mathop::+ {*}$centres] / double([llength $centres]) / $dbu}]
  set offset [expr {$middle - [$box yMin] / double($dbu) - $band_straps * $band_pitch / 2}]

  set grid partition_[$inst getName]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [$inst getName] -halo {0 0 0 0} \
    -starts_with GROUND
  add_pdn_stripe -grid $grid -layer M6 -width $band_width -spacing $band_space -pitch $band_pitch \
    -offset $offset -number_of_straps $band_straps

  # The wide-strap rule puts two bar cuts on each crossing, and the drop
  # analysis counts a bar as a single cut, so single cuts are arrayed instead
  add_pdn_connect -grid $grid -layers {M5 M6} -cut_pitch {0.07 0.08} -dont_use_vias {M6_M5widePWR1p152}

  set column [expr {fmod(5.4 - fmod([$box xMin] / double($dbu), 5.4), 5.4)}]
  if {$column < 1.0} {
    set column [expr {$column + 5.4}]
  }
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset $column
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
}
