# Clock of the small bad layout
create_clock -name clk -period 1000 [get_ports clk]
