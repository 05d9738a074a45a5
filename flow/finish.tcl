source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_stage $::env(IN_DIR)/route.odb
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set out $::env(OUT_DIR)
set block [ord::get_db_block]

# FILL
# Plain fillers only. Decap cells carry metal that can come too close to
# wires that are already routed.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
drt::check_drc -output_file $out/drc.rpt
set report [open $out/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
report_cells $out/cells.txt
write_db $out/fte.odb
write_def $out/fte.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/fte.v

# PARASITICS
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $out/fte.spef
read_modes "read_spef $out/fte.spef"

# REPORTS
set wire 0
foreach net [$block getNets] {
  set routed [$net getWire]
  if {$routed ne "NULL" && ![$net isSpecial]} {
    incr wire [$routed getLength]
  }
}
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict set hold_cells [$inst getName] 1
  }
}
set macro_hold {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    while {1} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![dict exists $hold_cells [$driver getName]]} break
      dict set macro_hold [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
}
set summary [open $out/summary.txt w]
puts $summary [format "wire length %.0f um" [ord::dbu_to_microns $wire]]
puts $summary "router markers $markers"
puts $summary "hold buffers [dict size $hold_cells], [dict size $macro_hold] of them ahead of macro inputs"
close $summary
report_scenes $out summary.txt
report_clock_latency > $out/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
