# Output link interface

set link_outputs [get_ports {out_data[*] out_valid out_start}]

# Time the output link against the forwarded clock at its pin
set_output_delay -clock out_clk -max 7.8 $link_outputs
set_output_delay -clock out_clk -min 0.0 $link_outputs

# Give the output link two core cycles, because the serializer changes its bytes only on the core edge that raises out_clk
set_multicycle_path -setup 2 -start -from [get_clocks clk] -to $link_outputs

# Check hold against that same edge of out_clk
set_multicycle_path -hold 1 -start -from [get_clocks clk] -to $link_outputs
