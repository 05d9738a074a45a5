set work $::env(WORK_DIR)
set corner $::env(CORNER)

# ABSTRACT
# The pins are written out before linking, so that a view that fails to
# link still shows which pins it lacks.
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster fte]
if {$master eq "NULL"} {
  error "the LEF holds no macro fte"
}
set pins [open $work/lef_pins_$corner.txt w]
puts $pins "size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $pins [list pin [$mterm getName] [string tolower [$mterm getIoType]] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $pins

# TIMING VIEW
read_liberty $::env(VIEW_LIB)
set cells [get_lib_cells */fte]
if {[llength $cells] != 1} {
  error "the Liberty view holds [llength $cells] cells named fte"
}
set ports [open $work/lib_pins_$corner.txt w]
set iterator [[lindex $cells 0] liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      puts $ports [list port [get_name $member] [get_property $member direction]]
    }
    $members finish
  } else {
    puts $ports [list port [get_name $port] [get_property $port direction]]
  }
}
$iterator finish
close $ports

# ONE-INSTANCE TOP
read_verilog $work/chip.v
link_design chip
read_sdc $work/chip.sdc

# PORT ARCS
# The instance's setup, hold and output arcs, one worst path a port, first
# as the views give them and then with the block's on-chip variation derate
# on the instance's delay arcs.
proc report_arcs {file} {
  set report [open $file w]
  foreach {kind port} $::env(ARC_PORTS) {
    foreach delay {max min} {
      if {$kind eq "in"} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $delay]
      } else {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $delay]
      }
      if {[llength $paths] == 0} {
        puts $report [list arc $port $delay none]
        continue
      }
      set path [lindex $paths 0]
      puts $report [list arc $port $delay [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  close $report
}

report_arcs $work/view_arcs_$corner.rpt
set_timing_derate -early -cell_delay $::env(EARLY_DERATE) [get_cells u_fte]
set_timing_derate -late -cell_delay $::env(LATE_DERATE) [get_cells u_fte]
report_arcs $work/view_arcs_derated_$corner.rpt
puts "view session $corner done"
