# SCAN DATA
# With scan_en at 0 no scan flop takes SCD, but the kit's timing views put no condition on it, so the chain
# links stay timed in their own domain and bounded across domains like any crossing. The scan-in pads feed
# the head of each chain, whatever its domain, so those paths get the board delay plus 5 ns on chip. The pins
# exist only once the flops have been swapped.
set scan_data [get_pins -quiet */SCD]
if {[llength $scan_data] > 0} {
    set_max_delay -ignore_clock_latency 15.0 -to $scan_data \
        -from [get_ports {ds3_rdata0 ds3_rdata1 ds3_rdata2 ds3_los0 ds3_los1 ds3_los2}]
    set_max_delay -ignore_clock_latency 30.0 -to $scan_data -from [get_ports {spi_csn spi_mosi}]
}

# Chain links between two domains other than clk come only from the band order, where the falling SCK flops lead
# their band and hand over to its first rising flop, which may be on RCLK or ACLK. No functional path joins these
# clocks, so such a link is bounded like a crossing into clk rather than timed from edges with no common period.
set link_clocks {rclk0 rclk1 rclk2 aclk sck}
foreach launch $link_clocks {
    foreach capture $link_clocks {
        if {$launch ne $capture} {
            set_max_delay -ignore_clock_latency 7.142 -from [get_clocks $launch] -to [get_clocks $capture]
            set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}
