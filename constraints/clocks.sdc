# CORE CLOCK
create_clock -name clk -period 7.142 [get_ports clk]

# DS3 LINE CLOCKS
create_clock -name rclk0 -period 22.353 [get_ports ds3_rclk0]
create_clock -name rclk1 -period 22.353 [get_ports ds3_rclk1]
create_clock -name rclk2 -period 22.353 [get_ports ds3_rclk2]

# ADD BUS CLOCK
create_clock -name aclk -period 51.44 [get_ports add_aclk]

# SPI CLOCK
create_clock -name sck -period 50.0 [get_ports spi_sck]

# UNCERTAINTY
set_clock_uncertainty -setup 0.215 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# PROPAGATION
# Once the tree is built, every stage times the clocks as built, with their skew and the delay on port A of the
# phase memory. Before it they stay ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
