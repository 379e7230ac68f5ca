# SCAN CLOCK
# Every clock mux selects clk in test mode, so clk alone reaches all domains.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.215 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# MODE
# test_mode high puts every domain on clk and bypasses the reset synchronisers.
set_case_analysis 1 [get_ports test_mode]

# scan_en stays free, so that the capture cycle between domains is timed and hold-repaired as well as the shift.

source constraints/electrical.sdc

# SCAN PORTS
# Counted from the clk edge at its pin, as the tester applies them.
set outside [list -clock clk]
set scan_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 10.0 $scan_inputs
set_input_delay {*}$outside -min 2.0 $scan_inputs
set_output_delay {*}$outside -max 28.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# STATIC TEST PINS
# scan_en only changes while the tester holds the clock between shift and capture, cycles before any output is
# strobed, so its paths straight through the scan-out muxes to the pads are cut. Its paths to flops stay timed.
set_false_path -from [get_ports scan_en] -to [all_outputs]

# spi_miso carries no chain. Its register launches on the falling edge, and the tester masks the pin in shift mode.
set_false_path -to [get_ports spi_miso]
