# FUNCTIONAL MODE, EACH INSTANCE
# For a chip that times fte from its netlist and parasitics. mrst_n clears
# pkt_in_ready from the assertion through gates alone, and no clock launches
# that path, so the chip's MCLK budget at pkt_in_ready cannot apply to it.
# The functional timing views leave the arc out, so with them the exception
# matches no path.
foreach instance [get_cells -hierarchical -filter "ref_name == fte"] {
  set name [get_full_name $instance]
  set_false_path -through [get_pins $name/mrst_n] -through [get_pins $name/pkt_in_ready]
}
