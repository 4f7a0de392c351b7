# ============================================================================
# scan_swap.tcl
# Plain flip-flops replaced by SDFH scan flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: port scan_en has no net"
}

# SDFH has the same QN output as DFFHQN, so only SI and SE are new. The
# reset synchronizer flops keep their asynchronous reset and stay unscanned.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    lappend kept "[$inst getName] ($master_name)"
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops replaced by SDFH, [llength $kept] kept"
foreach name $kept {
  if {![regexp {DFFASRHQN} $name]} {
    error "scan_swap.tcl: flop without a scan twin: $name"
  }
  puts "scan_swap: kept $name"
}
