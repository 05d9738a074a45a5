create_clock -name rclk -period 0.941 [get_ports rclk]
create_clock -name tclk -period 0.941 [get_ports tclk]
set_clock_groups -asynchronous -group rclk -group tclk
set_clock_latency -source 300 [get_clocks rclk]
