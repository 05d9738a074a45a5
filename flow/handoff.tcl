# Each view is written in a session of its own: with several corners
# loaded, the fast view would take the slow corner's clock-to-output.
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)

# LIBRARIES
# The sequential library comes first because it sets the time unit (ps).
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
read_db $::env(IN_DIR)/fte.odb

# CONSTRAINTS
# The model is written from the mode's constraints without the driving
# cell on the inputs, which would otherwise be counted into every arc and
# again by the chip's own driver.
proc copy_without_driver {from to replace} {
  set text [open $from]
  set lines {}
  foreach line [split [read $text] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
      lappend lines [string map $replace $line]
    }
  }
  close $text
  set copy [open $to w]
  puts $copy [join $lines "\n"]
  close $copy
}
copy_without_driver constraints/common.sdc $out/common_$corner.sdc {}
copy_without_driver constraints/$mode.sdc $out/${mode}_$corner.sdc \
  [list constraints/common.sdc $out/common_$corner.sdc]
read_sdc $out/${mode}_$corner.sdc
read_spef $::env(IN_DIR)/fte.spef
set_propagated_clock [all_clocks]

# VIEWS
# The model writer leaves the derate out of the output arcs, so its view
# goes to the model folder and is derated there before hand-off.
set view [expr {$mode eq "func" ? "fte_$corner" : "fte_${mode}_$corner"}]
write_timing_model -library_name $view $::env(MODEL_DIR)/$view.lib
if {$mode eq "func" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/fte_occupied.lef
  exec python3 scripts/abstract_lef.py --lef $out/fte_occupied.lef --gds $::env(IN_DIR)/fte.gds \
    --out $out/fte.lef >@ stdout 2>@ stderr
}
report_checks -path_delay max -format full_clock_expanded > $out/setup_${mode}_$corner.rpt
