# Clocks

# Create the core clock at its pad
create_clock -name clk -period $core_period [get_ports clk]

# Create the forwarded link clock
create_clock -name link_clk -period 20.0 [get_ports link_clk]

# Create the JTAG clock
create_clock -name tck -period 50.0 [get_ports tck]

# Derive the forwarded output clock at its pad
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 2 [get_ports out_clk]

# Set uncertainty on every clock
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
