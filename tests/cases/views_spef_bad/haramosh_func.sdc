create_clock -name clk -period 7.142 [get_ports clk]
