proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLASSES FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set def_file [need CLASSES_DEF]
set spef_file [need CLASSES_SPEF]
set corner [need CLASSES_CORNER]
set out_file [need CLASSES_OUT]
set slack_max [expr {[info exists ::env(CLASSES_SLACK)] ? $::env(CLASSES_SLACK) : 0}]
set platform $::env(PLATFORM_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    if {[llength $files] == 0} {
      puts "CLASSES FAIL: no $group $vt $corner library"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# LAYOUT AND CONSTRAINTS
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

# ENDPOINTS
# One line for each endpoint under the slack bound: its worst path's cells,
# the delay in cells and in wires, the cells' delay by threshold voltage,
# and the clock arrivals at both ends.
set paths [find_timing_paths -path_delay max -slack_max [expr {$slack_max * 1.0}] \
  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set out [open $out_file w]
set rows {}
puts $out [join {slack group start end cells cell_ps wire_ps slvt_ps lvt_ps rvt_ps launch_ps capture_ps} \t]
foreach path $paths {
  set points [get_property $path points]
  set cells 0
  set cell_ps 0.0
  set wire_ps 0.0
  array set by_vt {SL 0.0 L 0.0 R 0.0}
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delta [expr {$arrival - [lindex $previous 1]}]
      set same_cell [expr {![get_property $pin is_port] && ![get_property [lindex $previous 0] is_port] && \
        [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects [lindex $previous 0]]]}]
      if {$same_cell} {
        incr cells
        set cell_ps [expr {$cell_ps + $delta}]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
          set by_vt($vt) [expr {$by_vt($vt) + $delta}]
        }
      } else {
        set wire_ps [expr {$wire_ps + $delta}]
      }
    }
    set previous [list $pin $arrival]
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set launch [get_property [lindex $points 0] arrival]
  set capture [get_property $path endpoint_clock_pin]
  lappend rows [list [format %.1f [get_property $path slack]] [get_name [get_property $path endpoint_clock]] \
    $start $end $cells [format %.1f $cell_ps] [format %.1f $wire_ps] [format %.1f $by_vt(SL)] \
    [format %.1f $by_vt(L)] [format %.1f $by_vt(R)] [format %.1f $launch]] \
    [expr {$capture in {"" NULL} ? "" : [get_full_name $capture]}]
}

# A new path search frees the paths above, so the capture arrivals are read
# afterwards, each as the launch arrival of a path from that clock pin.
foreach {row capture} $rows {
  set capture_ps ""
  if {$capture ne ""} {
    set from_capture [find_timing_paths -from [get_pins $capture] -path_delay max]
    if {[llength $from_capture] > 0} {
      set capture_ps [format %.1f [get_property [lindex [get_property [lindex $from_capture 0] points] 0] arrival]]
    }
  }
  puts $out [join [concat $row [list $capture_ps]] \t]
}
close $out
puts "classes: [llength $paths] endpoints under $slack_max ps"
