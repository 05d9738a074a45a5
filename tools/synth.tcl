# Words: OUT_DIR SDC_FILE MODE(flat|units) RTL_FILE...
lassign $argv out_dir sdc_file mode
set rtl_files [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# The first Vt named gives the flops and the clock buffers. The macro comes
# last because its Liberty is in ns and the first file sets the time unit.
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_32x46.lef

# CELLS
# DFFHQx4 has no scan twin. The fractional drives crowd pin access, and scan
# flops and clock gates are only placed by hand or by the scan swap.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFASRHQN*}

# REGISTERS
# The RTL check pairs registers by name, so none may be merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top fte {*}$rtl_files
if {$mode eq "units"} {
  set_keep_hierarchy -ports [lsort -unique $::env(UNIT_MODULES)]
}
read_sdc -read_dir /opt/signoff $sdc_file

# RESET PATHS
# gatesyn times the reset inputs against the packet port's budget, misses
# it by about 140 ps and then relaxes the whole clock to that miss
# (FLOW-042). Layout repair and sign-off time these inputs under their own
# bound of one cycle, so synthesis leaves them out.
set_false_path -from [get_ports {rrst_n trst_n mrst_n}]

# The stages of the flat netlist guide the equivalence proof. They do not
# change the netlist. Effort max also builds at high and medium and keeps
# the best by gatesyn's estimate (FLOW-047): in run 051 it took the flat
# netlist from 13,884.7 to 13,684.7 um2 at the same estimated slack, in
# about 4 minutes at 4 threads against 1 at medium.
set effort max
if {$mode eq "flat"} {
  synthesize -effort $effort -stages $out_dir/stages
} else {
  synthesize -effort $effort
}

# REPORTS
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells_$mode.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
if {$mode eq "flat"} {
  write_register_record -flat $out_dir/registers.tsv
  write_netlist -flat $out_dir/fte.v
} else {
  write_netlist $out_dir/fte_units.v
}
