# Reset, shot control and test pins

set control_inputs [get_ports {rst_n trigger test_mode scan_en}]
set control_outputs [get_ports {mux_sel[*] rx_active}]

# Time the control pins on the core clock
set_input_delay -clock clk -max [expr {0.3 * $core_period}] $control_inputs
set_input_delay -clock clk -min 0.0 $control_inputs
set_output_delay -clock clk -max [expr {0.3 * $core_period}] $control_outputs
set_output_delay -clock clk -min 0.0 $control_outputs

# Give rx_active two core cycles, because it holds each level for at least two cycles and the board reads it
# through a synchronizer. Its pad alone takes 4.4 ns into the 10 pF load at the slow corner.
set_multicycle_path -setup 2 -to [get_ports rx_active]

# Check hold against the launching edge
set_multicycle_path -hold 1 -to [get_ports rx_active]

# Bound the reset to one core period, because it is asserted asynchronously and released through synchronizers
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]

# Cut hold on the reset for the same reason
set_false_path -hold -from [get_ports rst_n]

# Bound the trigger to one core period, because it is asynchronous and enters through a two-flop synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_ports trigger]

# Cut hold on the trigger for the same reason
set_false_path -hold -from [get_ports trigger]
