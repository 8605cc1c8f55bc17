# JTAG interface

set jtag_period 50.0

# Time the TAP pins on TCK
set_input_delay -clock tck -max [expr {0.3 * $jtag_period}] [get_ports {tms tdi trst_n}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi trst_n}]
set_output_delay -clock tck -max [expr {0.3 * $jtag_period}] [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# Bound the TAP reset to one TCK period, because it is asserted asynchronously
set_max_delay -ignore_clock_latency $jtag_period -from [get_ports trst_n]

# Cut hold on the TAP reset for the same reason
set_false_path -hold -from [get_ports trst_n]

# Bound the MBIST request and status crossings to one core period, because they pass through synchronizers
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]

# Cut hold on those crossings, since the clocks are asynchronous
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
