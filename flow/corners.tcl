set platform $::env(PLATFORM_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef

# CORNERS
# The register file has a typical view only, so the same Liberty serves both
# corners. The SS sequential library is read first because it sets the time
# unit (ps). Where the kit has two issues of a library, the older one is
# taken, as in synthesis.
define_corners ss ff
foreach {corner suffix} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib*]]
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_32x46.lib
}

proc read_stage {odb} {
  read_db $odb
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set_routing_layers -signal M2-M7 -clock M6-M7
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
