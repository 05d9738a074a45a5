source $::env(FLOW_DIR)/common.tcl
read_db $::env(IN_DIR)/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# The kit's scan flop has QN only, like the flop it replaces, so D, CLK and
# QN keep their nets. Synchronizer first stages stay plain flops and off the
# chains, and the reset synchronizers have no scan twin.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|\.)stage1(\$|\[|$)} $name]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# The new flops need their supply pins joined.
global_connect

set report [open $::env(OUT_DIR)/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "kept off the chains [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
puts "scan swap: $swapped flops, [llength $kept] synchronizer first stages kept"

report_cells $::env(OUT_DIR)/cells.txt
write_db $::env(OUT_DIR)/scan.odb
write_def $::env(OUT_DIR)/scan.def
