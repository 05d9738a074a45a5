create_clock -name rclk -period 0.941 [get_ports rclk]
