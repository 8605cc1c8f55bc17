# Clock of the unbuffered test design

create_clock -name clk -period 8.70 [get_ports clk]
