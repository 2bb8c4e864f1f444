create_clock -name clk -period 7.8125 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
