set platform $::env(PLATFORM_DIR)
set work $::env(WORK_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set tag ${mode}_$corner

# LIBRARIES
# As in the session that wrote the views: the sequential library first for
# its time unit, and the register file's typical view at every corner.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# ROUTED BLOCK
read_def $::env(BLOCK_DEF)
read_sdc $work/$tag.sdc
read_spef $::env(BLOCK_SPEF)
report_parasitic_annotation -report_unannotated > $work/annotation_$tag.txt
set_propagated_clock [all_clocks]

# PORT PATHS
set report [open $work/block_paths_$tag.rpt w]
foreach {kind port} $::env(ARC_PORTS) {
  foreach delay {max min} {
    if {$kind eq "in"} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $delay]
    } else {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $delay]
    }
    if {[llength $paths] == 0} {
      puts $report [list path $port $delay none]
      continue
    }
    # One path a group comes back, so the worst is picked over the groups.
    set path [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
    puts $report [list path $port $delay [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $report

# CLOCK ARRIVAL AT THE PORT REGISTERS
foreach {kind port} $::env(ARC_PORTS) {
  if {$kind eq "in"} {
    report_checks -from [get_ports $port] -path_delay min_max -format full_clock_expanded \
      >> $work/block_paths_$tag.full
  } else {
    report_checks -to [get_ports $port] -path_delay min_max -format full_clock_expanded \
      >> $work/block_paths_$tag.full
  }
}

# CLOCK INSERTION
# Earliest and latest rising arrival at the clock pins of the registers,
# macros left out as in the views' clock tree arcs.
set report [open $work/insertion_$tag.txt w]
foreach clock [all_clocks] {
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  puts $report [list insertion [get_name $clock] [llength $early] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
close $report

# OUTPUT PATHS THROUGH A MACRO
# The views take one derate for every output arc, which holds only if no
# output path passes a register file, whose derate is twice the block's.
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_32x46"] \
  -filter "direction == output"]
set paths [find_timing_paths -through $macro_pins -to [all_outputs] -unconstrained]
set report [open $work/macro_outputs_$tag.txt w]
puts $report "macro_pins [llength $macro_pins] paths [llength $paths]"
close $report
puts "block session $tag done"
