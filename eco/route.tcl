source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_stage $::env(IN_DIR)/fte.odb
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set out $::env(OUT_DIR)
set block [ord::get_db_block]

# CHANGED NETS
set changed [dict create]
set list [open $::env(IN_DIR)/changed_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco: the changed net $name still has a wire"
  }
  dict set changed $name $net
}
close $list

# HELD WIRES
# The detailed router moves any wire near a new pin that it needs room
# for. Every other net with a wire within reach of a changed net's pins is
# held as a special net for the route: its shapes are copied into special
# wires and its own wire is detached, then put back afterwards.
set reach [ord::microns_to_dbu 10]
set xs {}
set ys {}
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set wx1 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
set wx2 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
set wy1 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
set wy2 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set near 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape xMax] >= $wx1 && [$shape xMin] <= $wx2 && [$shape yMax] >= $wy1 && [$shape yMin] <= $wy2} {
      set near 1
      break
    }
  }
  if {!$near} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
puts "eco: [expr {[llength $held] / 2}] nets held around [dict size $changed] changed nets"

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# HELD WIRES BACK
foreach {net wire} $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} {
    error "eco: the changed net $name was left without a wire"
  }
}
check_antennas -report_file $out/antenna.rpt

report_cells $out/cells.txt
write_db $out/route.odb
write_def $out/route.def
