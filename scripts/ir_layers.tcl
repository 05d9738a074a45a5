# Drop by layer of a routed or placed layout, at the sign-off's instance
# power and with the register files' 1.2 mW added, fed on the M9 pins only.
set out $::env(OUT_DIR)
set extra_watts 0.0012

# LAYOUT
if {[string match *.odb $::env(LAYOUT)]} {
  read_db $::env(LAYOUT)
} else {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_32x46.lef
  read_def $::env(LAYOUT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# LOAD
set watts [dict create]
set table [open $::env(POWER)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  dict set watts $name $total
}
close $table
set load 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    continue
  }
  set power [dict get $watts $name]
  if {[[$inst getMaster] isBlock]} {
    set power [expr {$power + $extra_watts}]
  }
  set load [expr {$load + $power}]
  psm::set_inst_power $inst [sta::cmd_scene] $power
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# FEEDS
# The solver feeds a net over every pin shape, M8 included. Each pin shape
# becomes a plain strap, and one new pin holds the M9 shapes alone.
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set straps [odb::dbSWire_create $supply ROUTED]
  set feeds {}
  foreach port [$supply getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_create $straps $layer {*}$shape STRIPE
        if {[$layer getName] eq "M9"} {
          lappend feeds $shape
        }
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$supply getBTerms] 0]]
  foreach shape $feeds {
    odb::dbBox_create $pin [$tech findLayer M9] {*}$shape
  }
  $pin setPlacementStatus FIRM
}

# DROP BY LAYER
# The drop map is binned at 1 um; each layer's worst bin is reported.
set report [open $out/ir_layers.txt w]
puts $report [format "load %.2f mW" [expr {$load * 1000}]]
puts $report [format "%-4s %s" net "worst drop (mV) on M1 M2 M4 M5 M6 M7 M8 M9"]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/ir_$net.csv
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop GridX 1
  gui::set_heatmap IRDrop GridY 1
  set worst {}
  foreach layer {M1 M2 M4 M5 M6 M7 M8 M9} {
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $out/ir_${net}_$layer.csv
    set bins [open $out/ir_${net}_$layer.csv]
    gets $bins
    set most 0.0
    while {[gets $bins line] >= 0} {
      set most [expr {max($most, [lindex [split $line ,] end])}]
    }
    close $bins
    lappend worst [format %5.2f $most]
  }
  puts $report [format "%-4s %s" $net [join $worst " "]]
}
close $report
