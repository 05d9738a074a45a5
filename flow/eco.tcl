# ECO ON THE ROUTED DATABASE
# Threshold-voltage swaps only: a regular or low-Vt logic cell on a late
# path takes the SLVT master of the same cell, which has the same outline
# and pins, so no cell moves and no wire changes. A swap that brings the
# hold slack through the cell under HOLD_MARGIN at a fast scene is taken
# back. Clock gates, macros and clock-network cells are left alone. The aim is SETUP_MARGIN of setup slack at every slow scene on the
# router's extraction, which reads some picoseconds more optimistic than
# the sign-off extraction (see the backend document, section ECO).
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_stage $::env(IN_DIR)/fte.odb
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set out $::env(OUT_DIR)
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
set max_rounds 8
set db [ord::get_db]
set block [ord::get_db_block]
read_modes "read_spef $::env(IN_DIR)/fte.spef"
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
puts "eco: $clock_nets nets of the clock network"
if {$clock_nets == 0} {
  error "eco: no net is marked as a clock net, so clock cells could not be told apart"
}

set slow_scenes {}
set fast_scenes {}
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
  if {[string match *ff $scene]} {
    lappend fast_scenes $scene
  } else {
    lappend slow_scenes $scene
  }
}
puts "eco: slow scenes $slow_scenes, fast scenes $fast_scenes"
puts "eco: setup margin $setup_margin, hold margin $hold_margin"

# The worst hold slack at the fast scenes of every path through the cell's
# outputs or into its data inputs, since a swapped register has new hold
# and clock-to-output times.
proc worst_hold_at {name} {
  set worst ""
  set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  set inputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"]
  set groups {}
  if {[llength $outputs] > 0} {
    lappend groups [list -through $outputs]
  }
  if {[llength $inputs] > 0} {
    lappend groups [list -to $inputs]
  }
  foreach group $groups {
    set paths [find_timing_paths -path_delay min {*}$group -scenes $::fast_scenes \
      -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# A logic cell or register of regular or low Vt whose SLVT twin exists.
# Clock gates, macros and any cell that drives a clock net stay as they are.
proc swap_candidate {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return ""
  }
  set cell [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem]} {
    return ""
  }
  if {[string match ICG* $cell]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set target [$::db findMaster ${stem}SL]
  if {$target eq "NULL"} {
    return ""
  }
  return [list $inst $master $target]
}

# SLVT SHARE
# Swaps stop at SLVT_STOP percent of the logic cells, under the limit of
# 28%, so that what is left shows as a setup miss and not as a spent share.
set slvt_stop $::env(SLVT_STOP)
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $cell]} {
    incr slvt_cells
  }
}
proc slvt_share {} {
  expr {100.0 * $::slvt_cells / $::logic_cells}
}
puts [format "eco: SLVT share %.2f%% of %d logic cells, stop at %s%%" [slvt_share] $logic_cells $slvt_stop]

set swapped {}
set refused {}
set stopped 0
for {set round 1} {$round <= $max_rounds && !$stopped} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes $slow_scenes -slack_max $setup_margin \
    -group_path_count 10000 -endpoint_path_count 1]
  puts "eco: round $round, [llength $paths] endpoints under the setup margin"
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set pin_name [get_full_name $pin]
      if {[string first / $pin_name] < 0} {
        continue
      }
      set name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      if {[dict exists $swapped $name] || [dict exists $refused $name]} {
        continue
      }
      set candidate [swap_candidate $name]
      if {$candidate eq ""} {
        continue
      }
      if {[slvt_share] >= $slvt_stop} {
        set stopped 1
        break
      }
      lassign $candidate inst old new
      set before [worst_hold_at $name]
      $inst swapMaster $new
      set after [worst_hold_at $name]
      if {$after ne "" && $after < $hold_margin && ($before eq "" || $after < $before)} {
        $inst swapMaster $old
        dict set refused $name [format "hold %.1f -> %.1f" $before $after]
      } else {
        dict set swapped $name "[$old getName] -> [$new getName]"
        incr slvt_cells
        incr changed
      }
    }
    if {$stopped} {
      break
    }
  }
  puts "eco: round $round swapped $changed cells"
  if {$changed == 0} {
    break
  }
}

set log [open $out/eco_cells.txt w]
puts $log "# cells swapped to SLVT by flow/eco.tcl, then cells refused for hold"
dict for {name change} $swapped {
  puts $log "swap   $name   $change"
}
dict for {name reason} $refused {
  puts $log "refuse $name   $reason"
}
close $log
puts "eco: [dict size $swapped] cells swapped, [dict size $refused] refused for hold"
puts [format "eco: SLVT share %.2f%%%s" [slvt_share] [expr {$stopped ? ", swaps stopped at the share" : ""}]]

# OUTPUTS
report_cells $out/cells.txt
write_db $out/fte.odb
write_def $out/fte.def
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/fte.v
# No wire changed, so the router's extraction stands as it was.
file copy -force $::env(IN_DIR)/fte.spef $out/fte.spef

set summary [open $out/summary.txt w]
puts $summary "eco swaps [dict size $swapped], refused for hold [dict size $refused]"
close $summary
report_scenes $out summary.txt
