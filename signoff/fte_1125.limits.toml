kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_32x46 = 1.2

[timing]
max_delay_ns = 0.888

# CLOCKS
[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tclk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mclk"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "sclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# SERDES EDGE
[[timing.port]]
name = "serdes_rx_*"
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = "serdes_tx_*"
modes = ["func"]
output_ns = [0.0, 0.38]

# PCS EDGE
[[timing.port]]
name = "pcs_rx_*"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "pcs_tx_*"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# EVERY PORT
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_rx_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_tx_words_per_cycle"
min = 1.0

# OUTLINE AT RTL FREEZE
# 373.14 x 76.14 um, 50% utilization of the frozen netlist with its macros
[[goal]]
figure = "die_area_um2"
max = 28411.0
