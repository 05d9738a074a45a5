source $::env(FLOW_DIR)/common.tcl
read_stage $::env(IN_DIR)/placed.odb
estimate_parasitics -placement
set out $::env(OUT_DIR)

# WHOLE DESIGN
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/placed_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/placed_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/placed_design_rules.txt
check_setup -verbose > $out/placed_check_setup.txt

# LOOP SELECT CYCLE
# History to tap select, and tap select to decision, with the clock paths
# of launch and capture and the pessimism removed.
set history [get_cells u_rx_history.*]
set selects [get_cells g_rx_tap*]
set canceler [get_cells u_rx_canceler.*]
report_checks -from $history -to $selects -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/placed_loop_select.txt
report_checks -from $selects -to $canceler -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/placed_loop_decision.txt

# SUMMARY
proc ns_value {text} {
  return [format %.1f $text]
}
set block [ord::get_db_block]
set cells 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } else {
    incr cells
    set area [expr {$area + $size}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]

set summary [open $out/placed_summary.txt w]
puts $summary "placed: die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um, core [format %.0f $core_area] um2"
puts $summary "cells $cells (taps included), cell area [format %.0f $area] um2, macros [format %.0f $macro_area] um2"
puts $summary "utilization [format %.1f [expr {100.0 * ($area + $macro_area) / $core_area}]] %"
puts $summary "setup WNS [ns_value [worst_slack -max]] ps, TNS [ns_value [total_negative_slack -max]] ps (SS, func, ideal clocks)"
puts $summary "hold WNS [ns_value [worst_slack -min]] ps, TNS [ns_value [total_negative_slack -min]] ps"
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  puts $summary [format "  worst of its group %7.1f ps at %s: %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint_clock]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
foreach {name report} {select placed_loop_select.txt decision placed_loop_decision.txt} {
  set path [find_timing_paths -path_delay max -from [expr {$name eq "select" ? $history : $selects}] \
    -to [expr {$name eq "select" ? $selects : $canceler}]]
  if {[llength $path]} {
    puts $summary "  loop $name cycle worst [ns_value [get_property [lindex $path 0] slack]] ps"
  }
}
close $summary
