source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_stage $::env(IN_DIR)/fte.odb
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set out $::env(OUT_DIR)
set db [ord::get_db]
set block [ord::get_db_block]

# START CELLS
# Every cell of the base is locked while the new cells are legalised, and
# takes its own status back afterwards.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# GLOBAL ROUTES
# The router follows every change from here on, and routes again only the
# nets whose pins change.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# FILL
# The base has no spare cells and no free site, so the fill gives way and
# is placed again after routing.
remove_fillers

# HELD STATUS IMAGE
# Bit positions of the local slots in the MCLK copy of the status image
# (status_image_t of fte): enable, delay and coefficient of slot k.
set taps 3
set enable_bit 220
set delay_bit 190
set delay_width 10
set coefficient_bit 154
set coefficient_width 12

set held [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_status_handshake\.dst_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    dict set held $bit $inst
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# True where the net reaches the D pin of the register within depth cells,
# which marks the register's own load-enable loop.
proc reaches_d {net register depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $register && [[$iterm getMTerm] getName] eq "D"} {
      return 1
    }
    if {$depth > 1 && [$iterm isInputSignal] && ![[$inst getMaster] isSequential]} {
      set next [output_net $inst]
      if {$next ne "NULL" && [reaches_d $next $register [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# The loads of a held bit that read it for the register read-back: every
# load but the register's own loop and the scan chain.
proc read_loads {register} {
  set net [output_net $register]
  set loads {}
  set loop 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {[[$inst getMaster] isSequential]} {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        error "eco: [$register getName] feeds register [$inst getName] outside the scan chain"
      }
      continue
    }
    set next [output_net $inst]
    if {$next ne "NULL" && [reaches_d $next $register 3]} {
      incr loop
      continue
    }
    lappend loads $iterm
  }
  if {$loop == 0 || [llength $loads] == 0} {
    error "eco: [$register getName] has $loop loop loads and [llength $loads] read loads"
  }
  return $loads
}

# GATES
# The held registers have only QN, so each delay and coefficient bit of a
# slot is read through an OR of its QN and the slot's inverted enable:
# an empty slot then reads 0 in every bit.
set or_master [$db findMaster OR2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set changed_nets [dict create]
set added {}
set moved_loads 0

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

for {set k 0} {$k < $taps} {incr k} {
  set enable [dict get $held [expr {$enable_bit + $k}]]
  set enable_net [output_net $enable]
  set buffer [odb::dbInst_create $block $buffer_master eco1_slot${k}_enable_buffer]
  set buffered [odb::dbNet_create $block eco1_slot${k}_enable_n]
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $buffered
  lappend added $buffer
  dict set changed_nets [$enable_net getName] 1
  dict set changed_nets [$buffered getName] 1

  set bits {}
  for {set i 0} {$i < $delay_width} {incr i} {
    lappend bits delay$i [expr {$delay_bit + $k * $delay_width + $i}]
  }
  for {set i 0} {$i < $coefficient_width} {incr i} {
    lappend bits coefficient$i [expr {$coefficient_bit + $k * $coefficient_width + $i}]
  }
  set sum_x 0
  set sum_y 0
  foreach {field bit} $bits {
    set register [dict get $held $bit]
    set held_net [output_net $register]
    set loads [read_loads $register]
    set gate [odb::dbInst_create $block $or_master eco1_slot${k}_${field}]
    set gated [odb::dbNet_create $block eco1_slot${k}_${field}_n]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $gated
      incr moved_loads
    }
    [$gate findITerm A] connect $held_net
    [$gate findITerm B] connect $buffered
    [$gate findITerm Y] connect $gated
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    place_at $gate $x $y
    incr sum_x $x
    incr sum_y $y
    lappend added $gate
    dict set changed_nets [$held_net getName] 1
    dict set changed_nets [$gated getName] 1
  }
  set count [expr {[llength $bits] / 2}]
  place_at $buffer [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
puts "eco: [llength $added] cells added, $moved_loads load pins moved, [dict size $changed_nets] nets changed"

# ROUTES OF THE CHANGED NETS
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# SITES UNDER OTHER WIRES
# A new cell under another net's M1 or M2 wire or its V1 or V2 cut makes
# the router move that net to reach the cell's pins. Around the patch, every
# such stretch of a row is blocked while the new cells are legalised.
set reach [ord::microns_to_dbu 10]
set spacing [ord::microns_to_dbu 0.072]
set xs {}
set ys {}
foreach inst $added {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set wx1 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
set wx2 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
set wy1 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
set wy2 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set row_y [$row_box yMin]
foreach row [$block getRows] {
  set row_y [expr {min($row_y, [[$row getBBox] yMin])}]
}

set blocked [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || [lsearch {M1 M2} [[$via getBottomLayer] getName]] < 0} continue
    } elseif {[lsearch {M1 M2} [[$shape getTechLayer] getName]] < 0} {
      continue
    }
    set x1 [expr {[$shape xMin] - $spacing}]
    set x2 [expr {[$shape xMax] + $spacing}]
    if {$x2 < $wx1 || $x1 > $wx2 || [$shape yMax] < $wy1 || [$shape yMin] > $wy2} continue
    set row_first [expr {([$shape yMin] - $row_y) / $row_height}]
    set row_last [expr {([$shape yMax] - $row_y - 1) / $row_height}]
    for {set row $row_first} {$row <= $row_last} {incr row} {
      dict lappend blocked $row [list $x1 $x2]
    }
  }
}

set blockages {}
dict for {row spans} $blocked {
  set y1 [expr {$row_y + $row * $row_height}]
  set y2 [expr {$y1 + $row_height}]
  set spans [lsort -integer -index 0 $spans]
  lassign [lindex $spans 0] start end
  foreach span [lrange $spans 1 end] {
    lassign $span x1 x2
    if {$x1 <= $end} {
      set end [expr {max($end, $x2)}]
    } else {
      lappend blockages [odb::dbBlockage_create $block $start $y1 $end $y2]
      lassign $span start end
    }
  }
  lappend blockages [odb::dbBlockage_create $block $start $y1 $end $y2]
}
puts "eco: [llength $blockages] placement blockages under wires near the patch"

# LEGALISATION
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
set under 0
foreach inst $added {
  set box [$inst getBBox]
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] \
        && [$box yMax] > [$area yMin]} {
      incr under
      break
    }
  }
}
puts "eco: $under new cells under a wire of another net"
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# OUTPUTS
set list [open $out/changed_nets.txt w]
puts $list [join [lsort [dict keys $changed_nets]] "\n"]
close $list
set list [open $out/added_cells.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $list [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $list
report_cells $out/cells.txt
write_db $out/fte.odb
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/fte.v
