source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(NETLIST)
link_design fte

# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACROS
# Banks go west to east in name order, so bank b takes slot b.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != [llength $macro_slots]} {
  error "[llength $macros] macros for [llength $macro_slots] slots"
}
foreach name $macros slot $macro_slots {
  lassign $slot x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ROWS AND TAPS
# The halo cuts the rows round each macro, which keeps cells off its pin
# edge and its south edge.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/pdn.tcl

report_cells $::env(OUT_DIR)/cells.txt
write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
