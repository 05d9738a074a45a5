# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file has a typical view only, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
