source $::env(FLOW_DIR)/common.tcl
read_stage $::env(IN_DIR)/placed.odb
estimate_parasitics -placement
set out $::env(OUT_DIR)

# RESISTANCES
# The technology LEF states none. Sheet values follow from the kit's RC
# table times each layer's least width, and M8 and M9 take M7's.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# POWER
# Inputs toggle once in five cycles; the clock tree is not built yet. Each
# macro takes the 1.2 mW of the plan in place of its Liberty figure.
set_power_activity -input -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0012
  }
}
report_power > $out/ir_power.txt

# FEEDS
# The chip feeds the block on its M9 pins alone, but the solver feeds a net
# over every pin shape, M8 included. Each pin shape becomes a plain strap,
# and one new pin holds the M9 shapes.
set block [ord::get_db_block]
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

# DROP
foreach net {VDD VSS} {
  with_output_to_variable text {
    analyze_power_grid -net $net -source_type FULL -voltage_file $out/ir_$net.csv
  }
  set report [open $out/ir_$net.txt w]
  puts $report $text
  close $report
}
