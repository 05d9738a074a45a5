set work $::env(WORK_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set tag ${mode}_$corner

# ABSTRACT
# The pins are written out before linking, so that a view that fails to
# link still shows which pins it lacks.
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster fte]
if {$master eq "NULL"} {
  error "the LEF holds no macro fte"
}
set pins [open $work/lef_pins_$tag.txt w]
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
set ports [open $work/lib_pins_$tag.txt w]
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
read_sdc $work/chip_$mode.sdc

# PORT ARCS
# The instance's setup, hold and output arcs, one worst path a port, with
# nothing set on the instance: the views hold the block's derate.
set report [open $work/view_arcs_$tag.rpt w]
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
    # One path a group comes back, so the worst is picked over the groups.
    set path [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
    puts $report [list arc $port $delay [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $report

# ARCS BETWEEN PORTS
# Every path from an input port to an output port through the instance,
# whether or not the top constrains it.
set report [open $work/view_through_$tag.rpt w]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -unconstrained \
                -group_path_count 1000 -endpoint_path_count 1000] {
  puts $report [list through [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $report

# CHIP EXCEPTIONS
# The timed paths from mrst_n to pkt_in_ready before and after the chip's
# exceptions are read.
set before [llength [find_timing_paths -from [get_ports mrst_n] -to [get_ports pkt_in_ready]]]
read_sdc $::env(INSTANCE_SDC)
set after [llength [find_timing_paths -from [get_ports mrst_n] -to [get_ports pkt_in_ready]]]
set instances [llength [get_cells -hierarchical -filter "ref_name == fte"]]
set report [open $work/instance_sdc_$tag.txt w]
puts $report "instances $instances before $before after $after"
close $report
puts "view session $tag done"
