# ============================================================================
# cts_pre.tcl
# Clock tree set-up: wire model and SRAM clock pins
# ============================================================================

# The platform models clock wires at 51 ohm/um; the tree is routed on the
# upper partition layers, so it is estimated with M5
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Their clock pins leave the tree here and are hung on
# the register tree afterwards (cts_post.tcl). The partitions at the top are
# blocks too, and stay on the tree, which balances them by their insertion
# delay.
set ::slc_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {![string match *clk [[$pin getMTerm] getName]]} {
      continue
    }
    if {[$pin getNet] eq "NULL"} {
      error "cts_pre.tcl: SRAM pin [$inst getName]/[[$pin getMTerm] getName] has no clock net"
    }
    lappend ::slc_sram_clock_pins [list [$inst getName] [[$pin getMTerm] getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "cts_pre: [llength $::slc_sram_clock_pins] SRAM clock pins taken off the tree"
