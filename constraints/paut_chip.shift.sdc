# Scan shift mode

set core_period 40.0
set here [file dirname [info script]]

# Select scan test, so the link flops take the core clock
set_case_analysis 1 [get_ports test_mode]

# Select the scan path of every flop
set_case_analysis 1 [get_ports scan_en]

# Disable the link clock input of the link clock mux, which test_mode shuts here, so link_clk does not reach the link flops as a second clock
set_disable_timing -from A0 -to X [get_cells u_core.u_link_clock_mux.u_cell]

source [file join $here paut_chip.clocks.sdc]
source [file join $here paut_chip.board.sdc]
source [file join $here paut_chip.scan.sdc]
source [file join $here paut_chip.control.sdc]
source [file join $here paut_chip.jtag.sdc]
