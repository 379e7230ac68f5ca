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
# their band and hand over to its first rising flop, which may be on RCLK or ACLK, and from the tree stage's
# restitch by clock leaf. No functional path joins these clocks, so such a link is bounded like a crossing into
# clk rather than timed from edges with no common period. Which links exist depends on the chain order of the
# stage, so the bound is set on the scan data pin of each link that the netlist holds.
set link_clocks {rclk0 rclk1 rclk2 aclk sck}
set link_domain {}
foreach clock $link_clocks {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        dict set link_domain [get_full_name $pin] $clock
    }
}
foreach capture $link_clocks {
    foreach cell [all_registers -cells -clock [get_clocks $capture]] {
        set link_pin [get_pins -quiet [get_full_name $cell]/SCD]
        if {![llength $link_pin]} continue
        foreach start [get_fanin -to $link_pin -flat -startpoints_only] {
            set launch_pin [get_full_name $start]
            if {![dict exists $link_domain $launch_pin]} continue
            set launch [dict get $link_domain $launch_pin]
            if {$launch ne $capture} {
                set_max_delay -ignore_clock_latency 7.142 -from [get_clocks $launch] -to $link_pin
                set_false_path -hold -from [get_clocks $launch] -to $link_pin
            }
        }
    }
}
