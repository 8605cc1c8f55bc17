# Link receiver interface

set link_inputs [get_ports {link_data[*] link_ctl}]

# Time the DDR bus at its pins on both edges of the forwarded clock
set_input_delay -clock link_clk -max 4.5 $link_inputs
set_input_delay -clock link_clk -min 1.0 $link_inputs
set_input_delay -clock link_clk -clock_fall -max 4.5 -add_delay $link_inputs
set_input_delay -clock link_clk -clock_fall -min 1.0 -add_delay $link_inputs

# Bound the FIFO crossing to one core period, because Gray pointers and their synchronizers carry it
set_max_delay -ignore_clock_latency $core_period -from [get_clocks link_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks link_clk]

# Cut hold on the FIFO crossing, since the clocks are asynchronous
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]
