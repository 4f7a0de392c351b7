# ============================================================================
# scan_func_proof.tcl
# Proof that no register of the slice captures a scan input in func mode
# ============================================================================

# The func mode of the top's constraints leaves out the setup from the scan
# inputs (a false path on one clock), on the ground that scan enable is held
# at 0 there. This script proves that ground on the final netlists of all
# levels, linked flat: with the mode's case analysis, every endpoint that a
# scan input of slc_top reaches through any arc is the SI pin of a scan flop
# whose SE pin is at the constant 0. Anything else that a scan input reaches
# (a D pin, an enable, a clock gate, an output port, or an SI pin whose SE
# is not constant 0) fails the proof, and so does a scan input that reaches
# nothing.
#
# Environment: as flat_load.tcl, and FLAT_REPORT for the report. The proof
# stands for FLAT_MODE=func; in shift, where scan enable is free, it must fail.

foreach name {FLAT_REPORT FLAT_PROJECT} {
  if {![info exists ::env($name)]} {
    error "scan_func_proof.tcl: $name is not set"
  }
}
source $::env(FLAT_PROJECT)/scripts/flat_load.tcl

set file [open $::env(FLAT_REPORT) w]
puts $file "scan input proof, mode $mode, netlists of $signoff"

set ports [get_ports -quiet {scan_in[*]}]
if {![llength $ports]} {
  close $file
  error "scan_func_proof.tcl: no scan_in port"
}

set proven 0
set failed 0
set empty 0
foreach port $ports {
  set port_name [get_full_name $port]
  set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs all]
  set port_proven 0
  foreach end $ends {
    set name [get_full_name $end]
    set reason ""
    if {[$end is_top_level_port]} {
      set reason "an output port"
    } else {
      set instance [$end instance]
      set lib_port [get_property $end lib_pin_name]
      set enable [get_pins -quiet "[get_full_name $instance]/SE"]
      if {$lib_port ne "SI"} {
        set reason "pin $lib_port of [get_property $instance ref_name]"
      } elseif {![llength $enable]} {
        set reason "an SI pin without an SE pin"
      } elseif {[sta::pin_sim_logic_value $enable] ne "0"} {
        set reason "SE at '[sta::pin_sim_logic_value $enable]'"
      }
    }
    if {$reason ne ""} {
      puts $file "FAIL $port_name reaches $name: $reason"
      incr failed
    } else {
      incr port_proven
    }
  }
  if {![llength $ends]} {
    puts $file "FAIL $port_name reaches no endpoint"
    incr empty
  }
  puts $file [format "%-14s %5d endpoints, %5d SI pins with SE at 0" $port_name [llength $ends] $port_proven]
  incr proven $port_proven
}

set verdict [expr {$failed || $empty ? "FAIL" : "PASS"}]
puts $file "SCAN FUNC PROOF $verdict: [llength $ports] scan inputs, $proven SI pins with SE at 0, $failed endpoints otherwise, $empty scan inputs reaching nothing"
close $file
puts "scan_func_proof: $verdict ($::env(FLAT_REPORT))"
if {$verdict ne "PASS"} {
  exit 1
}
