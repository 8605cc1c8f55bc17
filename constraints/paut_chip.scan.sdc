# Scan interface

set scan_inputs [get_ports {link_data[*] link_ctl}]
set scan_outputs [get_ports {out_data[*] out_valid out_start}]

# Time the link pins on the core clock, which the link flops take in test mode
set_input_delay -clock clk -max [expr {0.3 * $core_period}] $scan_inputs
set_input_delay -clock clk -min 0.0 $scan_inputs

# Time the output link pins on the core clock
set_output_delay -clock clk -max [expr {0.3 * $core_period}] $scan_outputs
set_output_delay -clock clk -min 0.0 $scan_outputs
