proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set netlist [need POWER_NETLIST]
set sdc [need POWER_SDC]
set vcd [need POWER_VCD]
set scope [need POWER_SCOPE]
set corner [need POWER_CORNER]
set report [need POWER_REPORT]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
foreach flavour {RVT LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# DESIGN
read_verilog $netlist
link_design fte
read_sdc $sdc

# PARASITICS
# A netlist from before routing has no parasitics and no clock tree, so its
# figures rest on pin loads and ideal clocks alone.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]
}

# ACTIVITY AND POWER
read_vcd -scope $scope $vcd
report_activity_annotation > $report.annotation
report_power -format json -digits 6 > $report
exit 0
