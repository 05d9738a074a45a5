# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MACRO ROWS
# The register files stand in one row along the north edge. Its lower edge
# and the core's bound the M8 bands below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_low [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]
set macro_low $core_high
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_low [expr {min($macro_low, [[$inst getBBox] yMin] / double($dbu))}]
  }
}

# M8 BANDS
# M8 runs along the lane row, so the chip's own buses need it over the
# block. A pair of straps (VDD, VSS) stands on each slot of a 5.4 um grid
# over the register files, which draw two thirds of the current, and only
# on the south slot and the slot nearest the middle of the logic below
# them. M7 carries the current between the bands.
set m8_width 1.6
set m8_spacing 1.0
set m8_pitch 5.4
set m8_first 0.5
set m8_pair [expr {2 * $m8_width + $m8_spacing}]
set slots [expr {int(($core_high - $core_low - $m8_first - $m8_pair) / $m8_pitch) + 1}]
set middle [expr {($core_low + $macro_low) / 2.0}]
set middle_slot [expr {round(($middle - $core_low - $m8_first - $m8_pair / 2.0) / $m8_pitch)}]
set m8_slots [list 0 $middle_slot]
for {set slot 0} {$slot < $slots} {incr slot} {
  if {$core_low + $m8_first + $slot * $m8_pitch >= $macro_low} {
    lappend m8_slots $slot
  }
}
puts "M8 slots $m8_slots of $slots: register files from [format %.3f $macro_low] um"

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
# One stripe for each run of adjacent slots: single pairs drawn one by one
# near the north edge lost their VSS strap.
set runs {}
foreach slot $m8_slots {
  if {[llength $runs] && [lindex $runs end 0] + [lindex $runs end 1] == $slot} {
    lset runs end 1 [expr {[lindex $runs end 1] + 1}]
  } else {
    lappend runs [list $slot 1]
  }
}
foreach run $runs {
  lassign $run first count
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset [expr {$m8_first + $first * $m8_pitch}] -number_of_straps $count
}
# M6 OVER THE REGISTER FILES
# M6 pairs at half the core pitch cross the register file row, two more
# than the core grid puts there, so that the register files' current
# reaches the M7 pair at each macro pair's middle on short M6 paths. One of
# them falls on a core pair.
set m6_pitch [expr {[lindex [lsearch -inline -index 0 $straps M6] 3] / 2.0}]
set m6_offset [lindex [lsearch -inline -index 0 $straps M6] 4]
set m6_first [expr {int(ceil(($macro_low - $core_low - $m6_offset) / $m6_pitch))}]
set m6_count [expr {int(($core_high - 1.0 - $core_low - $m6_offset) / $m6_pitch) - $m6_first + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.128 -pitch $m6_pitch \
  -offset [expr {$m6_offset + $m6_first * $m6_pitch}] -number_of_straps $m6_count
puts "M6 pairs over the register files: $m6_count from slot $m6_first"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between the upper straps break the cut spacing
# rules, so their cut pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros take their supply on M4 rails across their width. Dense M5
# straps over each macro cross every rail and join the core M6 straps, which
# pass over the macros to the M7 pair above the middle of each macro pair.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE
foreach strap $macro_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The grid must reach every supply pin, the macros' M4 rails included.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
