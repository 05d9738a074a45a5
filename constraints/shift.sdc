# CLOCKS
create_clock -name sclk -period 5000 [get_ports sclk]

# MODE
# Scan shift: every root mux selects sclk and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# EVERY PORT
set sclk_ports [at_mean_arrival sclk]
set_input_delay {*}$sclk_ports -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$sclk_ports -min 0 [all_inputs -no_clocks]
set_output_delay {*}$sclk_ports -max 2000 [all_outputs]
set_output_delay {*}$sclk_ports -min 0 [all_outputs]
