# Writes the count and area of the instances after a step, by kind and by
# master. Logic cells are all but the register files, the taps and end caps
# and the fillers. Nothing in the database changes.
proc report_cells {file} {
  set kinds {logic hold macro tap fill}
  foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0
  }
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[string match FILLER* $name]} {
      set kind fill
    } else {
      set kind logic
      dict incr masters $name
    }
    set size [expr {[$master getWidth] * [$master getHeight]}]
    incr count($kind)
    incr area($kind) $size
    if {$kind eq "logic" && [string match hold* [$inst getName]]} {
      incr count(hold)
      incr area(hold) $size
    }
  }

  set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
  set report [open $file w]
  foreach kind $kinds {
    puts $report [format "%-6s %7d %10.3f um2" $kind $count($kind) [expr {$area($kind) / $unit}]]
  }
  foreach name [lsort [dict keys $masters]] {
    puts $report [format "master %s %d" $name [dict get $masters $name]]
  }
  close $report
}
