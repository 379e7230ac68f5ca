create_clock -name clk -period 10.0
