# LAYPNR SETTINGS
# The repairs also buffer nets against crosstalk, which no limit of the
# project asks for and which filled one top with buffers until it overflowed.
set_signoff_parts -noise_cures 0

# Setup repair takes out port buffers on static inputs, which sign-off
# wants on every port that switches.
set_opt_config -keep_port_buffers 1

# Hold repair pads only the ends under its margin. By default it also pads
# ends that meet the margin narrowly, which took 1,097 cells for 18 ends on
# the global routes of run 056 (run 058).
set ::hold_repair_flags {-hold_missed_only}

# Setup repair sizes no cell to a larger outline, so that it meets 888 ps
# by thresholds and buffers within the cell-area goal (run 071).
set_opt_config -limit_sizing_area 1.0
