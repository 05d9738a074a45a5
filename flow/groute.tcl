source $::env(FLOW_DIR)/common.tcl
read_stage $::env(IN_DIR)/placed.odb
set out $::env(OUT_DIR)

# GLOBAL ROUTE
# A quarter of each layer's tracks is kept back for the detailed router's
# pin access and vias, as the kit's own flow does.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
write_guides $out/route.guide

# TRACKS AT THE MIDDLE CUT
# For each lengthwise layer: the tracks that cross the middle of the core,
# and those of them that the supply straps and rails hold.
set block [ord::get_db_block]
set core [$block getCoreArea]
set cut [expr {([$core xMin] + [$core xMax]) / 2}]
set tracks [open $out/cut_tracks.txt w]
puts $tracks "# layer tracks held cut_x_um"
foreach name {M2 M4 M6} {
  set layer [[$block getTech] findLayer $name]
  set grid [$block findTrackGrid $layer]
  set pitch [$layer getPitch]
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {[$box xMin] > $cut || [$box xMax] < $cut} continue
        lappend held [list [expr {[$box yMin] - $pitch / 2}] [expr {[$box yMax] + $pitch / 2}]]
      }
    }
  }
  set total 0
  set blocked 0
  foreach y [$grid getGridY] {
    if {$y < [$core yMin] || $y > [$core yMax]} continue
    incr total
    foreach span $held {
      if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
        incr blocked
        break
      }
    }
  }
  puts $tracks "$name $total $blocked [ord::dbu_to_microns $cut]"
}
close $tracks

write_db $out/groute.odb
write_def $out/groute.def
