# DS3 INPUT FIFOS
# Gray pointers, FIFO words and the port reset cross between rclkN and clk. Each is bounded to one clk period so that
# all bits of a pointer, and the word that it guards, settle before one sampling edge.
foreach n {0 1 2} {
    set_max_delay -ignore_clock_latency 7.142 -from [get_clocks rclk$n] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks rclk$n] -to [get_clocks clk]
    set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk] -to [get_clocks rclk$n]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk$n]
}

# ADD BUS FIFOS
# Request and byte FIFOs, the marker error toggle and the bus reset cross between aclk and clk, bounded as above.
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks aclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]

# SPI REQUEST AND READ DATA
# The request toggle is synchronised into clk and the command, address and data beside it are held for the whole
# access. Read data is held in clk until SCK loads it, at least 400 ns later. One clk period bounds both ways.
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks sck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk] -to [get_clocks sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sck]
