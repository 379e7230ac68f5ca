# The board budgets count from each clock's edge at its pin, as a board designer sees them, so the port delays
# name the clock alone and the on-chip clock tree is timed against them.

# DS3 LINE INPUTS
foreach n {0 1 2} {
    set outside [list -clock rclk$n]
    set_input_delay {*}$outside -max 10.0 [get_ports "ds3_rdata$n ds3_los$n"]
    set_input_delay {*}$outside -min 2.0 [get_ports "ds3_rdata$n ds3_los$n"]
}

# ADD BUS
set outside [list -clock aclk]
set_input_delay {*}$outside -max 25.0 [get_ports add_mark]
set_input_delay {*}$outside -min 2.0 [get_ports add_mark]
set_output_delay {*}$outside -max 39.44 [get_ports {add_data[*] add_par add_pl add_v1}]
set_output_delay {*}$outside -min 0.0 [get_ports {add_data[*] add_par add_pl add_v1}]

# SPI
# spi_miso is launched by a falling-edge register, so its 13 ns counts from the rising edge that ends the half period.
set outside [list -clock sck]
set_input_delay {*}$outside -max 25.0 [get_ports {spi_csn spi_mosi}]
set_input_delay {*}$outside -min 2.0 [get_ports {spi_csn spi_mosi}]
set_output_delay {*}$outside -max 13.0 [get_ports spi_miso]
set_output_delay {*}$outside -min 0.0 [get_ports spi_miso]

# spi_csn falls at least half an SCK period before the first rising edge, so the falling-edge MISO register sees
# its reset released a whole period before its first active edge.
set_multicycle_path -setup 2 -from [get_ports spi_csn] -fall_to [get_clocks sck]
set_multicycle_path -hold 1 -from [get_ports spi_csn] -fall_to [get_clocks sck]

# ASYNCHRONOUS PORTS
# These ports are not timed to a clock. Each gets a port delay of 0 against the clock of its synchroniser, so that
# the bound below covers its on-chip path, and no hold check.
set outside [list -clock clk]
set_input_delay {*}$outside 0.0 [get_ports {rst_n cnt_strobe}]
set_output_delay {*}$outside 0.0 [get_ports irq_n]

# Loss of signal may change while its RCLK is stopped, so it is synchronised into clk. The bound is the 10 ns
# board delay plus 5 ns on chip. Its hold check is already cut with the rest of the rclk to clk crossing.
set_max_delay -ignore_clock_latency 15.0 -from [get_ports {ds3_los0 ds3_los1 ds3_los2}]

# The counter strobe is synchronised into clk, so only the wire to its first stage is bounded.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports cnt_strobe]
set_false_path -hold -from [get_ports cnt_strobe]

# rst_n asserts every domain at once and is released through one synchroniser per domain. The bound keeps its
# wires within one clk period.
set_max_delay -ignore_clock_latency 7.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# irq_n is a level from a register, which the host reads at its own pace.
set_max_delay -ignore_clock_latency 7.0 -to [get_ports irq_n]
set_false_path -hold -to [get_ports irq_n]
