source $::env(FLOW_DIR)/common.tcl
read_db $::env(IN_DIR)/placed.odb

# Tap cells have no timing view, so get_lib_cells can't find them. They are
# named by master instead.
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::env(OUT_DIR)/placed.v
