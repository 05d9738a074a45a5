set work $::env(WORK_DIR)
source $work/top_plan.tcl

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef $::env(SITE_LEF)
read_lef $::env(VIEW_LEF)
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster fte]
if {$master eq "NULL"} {
  error "the LEF holds no macro fte"
}
set shapes [open $work/abstract_shapes.txt w]
puts $shapes [list size [$master getWidth] [$master getHeight]]
foreach box [$master getObstructions] {
  puts $shapes [list obs [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $shapes [list pin [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $shapes

# ONE-INSTANCE TOP
read_verilog $work/top.v
link_design top
initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
make_tracks

# The block's own tracks, shifted to its origin, put its edge pins on
# track and make the free tracks counted over it the ones routed here.
# With the default tracks the router finds no way into the edge pins.
set block [ord::get_db_block]
foreach grid $track_grids {
  lassign $grid layer x_offset x_pitch y_offset y_pitch
  odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer $layer]]
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
place_inst -name u_fte -location $block_origin -status FIRM
set instance [$block findInst u_fte]
puts "u_fte at [$instance getLocation] [$instance getOrient]"

# CROSSING NETS
foreach crossing $crossing_nets {
  lassign $crossing name layer from to
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  foreach end {from to} direction {INPUT OUTPUT} {
    set term [odb::dbBTerm_create $net ${name}_$end]
    $term setIoType $direction
  }
  place_pin -pin_name ${name}_from -layer $layer -location $from -force_to_die_boundary
  place_pin -pin_name ${name}_to -layer $layer -location $to -force_to_die_boundary
}

# NETS TO EDGE PINS
foreach pin_net $pin_nets {
  lassign $pin_net name layer location pin
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  set term [odb::dbBTerm_create $net ${name}_top]
  $term setIoType INPUT
  place_pin -pin_name ${name}_top -layer $layer -location $location -force_to_die_boundary
  [$instance findITerm $pin] connect $net
}

# TOP SUPPLY GRID
# The straps carry the block's supply shapes out to the margins and join
# them by overlap. Their vias lie in the margins, where the chip's own grid
# lies, so no top via is put over the block.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set via [$tech findVia VIA89]
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  foreach strap [dict get $straps $supply] {
    lassign $strap layer x0 y0 x1 y1
    odb::dbSBox_create $wire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
  }
  foreach point [dict get $vias $supply] {
    lassign $point x y
    odb::dbSBox_create $wire $via $x $y STRIPE
  }
  set term [odb::dbBTerm_create $net $supply]
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  set pin [odb::dbBPin_create $term]
  lassign [dict get $supply_pins $supply] layer x0 y0 x1 y1
  odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}

# NEIGHBOURS
foreach blockage $blockages {
  lassign $blockage layer x0 y0 x1 y1
  set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  $obstruction setEffectiveWidth [[$tech findLayer $layer] getWidth]
}

# ROUTES
set_routing_layers -signal $routing_layers
global_route -verbose
detailed_route -output_drc $work/route_drc.rpt -verbose 1
drt::check_drc -output_file $work/check_drc.rpt
write_def $work/top.def

# SUPPLY
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -error_file $work/grid_$supply.rpt} message]} {
    puts "grid $supply: fail $message"
  } else {
    puts "grid $supply: pass"
  }
}
puts "abstract top done"
