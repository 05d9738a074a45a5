set platform $::env(PLATFORM_DIR)
set plan_dir $::env(PLAN_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef

source $::env(FLOW_DIR)/cell_report.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    # Where the kit has two issues of a library, the older one is read.
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

source $plan_dir/plan.tcl

# STAGE START
# Repair uses no cell that synthesis left out: fractional drives crowd pin
# access, and flops and clock gates change only by script. Signals stay on
# M2 to M7 and clocks on M4 to M7, because M1 holds the cells' own pins and
# rails and M8 and M9 the supply straps.
proc read_stage {odb} {
  read_db $odb
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set_routing_layers -signal M2-M7 -clock M4-M7
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
}
