set judged_clocks {rclk tclk}
set root_muxes {rclk u_rclk_mux.u_mux tclk u_tclk_mux.u_mux}
set gate_cells {ICG*}
set regional_gates {u_loop_gate u_corr_west_gate u_corr_east_gate u_control_gate u_tx_west_gate u_tx_east_gate}
set macro_cells {fakeregfile*}

proc fail {message} {
  puts "TRUNK FAIL: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# INPUTS
set corner [need CHECK_CORNER]
set def_file [need CHECK_DEF]
set sdc_file [need CHECK_SDC]
set spef_file [need CHECK_SPEF]
set out_file [need CHECK_OUT]
set platform $::env(FLOW_HOME)/platforms/asap7

if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
foreach file [list $def_file $sdc_file $spef_file] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}

# LIBRARIES
# One corner a session. With both loaded, a gate's clock pin can take the
# slow corner's arrival at the fast one. Where the kit has two issues of a
# library the older is taken, as in the flow.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef

foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    if {[llength $files] == 0} {
      fail "no $corner library for $group $vt"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# DESIGN AND PARASITICS
if {[catch {read_def $def_file} message]} {
  fail "read_def: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "$def_file holds no design"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "read_sdc: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef_file} message]} {
  fail "read_spef: $message"
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[llength $line] == 1} {
    dict set unannotated $line 1
  }
}

set out [open $out_file w]
puts $out "corner $corner"
puts $out "def $def_file"
puts $out "spef $spef_file"
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  puts $out "layer $name width [$layer getWidth] spacing [$layer getSpacing]"
}

# CLOCK NETWORK
proc is_buffer {cell} {
  set master [get_property $cell ref_name]
  set library_cell [get_lib_cells -quiet */$master]
  if {$library_cell eq ""} {
    return 0
  }
  return [get_property $library_cell is_buffer]
}

proc is_gate {cell} {
  foreach pattern $::gate_cells {
    if {[string match $pattern [get_property $cell ref_name]]} {
      return 1
    }
  }
  return 0
}

# The gates of the plan are known by their wrapper instance, because a local
# gate below a tap also reaches the root mux through buffers alone.
proc is_regional {name} {
  expr {[lindex [split $name .] 0] in $::regional_gates}
}

proc driver_of {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return $drivers
}

proc location {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name in the layout"
  }
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc arrival_ps {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no arrival at [get_full_name $pin]"
  }
  return [expr {$value * [sta::unit_scale time] / 1e-12}]
}

# Gates of the plan, their clock and the trunk nets from the root mux
# output to each gate input, walked back through the trunk buffers.
foreach {clock mux} $root_muxes {
  set cell [get_cells -quiet $mux]
  if {$cell eq ""} {
    fail "no root mux $mux for $clock"
  }
  set mux_output($clock) [get_pins $mux/Y]
  set mux_net($clock) [get_full_name [get_nets -of_objects $mux_output($clock)]]
  set trunk($clock) [list $mux_net($clock)]
  set gates_of($clock) {}
}
set local_candidates {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $cell]

  # MCLK has no trunk, so its gates are not judged here.
  set judged 0
  foreach clock [get_property [get_pins $name/CLK] clocks] {
    if {[get_name $clock] in $judged_clocks} {
      set judged 1
    }
  }
  if {!$judged} continue

  if {![is_regional $name]} {
    lappend local_candidates $name
    continue
  }
  set walked {}
  set net [get_nets -quiet -of_objects [get_pins $name/CLK]]
  set owner ""
  for {set depth 0} {$depth < 30 && $net ne ""} {incr depth} {
    set net_name [get_full_name $net]
    lappend walked $net_name
    foreach {clock mux} $root_muxes {
      if {$net_name eq $mux_net($clock)} {
        set owner $clock
      }
    }
    if {$owner ne ""} break
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [get_cells -of_objects $driver]]} break
    set net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $driver] \
      -filter "direction == input"]]
  }
  if {$owner eq ""} {
    puts $out "loose_gate $name"
    continue
  }
  lappend gates_of($owner) $name
  set gate_clock($name) $owner
  foreach net_name $walked {
    if {[lsearch -exact $trunk($owner) $net_name] < 0} {
      lappend trunk($owner) $net_name
    }
  }
}

# Taps: every load on a trunk net that leads neither on along the trunk
# nor into a gate of the plan feeds ungated registers. A local gate right on
# the trunk is a tap of its own.
foreach clock $judged_clocks {
  set taps($clock) {}
  foreach net_name $trunk($clock) {
    set trunk_net($net_name) $clock
  }
  foreach gate $gates_of($clock) {
    set region_clock($gate) $clock
  }
}
foreach clock $judged_clocks {
  foreach net_name $trunk($clock) {
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[is_gate $cell] && [is_regional [get_full_name $cell]]} continue
      if {[is_buffer $cell]} {
        set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {$output ne "" && [info exists trunk_net([get_full_name $output])]} continue
      }
      lappend taps($clock) [get_full_name $pin]
      set tap_net([get_full_name $pin]) $net_name
      set region_clock(tap:[get_full_name $pin]) $clock
    }
  }
}

# REGION OF A SINK
# Walk back from a clock pin through buffers. A gate output names the gate,
# a trunk net names the tap that was entered from it, and a local gate hands
# on the region above it. Returns the region and the local gate passed.
proc region_of {pin} {
  set walked {}
  set region ""
  set local ""
  for {set depth 0} {$depth < 100 && $region eq ""} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      set region "unconnected"
      break
    }
    set net_name [get_full_name $net]
    if {[info exists ::trunk_net($net_name)]} {
      set region "tap:[get_full_name $pin]"
      break
    }
    if {[info exists ::region_of_net($net_name)]} {
      lassign $::region_of_net($net_name) region local
      break
    }
    lappend walked $net_name
    set driver [driver_of $net]
    if {$driver eq ""} {
      set region "outside"
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[is_gate $cell]} {
      set region [get_full_name $cell]
      if {[info exists ::local_region($region)]} {
        set local $region
        set region $::local_region($local)
      }
    } elseif {![is_buffer $cell]} {
      set region "outside"
    } else {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  if {$region eq ""} {
    fail "clock path to [get_full_name $pin] is deeper than 100 cells"
  }
  foreach net_name $walked {
    set ::region_of_net($net_name) [list $region $local]
  }
  list $region $local
}

# LOCAL GATES
# All are classified before any is known as local, so each walk stops at the
# first gate and a local gate below another local gate is loose. The walks
# are dropped afterwards because they name the local gates as regions.
set classified {}
foreach name $local_candidates {
  set region [lindex [region_of [get_pins $name/CLK]] 0]
  if {[info exists region_clock($region)]} {
    lappend classified $name $region
  } else {
    puts $out "loose_gate $name"
  }
}
array unset region_of_net
foreach {name region} $classified {
  set local_region($name) $region
  set local_clock($name) $region_clock($region)
  set local_registers($name) 0
}

set macro_pins {}
foreach pattern $macro_cells {
  foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" *] {
    lappend macro_pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
  }
}
foreach pin $macro_pins {
  set is_macro_pin([get_full_name $pin]) 1
}

foreach clock $judged_clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock in $sdc_file"
  }
  set sinks($clock) {}
  set known {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![is_gate [get_cells -of_objects $pin]]} {
      lappend sinks($clock) $pin
      dict set known [get_full_name $pin] 1
    }
  }
  # Only one clock pin of a macro counts as a register clock.
  foreach pin $macro_pins {
    if {![dict exists $known [get_full_name $pin]]
        && [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
      lappend sinks($clock) $pin
    }
  }
  if {[llength $sinks($clock)] == 0} {
    fail "$clock has no register clock pins"
  }
}

# Every driver on the clock network must carry extracted parasitics.
foreach clock $judged_clocks {
  foreach net_name $trunk($clock) {
    set driver [driver_of [get_nets $net_name]]
    if {$driver eq "" || [dict exists $unannotated [get_full_name $driver]]} {
      fail "trunk net $net_name has no extracted parasitics in $spef_file"
    }
  }
  foreach gate $gates_of($clock) {
    if {[dict exists $unannotated $gate/GCLK]} {
      fail "$gate/GCLK has no extracted parasitics in $spef_file"
    }
  }
}
foreach gate [array names local_region] {
  if {[dict exists $unannotated $gate/GCLK]} {
    fail "$gate/GCLK has no extracted parasitics in $spef_file"
  }
}

# GATE ENABLES
# Timed with the derates of the SDC, as sign-off does. The check is the
# gate's own, at its clock pin.
set path_delay [expr {$corner eq "SS" ? "max" : "min"}]

proc enable_path {gate} {
  set paths [find_timing_paths -to [get_pins $gate/ENA] -path_delay $::path_delay]
  if {[llength $paths] == 0} {
    fail "no timed path into $gate/ENA"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "$gate/ENA is not constrained"
  }
  list $path [expr {$slack * [sta::unit_scale time] / 1e-12}]
}

foreach clock $judged_clocks {
  foreach gate $gates_of($clock) {
    lassign [enable_path $gate] path slack
    set start [get_property $path startpoint]
    set register [get_full_name [get_cells -of_objects $start]]
    lassign [location $register] - - register_x register_y
    lassign [location $gate] - - gate_x gate_y
    set distance [expr {abs($register_x - $gate_x) + abs($register_y - $gate_y)}]
    puts $out [format "enable %s %s %s %.3f %.3f %.2f %s %.1f %s" $clock $gate $register \
      $register_x $register_y $distance $path_delay $slack [get_full_name [get_property $path endpoint_clock_pin]]]
  }
}

# A local enable comes from ordinary logic, or from a port.
foreach gate [array names local_region] {
  lassign [enable_path $gate] path slack
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    set launcher [get_full_name $start]
  } else {
    set launcher [get_full_name [get_cells -of_objects $start]]
  }
  set local_enable($gate) [format "%.1f %s %s" $slack $launcher [get_full_name [get_property $path endpoint_clock_pin]]]
}

# INSERTION
# The late arrival with the derates of the SDC, as the clock check takes it.
foreach clock $judged_clocks {
  set insertion($clock) -1e9
  foreach pin $sinks($clock) {
    set insertion($clock) [expr {max($insertion($clock), [arrival_ps $pin arrival_max_rise])}]
  }
}

# ARRIVALS
# Without derates from here on, so that stages and skew belong to the tree.
unset_timing_derate

foreach clock $judged_clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    fail "no port $clock in the layout"
  }
  set port_box [$port getBBox]
  lassign [location [dict get $root_muxes $clock]] mux_x mux_y
  puts $out [format "mux %s %s %.1f %.3f %.3f %.3f %.3f" $clock [get_full_name $mux_output($clock)] \
    [arrival_ps $mux_output($clock) arrival_max_rise] $mux_x $mux_y \
    [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
    [ord::dbu_to_microns [$port_box yMin]]]
  foreach gate $gates_of($clock) {
    lassign [location $gate] x y
    puts $out [format "gate %s %s %.3f %.3f %.1f %.1f" $clock $gate $x $y \
      [arrival_ps [get_pins $gate/CLK] arrival_max_rise] [arrival_ps [get_pins $gate/GCLK] arrival_max_rise]]
  }
  foreach tap $taps($clock) {
    puts $out [format "tap %s %s %s %.1f" $clock $tap $tap_net($tap) [arrival_ps [get_pins $tap] arrival_max_rise]]
  }
  foreach net_name $trunk($clock) {
    puts $out "trunk $clock $net_name"
  }

  # Feed from the clock pin to the mux, through the buffers ahead of it.
  set net [get_nets -quiet -of_objects [get_pins [dict get $root_muxes $clock]/A1]]
  for {set depth 0} {$depth < 30 && $net ne ""} {incr depth} {
    puts $out "feed $clock [get_full_name $net]"
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [get_cells -of_objects $driver]]} break
    set net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $driver] \
      -filter "direction == input"]]
  }

  # Sinks by region: registers and macro pins apart.
  array unset members
  array unset sink_x
  foreach pin $sinks($clock) {
    set name [get_full_name $pin]
    set kind [expr {[info exists is_macro_pin($name)] ? "macro" : "register"}]
    lassign [region_of $pin] region local
    if {$local ne "" && $kind eq "register"} {
      incr local_registers($local)
    }
    lappend members($region,$kind) [list [arrival_ps $pin arrival_min_rise] \
      [arrival_ps $pin arrival_max_rise]]
    lappend sink_x($region) [lindex [location [get_full_name [get_cells -of_objects $pin]]] 2]
  }

  # Median x of the cells behind each region, which the plan puts its gate on
  foreach region [lsort [array names sink_x]] {
    set xs [lsort -real $sink_x($region)]
    set count [llength $xs]
    set half [expr {$count / 2}]
    if {$count % 2} {
      set median [lindex $xs $half]
    } else {
      set median [expr {([lindex $xs [expr {$half - 1}]] + [lindex $xs $half]) / 2.0}]
    }
    puts $out [format "middle %s %s %.3f" $clock $region $median]
  }
  foreach key [lsort [array names members]] {
    lassign [split $key ,] region kind
    set early 1e9
    set late -1e9
    set sum 0.0
    foreach pair $members($key) {
      lassign $pair early_ps late_ps
      set early [expr {min($early, $early_ps)}]
      set late [expr {max($late, $late_ps)}]
      set sum [expr {$sum + $late_ps}]
    }
    puts $out [format "sinks %s %s %s %d %.1f %.1f %.1f" $clock $region $kind [llength $members($key)] \
      $early [expr {$sum / [llength $members($key)]}] $late]
  }
  puts $out [format "insertion %s %.1f" $clock $insertion($clock)]

  foreach gate [lsort [array names local_region]] {
    if {$local_clock($gate) ne $clock} continue
    puts $out [format "local %s %s %s %.1f %.1f %d %s" $clock $gate $local_region($gate) \
      [arrival_ps [get_pins $gate/CLK] arrival_max_rise] [arrival_ps [get_pins $gate/GCLK] arrival_max_rise] \
      $local_registers($gate) $local_enable($gate)]
  }
}
puts $out "end"
close $out
puts "TRUNK SESSION $corner: [llength $gates_of(rclk)] rclk and [llength $gates_of(tclk)] tclk gates,\
  [array size local_region] local gates, written to $out_file"
exit 0
