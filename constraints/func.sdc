# LANE RATE
# The word period of RCLK and TCLK in ps comes from the mode's variable
# LINE_PERIOD: 941 at 106.25 Gb/s and 888 at 112.5 Gb/s (Specification,
# "Lane rates"). The port budgets below stay in ps at either rate.
if {![info exists ::env(LINE_PERIOD)] || $::env(LINE_PERIOD) ni {941 888}} {
  error "LINE_PERIOD must be 941 or 888 (ps)"
}
set line_period $::env(LINE_PERIOD)

# CLOCKS
create_clock -name rclk -period $line_period [get_ports rclk]
create_clock -name tclk -period $line_period [get_ports tclk]
create_clock -name mclk -period 3200 [get_ports mclk]

# MODE
# Functional mode: each root mux selects its own clock and every clock gate
# follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# SERDES EDGE
set rclk_ports [at_mean_arrival rclk]
set tclk_ports [at_mean_arrival tclk]
set_input_delay {*}$rclk_ports -max 380 [get_ports serdes_rx_data*]
set_input_delay {*}$rclk_ports -min 0 [get_ports serdes_rx_data*]
set_output_delay {*}$tclk_ports -max 380 [get_ports serdes_tx_data*]
set_output_delay {*}$tclk_ports -min 0 [get_ports serdes_tx_data*]

# PCS EDGE
set_output_delay {*}$rclk_ports -max 470 [get_ports pcs_rx_*]
set_output_delay {*}$rclk_ports -min 0 [get_ports pcs_rx_*]
set_input_delay {*}$tclk_ports -max 470 [get_ports pcs_tx_*]
set_input_delay {*}$tclk_ports -min 0 [get_ports pcs_tx_*]

# PACKET PORT
set mclk_ports [at_mean_arrival mclk]
set packet_inputs [get_ports {pkt_in_data* pkt_in_valid pkt_in_last pkt_out_ready}]
set packet_outputs [get_ports {pkt_in_ready pkt_out_data* pkt_out_valid pkt_out_last}]
set_input_delay {*}$mclk_ports -max 1600 $packet_inputs
set_input_delay {*}$mclk_ports -min 0 $packet_inputs
set_output_delay {*}$mclk_ports -max 1600 $packet_outputs
set_output_delay {*}$mclk_ports -min 0 $packet_outputs

# RESETS
# Each reset asserts asynchronously at the synchronizer flops of its domain
# and is released through them, so only a bound of one cycle is kept.
set resets [get_ports {rrst_n trst_n mrst_n}]
set_max_delay $line_period -ignore_clock_latency -from $resets
# The hold check of an asynchronous input has no edge to count from.
set_false_path -hold -from $resets
# mrst_n clears pkt_in_ready from the assertion itself, through gates alone.
# No clock launches that path, so the port's MCLK budget cannot apply to it.
# The release comes through the synchronized reset and its register, and is
# timed against the budget.
set_false_path -from [get_ports mrst_n] -to [get_ports pkt_in_ready]

# SCAN PORTS
# The chains shift only in shift mode. Here the scan ports are static, so
# they keep a bound of one cycle and no more.
set_max_delay $line_period -ignore_clock_latency -from [get_ports scan_in*]
# A static input has no edge to count a hold check from.
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $line_period -ignore_clock_latency -to [get_ports scan_out*]
# Nothing outside samples scan_out in this mode.
set_false_path -hold -to [get_ports scan_out*]

# CLOCK DOMAIN CROSSINGS
# Every crossing ends in a synchronizer first stage or in a register that
# takes a held image once its toggle has been synchronized.
proc crossing_ends {clock} {
  set ends {}
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    if {[string match {*.stage1*} $name] || [string match {*.dst_data*} $name]} {
      lappend ends $cell
    }
  }
  return $ends
}

# Configuration to the receive path and status acknowledge: bounded to one
# RCLK period, well inside the two-flop latency.
set_max_delay $line_period -ignore_clock_latency -from [get_clocks mclk] -to [crossing_ends rclk]
# A held image does not change while the far end samples it.
set_false_path -hold -from [get_clocks mclk] -to [crossing_ends rclk]

# Transmit image to the transmit path: bounded to one period.
set_max_delay $line_period -ignore_clock_latency -from [get_clocks mclk] -to [crossing_ends tclk]
# A held image does not change while the far end samples it.
set_false_path -hold -from [get_clocks mclk] -to [crossing_ends tclk]

# Status image and configuration acknowledge to the packet side: bounded to
# one RCLK period.
set_max_delay $line_period -ignore_clock_latency -from [get_clocks rclk] -to [crossing_ends mclk]
# A held image does not change while the far end samples it.
set_false_path -hold -from [get_clocks rclk] -to [crossing_ends mclk]

# Transmit acknowledge and the transmit-enabled flag to the packet side:
# bounded to one period.
set_max_delay $line_period -ignore_clock_latency -from [get_clocks tclk] -to [crossing_ends mclk]
# A toggle or a flag is taken by a two-flop synchronizer.
set_false_path -hold -from [get_clocks tclk] -to [crossing_ends mclk]
