# Each clock gate and the register that drives its enable stand side by side
# on the trunk, so the enable is timed against that gate's own clock
# arrival. Before global placement they take the sites of the plan. After
# it, each pair moves along the trunk to the middle of the gate's sinks.

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "no row at y = [ord::dbu_to_microns $y]"
}

proc fixed_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc overlaps {boxes x y width height} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 && $x1 < $x + $width && $y < $y2 && $y1 < $y + $height} {
      return 1
    }
  }
  return 0
}

# Puts the instance on the first sites east of x in the row at y that no
# fixed cell holds. Movable cells make room in legalization.
proc place_beside {inst x y} {
  upvar #0 gate_boxes boxes
  set row [row_at $y]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set master [$inst getMaster]
  set y [[$row getBBox] yMin]
  set x [expr {$origin + (($x - $origin) / $site) * $site}]
  while {[overlaps $boxes $x $y [$master getWidth] [$master getHeight]]} {
    incr x $site
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend boxes [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
  return [expr {$x + [$master getWidth]}]
}

# The register behind an enable, through any buffers or inverters.
proc enable_source {iterm} {
  set path {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on the enable of [[$iterm getInst] getName]"
    }
    lappend path $driver
    if {[[$driver getMaster] findMTerm CLK] ne "NULL"} {
      return $path
    }
    set iterm [$driver findITerm A]
  }
  error "no register behind the enable of [[$iterm getInst] getName]"
}

proc find_gate {region pattern} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] != 1} {
    error "$region: [llength $gates] clock gates match $pattern"
  }
  return [lindex $gates 0]
}

# The median place of the cells that a gate clocks.
proc sink_middle {gate} {
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
}

# sites: region {clock x y pattern}, in microns; with follow, x comes from
# the sinks and y stays on the trunk.
proc place_gates {sites report_file follow} {
  global gate_boxes
  set block [ord::get_db_block]
  set groups {}
  foreach {region site} $sites {
    lassign $site clock x y pattern
    set gate [find_gate $region $pattern]
    set cells [concat [list $gate] [enable_source [$gate findITerm ENA]]]
    foreach inst $cells {
      $inst setPlacementStatus PLACED
    }
    lappend groups $region $clock $x $y $cells
  }
  set gate_boxes [fixed_boxes]
  set report [open $report_file w]
  foreach {region clock x y cells} $groups {
    set gate [lindex $cells 0]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    if {$follow} {
      set x [lindex [sink_middle $gate] 0]
    }
    set east $x
    foreach inst $cells {
      set east [place_beside $inst $east $y]
    }
    lassign [$gate getLocation] gate_x gate_y
    lassign [sink_middle $gate] sink_x sink_y
    puts $report [format "%-16s %-4s %-26s %8.3f %8.3f  sinks %5d, middle at %8.3f %8.3f" $region $clock \
      [$gate getName] [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y] \
      [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}] \
      [ord::dbu_to_microns $sink_x] [ord::dbu_to_microns $sink_y]]
  }
  close $report
}
