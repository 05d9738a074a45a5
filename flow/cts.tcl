source $::env(FLOW_DIR)/corners.tcl
read_stage $::env(IN_DIR)/placed.odb
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set out $::env(OUT_DIR)
set block [ord::get_db_block]

# PORT BUFFERS
# Sign-off wants a buffer on every port that switches. A port whose only
# load is a repair buffer from placement has none at its pin, and a scan
# chain whose first register stands far off then keeps its long wire right
# behind the port, with too little hold delay in shift (run 068). Such a
# port gets a buffer at its pin.
set unit [$block getDbUnitsPerMicron]
foreach port [all_inputs -no_clocks] {
  set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
  set buffered 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [regexp {^(input|port)[0-9]*$} [$inst getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found x y
    puts "input [get_full_name $port] gets a buffer at its pin"
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] -buffer_name port -net_name port
  }
}
detailed_placement

# MACRO CLOCK PINS
# The tree builder would give the register files a tree of their own,
# balanced by itself. Their clock pins come off the net here and go back on
# the register tree of their bank once it is built.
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
# Buffers only, so a macro pin fed from higher up keeps its polarity. Gates
# stay single because each region is defined by its one gate. The buffers
# are SLVT: with LVT the extracted insertion through the gates came to about
# 370 ps against the 350 ps budget.
set clock_buffers [lmap size {4 6f 8 12f 16f 24} {format BUFx%s_ASAP7_75t_SL $size}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL \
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
    set pins [concat $pins [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]]
    lassign [$iterm getAvgXY] found x y
  }
  lassign [$macro getLocation] macro_x
  set side [expr {$x > $macro_x ? 2.0 : -2.0}]
  insert_buffer -load_pins $pins -buffer_cell BUFx6f_ASAP7_75t_SL \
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
    insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name ${name}_root \
      -net_name ${name}_root
  }
}

# MCLK LATENCY
# In shift, sclk reaches all three roots, and the crossings, the packet port
# and the resets become paths of one clock. MCLK is delayed at its root to
# the mean register arrival of RCLK and TCLK, so that these paths see the
# skew of one tree and not the 150 ps between a short tree and two long ones.
proc mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

estimate_parasitics -placement
set target [expr {([mean_arrival rclk] + [mean_arrival tclk]) / 2}]
set mclk_root [[[$block findInst u_mclk_mux.u_mux] findITerm Y] getNet]
set delay_buffers 0
while {[mean_arrival mclk] < $target - 10 && $delay_buffers < 20} {
  insert_buffer -net [$mclk_root getName] -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name mclk_delay \
    -net_name mclk_delay
  estimate_parasitics -placement
  incr delay_buffers
}
puts [format "mclk: %d delay buffers, mean arrival %.1f ps against %.1f ps" $delay_buffers \
  [mean_arrival mclk] $target]
detailed_placement

# TRUNK RULE
# Every net from a clock pin through its root multiplexer to a regional
# gate's input takes double spacing, and the local gates stay in the leaf
# nets. Wider wires are not in the width tables of the kit's layers, and
# the router turns them back to the least width.
create_ndr -name trunk -spacing {M2:M7 *2}
set regional_gates {u_loop_gate u_corr_west_gate u_corr_east_gate u_control_gate u_tx_west_gate u_tx_east_gate}
set trunk_nets {}
foreach region $regional_gates {
  set inst [$block findInst $region.u_icg]
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![$net isSpecial]} {
    lappend trunk_nets [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[[$driver getMaster] getName] in $clock_buffers} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match *_mux.u_mux [$driver getName]]} {
      set net [[$driver findITerm A1] getNet]
    } else {
      break
    }
  }
}
foreach name [lsort -unique $trunk_nets] {
  assign_ndr -ndr trunk -net $name
}
puts "trunk nets with the double rule: [llength [lsort -unique $trunk_nets]]"

estimate_parasitics -placement
report_cts -out_file $out/cts.rpt
report_clock_latency > $out/tree_latency.rpt
report_cells $out/cells_tree.txt
write_db $out/tree.odb

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean arrival at the registers, which exists
# only now. Shift mode joins here, so that hold repair sees it too.
set ::clock_tree_built 1
read_modes {estimate_parasitics -placement}

# REPAIR
repair_design
repair_timing -setup
set cells_setup [llength [$block getInsts]]
report_cells $out/cells_repair.txt
unset_dont_use $::hold_cells
repair_timing -hold -hold_margin 10 {*}$::hold_repair_flags
set_dont_use $::hold_cells
puts "cells added by hold repair: [expr {[llength [$block getInsts]] - $cells_setup}]"
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# REPORTS
file delete $out/summary.txt
report_scenes $out summary.txt
report_clock_latency > $out/latency.rpt

report_cells $out/cells.txt
write_db $out/fte.odb
write_def $out/fte.def
