set insertion_limit_ps 350.0
set skew_limit_ps 80.0
set judged_clocks {rclk tclk}
set gate_cells {ICG*}
set macro_cells {fakeregfile*}

proc fail {message} {
  puts "CLOCK FAIL: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# INPUTS
set def_file [need CHECK_DEF]
set sdc_file [need CHECK_SDC]
set table_file [need CHECK_TABLE]
set platform $::env(FLOW_HOME)/platforms/asap7

foreach file [list $def_file $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef

foreach flavour {RVT LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# DESIGN AND PARASITICS
if {[catch {read_def $def_file} message]} {
  fail "read_def: $message"
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# REGION OF A SINK
# Walk back from a clock pin through buffers and inverters. The first
# clock gate met names the region, anything else is the ungated trunk.
# Every net on the way keeps its answer, so each leaf net is walked once.
proc region_of {pin} {
  set walked {}
  set region ""
  for {set depth 0} {$depth < 100 && $region eq ""} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      set region "unconnected"
      break
    }
    set net_name [get_full_name $net]
    if {[info exists ::region_of_net($net_name)]} {
      set region $::region_of_net($net_name)
      break
    }
    lappend walked $net_name
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set region "ungated"
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    foreach pattern $::gate_cells {
      if {[string match $pattern $master]} {
        set region [get_full_name $cell]
      }
    }
    set library_cell [get_lib_cells -quiet */$master]
    if {$region eq "" && ($library_cell eq ""
        || (![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]))} {
      set region "ungated"
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  if {$region eq ""} {
    fail "clock path to [get_full_name $pin] is deeper than 100 cells"
  }
  foreach net_name $walked {
    set ::region_of_net($net_name) $region
  }
  return $region
}

# ARRIVALS
# Insertion is judged on the late arrival with the derates of the SDC, which
# carry the corner's 5% OCV. Skew belongs to the tree, so it is taken from
# the nominal arrivals once the derates are removed. Arrivals are read in the
# library's time unit and turned into ps.
proc arrival_ps {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return [expr {$value * [sta::unit_scale time] / 1e-12}]
}

# Only one clock pin of a macro counts as a register clock, so the others
# are added here.
set macro_pins {}
foreach pattern $macro_cells {
  foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" *] {
    lappend macro_pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
  }
}

set failures {}
set clocks {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set sinks($name) [all_registers -clock_pins -clock $clock]
  set known {}
  foreach pin $sinks($name) {
    dict set known [get_full_name $pin] 1
  }
  foreach pin $macro_pins {
    if {![dict exists $known [get_full_name $pin]]
        && [lsearch -exact [get_property $pin clocks] $clock] >= 0} {
      lappend sinks($name) $pin
    }
  }
  if {[llength $sinks($name)] == 0} {
    lappend failures "$name has no register clock pins"
    continue
  }
  lappend clocks $name
  foreach pin $sinks($name) {
    set derated($name,[get_full_name $pin]) [arrival_ps $pin arrival_max_rise]
  }
}
unset_timing_derate

set out [open $table_file w]
puts $out [format "%-6s %-40s %6s %10s %9s %9s %9s %9s" clock region flops macro_pins min_ps max_ps \
  spread_ps ocv_max_ps]
foreach name $clocks {
  array unset early
  array unset late
  array unset ocv
  array unset flops
  array unset macros
  foreach pin $sinks($name) {
    set early_ps [arrival_ps $pin arrival_min_rise]
    set late_ps [arrival_ps $pin arrival_max_rise]
    set ocv_ps $derated($name,[get_full_name $pin])
    if {$early_ps eq "" || $late_ps eq "" || $ocv_ps eq ""} {
      lappend failures "$name has no arrival at [get_full_name $pin]"
      continue
    }
    set region [region_of $pin]
    if {![info exists early($region)]} {
      set early($region) $early_ps
      set late($region) $late_ps
      set ocv($region) $ocv_ps
      set flops($region) 0
      set macros($region) 0
    }
    set early($region) [expr {min($early($region), $early_ps)}]
    set late($region) [expr {max($late($region), $late_ps)}]
    set ocv($region) [expr {max($ocv($region), $ocv_ps)}]
    if {[lsearch -exact $macro_pins $pin] >= 0} {
      incr macros($region)
    } else {
      incr flops($region)
    }
  }

  set clock_early 1e9
  set clock_late -1e9
  set insertion -1e9
  foreach region [lsort [array names early]] {
    set clock_early [expr {min($clock_early, $early($region))}]
    set clock_late [expr {max($clock_late, $late($region))}]
    set insertion [expr {max($insertion, $ocv($region))}]
    puts $out [format "%-6s %-40s %6d %10d %9.1f %9.1f %9.1f %9.1f" $name $region $flops($region) \
      $macros($region) $early($region) $late($region) [expr {$late($region) - $early($region)}] \
      $ocv($region)]
  }
  if {$clock_late < 0} {
    continue
  }
  set skew [expr {$clock_late - $clock_early}]
  puts $out [format "%-6s %-40s %6s %10s %9.1f %9.1f %9.1f %9.1f" $name "all (skew, insertion)" "" "" \
    $clock_early $clock_late $skew $insertion]

  if {[lsearch -exact $judged_clocks $name] >= 0} {
    if {$insertion > $insertion_limit_ps} {
      lappend failures [format "%s insertion %.1f ps over %.0f ps" $name $insertion $insertion_limit_ps]
    }
    if {$skew > $skew_limit_ps} {
      lappend failures [format "%s skew %.1f ps over %.0f ps" $name $skew $skew_limit_ps]
    }
  }
}

foreach name $judged_clocks {
  if {[get_clocks -quiet $name] eq ""} {
    lappend failures "no clock $name in $sdc_file"
  }
}

puts $out "parasitics $parasitics, corner SS, rising edges, insertion with the derates of the SDC, skew without"
close $out
set handle [open $table_file]
puts -nonewline [read $handle]
close $handle

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "CLOCK FAIL: $failure"
  }
  exit 1
}
puts "CLOCK PASS: rclk and tclk within $insertion_limit_ps ps insertion and $skew_limit_ps ps skew"
exit 0
