source $::env(FLOW_DIR)/corners.tcl
read_stage $::env(IN_DIR)/placed.odb
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set out $::env(OUT_DIR)
set block [ord::get_db_block]

detailed_placement

# MACRO CLOCK PINS
# The tree builder would give the register files a tree of their own,
# balanced by itself. Their clock pins come off the net here and go back on
# after the tree, one buffer level above the registers of their bank.
proc nearest_register {macro net} {
  lassign [$macro getLocation] mx my
  set best ""
  set best_distance 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return $best
}

set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} continue
    set register [nearest_register $inst $net]
    lappend macro_pins [list $iterm [$register getInst] [[$register getMTerm] getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off: [llength $macro_pins]"

# CLOCK TREE
# Buffers only, so a macro pin moved up one level keeps its polarity. Gates
# stay single because each region is defined by its one gate.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 40 -no_inverters -no_gate_clones -apply_ndr none

# MACRO CLOCK PINS BACK
# Each register file gets a buffer of its own beside its clock pins, fed from
# the net two levels above its nearest register. Its pins then see the clock
# about one buffer delay before the registers, and the two pins' 50 fF stay
# off the upper nets of the tree.
proc upstream {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [[[$iterm getInst] getMaster] getName] in $::clock_buffers} {
        return [$input getNet]
      }
    }
  }
  return $net
}

set macro_buffers 0
foreach macro [lsort -unique [lmap entry $macro_pins {[lindex $entry 0] getInst}]] {
  set pins {}
  foreach entry $macro_pins {
    lassign $entry iterm register pin
    if {[$iterm getInst] ne $macro} continue
    set feed [upstream [upstream [[$register findITerm $pin] getNet]]]
    $iterm connect $feed
    lappend pins [get_full_name [get_pins -of_objects [get_cells [$macro getName]] \
      -filter "name == [[$iterm getMTerm] getName]"]]
    lassign [$iterm getAvgXY] found x y
  }
  lassign [$macro getLocation] macro_x
  set side [expr {$x > $macro_x ? 2.0 : -2.0}]
  insert_buffer -load_pins $pins -buffer_cell BUFx6f_ASAP7_75t_L \
    -location [list [expr {[ord::dbu_to_microns $x] + $side}] [ord::dbu_to_microns $y]] \
    -buffer_name macro_clock -net_name macro_clock
  incr macro_buffers
}
puts "register files on buffers of their own: $macro_buffers"
detailed_placement

# SMALL CLOCKS
# A clock with a handful of registers can be left with no tree at all.
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  set net [get_nets -of_objects $source]
  set root [$block findNet [get_full_name $net]]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      set root [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set buffered 0
  foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $clock_buffers} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set name [get_name $clock]
    puts "clock $name has no tree: one buffer added"
    insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${name}_root \
      -net_name ${name}_root
  }
}

# TRUNK RULE
# Every net from a root multiplexer to a gate input takes double width and
# spacing. The nets below the gates keep the default rule.
create_ndr -name trunk -width {M2:M7 *2} -spacing {M2:M7 *2}
set trunk_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lappend trunk_nets [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $clock_buffers} break
    set net [[$driver findITerm A] getNet]
  }
}
foreach name [lsort -unique $trunk_nets] {
  assign_ndr -ndr trunk -net $name
}
puts "trunk nets with the double rule: [llength [lsort -unique $trunk_nets]]"

estimate_parasitics -placement
report_cts -out_file $out/cts.rpt
report_clock_latency > $out/tree_latency.rpt
write_db $out/tree.odb

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean arrival at the registers, which exists
# only now. The scan enable is left free again so that shift paths get hold
# repair.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# REPAIR
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
puts "cells added by hold repair: [expr {[llength [$block getInsts]] - $cells_setup}]"
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# REPORTS
report_worst_slack -max > $out/summary.txt
report_worst_slack -min >> $out/summary.txt
report_tns -max >> $out/summary.txt
report_tns -min >> $out/summary.txt
report_design_area >> $out/summary.txt
foreach corner {ss ff} {
  report_checks -corner $corner -path_delay max -format full_clock_expanded > $out/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -format full_clock_expanded > $out/hold_$corner.rpt
}
report_clock_latency > $out/latency.rpt
report_clock_skew > $out/skew.rpt

write_db $out/fte.odb
write_def $out/fte.def
