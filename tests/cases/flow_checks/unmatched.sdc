source constraints/func.sdc

# Neither object exists in fte.
set_false_path -from [get_ports no_such_port]
set_max_delay 500 -to [get_pins no_such_flop/D]
