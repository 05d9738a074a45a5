source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_stage $::env(IN_DIR)/fte.odb
read_modes {estimate_parasitics -placement}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set out $::env(OUT_DIR)

# GLOBAL ROUTE
# A quarter of each layer is kept back for pin access and vias, as in the
# placement stage.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose
read_modes {estimate_parasitics -global_routing}
file delete $out/groute_summary.txt
report_worst_slack -max >> $out/groute_summary.txt
report_worst_slack -min >> $out/groute_summary.txt

# REPAIR ON GLOBAL ROUTES
# Placement estimates read the long reset and broadcast nets far too short,
# so setup and hold are repaired again on the routes before they are fixed.
# The global routes read 8 to 49 ps below the detailed routes at 888 ps
# (runs 069 and 071), and buffers added for that gap cost cell area, so
# setup repair stops 20 ps short and the ECO stage's threshold swaps take
# the rest on the routed database (run 072).
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin -20
report_cells $out/cells_repair.txt
unset_dont_use $::hold_cells
repair_timing -hold -hold_margin 10 {*}$::hold_repair_flags
set_dont_use $::hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing

report_scenes $out groute_summary.txt
write_db $out/groute.odb

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt

report_cells $out/cells.txt
write_db $out/route.odb
write_def $out/route.def
