proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "PATHS FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set def_file [need PATHS_DEF]
set spef_file [need PATHS_SPEF]
set sdc_file [need PATHS_SDC]
set corner [need PATHS_CORNER]
set report [need PATHS_REPORT]
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 5}]
set platform $::env(PLATFORM_DIR)

foreach file [list $def_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    puts "PATHS FAIL: cannot read $file"
    exit 1
  }
}

# LIBRARIES
# One corner a session. With two loaded, clock latencies mix the corners.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef

# PATHS_SEQ_DIR can name a folder with other copies of the sequential
# libraries, such as ones whose clock-gate arcs have no when condition.
set seq_dir $platform/lib/NLDM
if {[info exists ::env(PATHS_SEQ_DIR)] && $::env(PATHS_SEQ_DIR) ne ""} {
  set seq_dir $::env(PATHS_SEQ_DIR)
}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set dir [expr {$group eq "SEQ" ? $seq_dir : "$platform/lib/NLDM"}]
    set files [lsort [glob -nocomplain $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    if {[llength $files] == 0} {
      puts "PATHS FAIL: no $group $vt $corner library in $dir"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# LAYOUT AND PARASITICS
read_def $def_file
read_spef $spef_file

# CONSTRAINTS
# The port budgets count from the mean clock arrival of the built tree. The
# SDC's set_load is timed wrongly until the parasitics are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# REPORTS
# The summary lists the worst paths of all groups, then the endpoints within
# 5 and 10 ps of the worst, then the worst path from and to a register file.
set macros [get_cells -filter "ref_name == fakeregfile_32x46" *]
if {[llength $macros] == 0} {
  puts "PATHS FAIL: no register file in $def_file"
  exit 1
}

# PATHS_THROUGH can name cells, such as the gates of an ECO, whose worst
# paths are reported as well.
set patch {}
if {[info exists ::env(PATHS_THROUGH)] && $::env(PATHS_THROUGH) ne ""} {
  set patch [get_pins -quiet -of_objects [get_cells -quiet $::env(PATHS_THROUGH)] -filter "direction == output"]
  if {[llength $patch] == 0} {
    puts "PATHS FAIL: no cell output matches $::env(PATHS_THROUGH)"
    exit 1
  }
}

proc line {path} {
  format "%9.2f %s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

foreach {side name} {max setup min hold} {
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 2 > $report.$name.rpt
  set paths [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "PATHS FAIL: no $name path in [file tail $report]"
    exit 1
  }
  set worst [get_property [lindex $paths 0] slack]
  set summary [open $report.$name.txt w]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    puts $summary [line $path]
  }
  foreach band {5 10} {
    set near [find_timing_paths -path_delay $side -slack_max [expr {$worst + $band}] \
      -group_path_count 100000 -endpoint_path_count 1]
    puts $summary [format "endpoints within %d ps of the worst: %d" $band [llength $near]]
  }
  foreach {direction option} {from -from to -to} {
    set path [find_timing_paths -path_delay $side $option $macros -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path] > 0} {
      puts $summary "worst $direction a register file: [line [lindex $path 0]]"
      report_checks -path_delay $side $option $macros -format full_clock_expanded \
        -fields {input_pin slew cap fanout} -digits 2 > $report.$name.macro_$direction.rpt
    } else {
      puts $summary "worst $direction a register file: none"
    }
  }
  if {[llength $patch] > 0} {
    set path [find_timing_paths -path_delay $side -through $patch -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path] == 0} {
      puts "PATHS FAIL: no $name path through $::env(PATHS_THROUGH)"
      exit 1
    }
    puts $summary "worst through $::env(PATHS_THROUGH): [line [lindex $path 0]]"
    report_checks -path_delay $side -through $patch -format full_clock_expanded \
      -fields {input_pin slew cap fanout} -digits 2 > $report.$name.through.rpt
  }
  close $summary
  puts [format "%s %s: worst slack %.2f ps" [file tail $report] $name $worst]
}
