source $::env(FLOW_DIR)/common.tcl
read_stage $::env(IN_DIR)/scan.odb

# The scan enable is left free here, so that repair builds its buffer tree
# and shift paths are seen by later hold repair.
unset_case_analysis [get_ports scan_en]

source $::env(FLOW_DIR)/clock_gates.tcl
place_gates $gate_sites $::env(OUT_DIR)/clock_gates_planned.txt 0

# PORT BUFFERS
# Every switching port gets its own buffer, placed with the rest.
buffer_ports

# GLOBAL PLACEMENT
# Timing weights the nets, but the netlist is left alone. Buffers that the
# placer's own repair keeps are sized for places far from the final ones,
# and took 7,400 cells and 3.5 mW in run 046.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow 0

# CLOCK GATES ON THE TRUNK
place_gates $gate_sites $::env(OUT_DIR)/clock_gates.txt 1

source $::env(FLOW_DIR)/scan_stitch.tcl

report_cells $::env(OUT_DIR)/cells_global.txt

# WRITE MASK TIES
# The register files' write masks are held high. Repair would give each of
# their 736 pins a tie cell of its own, so each register file gets one tie
# cell beside its pins, on a net that repair leaves whole.
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  set name [$macro getName]
  set tie [odb::dbInst_create $block $tie_master "${name}_mask_tie"]
  set net [odb::dbNet_create $block "${name}_mask_high"]
  [$tie findITerm H] connect $net
  set xs {}
  set ys {}
  foreach iterm [$macro getITerms] {
    if {[string match "wmask_in*" [[$iterm getMTerm] getName]]} {
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  $tie setLocation [expr {[tcl::mathfunc::min {*}$xs] - [ord::microns_to_dbu 2.0]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $tie setPlacementStatus PLACED
  set_dont_touch [get_nets "${name}_mask_high"]
}

# The shared tie of the synthesized netlist is left without loads.
foreach inst [$block getInsts] {
  if {[string match TIEHI* [[$inst getMaster] getName]] && ![string match *_mask_tie [$inst getName]]} {
    set net [[$inst findITerm H] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# DESIGN RULES AND LEGAL PLACES
# Full adders and flops of the smallest drive reach their far loads at up to
# 220 ps of slew, under the library's limit of 320 ps. A margin of 50 ps
# here buffered 4,097 nets for 465 um2, most of which the timing repair
# after the tree would size or swap anyway. With 20 ps the routed cell area
# came out 54 um2 smaller at the same slack (run 071).
repair_design -slew_margin 20
detailed_placement
check_placement
global_connect

report_cells $::env(OUT_DIR)/cells.txt
write_db $::env(OUT_DIR)/placed.odb
write_def $::env(OUT_DIR)/placed.def
