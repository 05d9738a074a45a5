set platform $::env(PLATFORM_DIR)
set work $::env(WORK_DIR)
set corner $::env(CORNER)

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
read_sdc $work/func_$corner.sdc
read_spef $::env(BLOCK_SPEF)
report_parasitic_annotation -report_unannotated > $work/annotation_$corner.txt
set_propagated_clock [all_clocks]

# PORT PATHS
set report [open $work/block_paths_$corner.rpt w]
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
    set path [lindex $paths 0]
    puts $report [list path $port $delay [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $report

# CLOCK ARRIVAL AT THE PORT REGISTERS
foreach {kind port} $::env(ARC_PORTS) {
  if {$kind eq "in"} {
    report_checks -from [get_ports $port] -path_delay min_max -format full_clock_expanded \
      >> $work/block_paths_$corner.full
  } else {
    report_checks -to [get_ports $port] -path_delay min_max -format full_clock_expanded \
      >> $work/block_paths_$corner.full
  }
}
puts "block session $corner done"
