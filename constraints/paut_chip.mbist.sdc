# Memory BIST mode

set core_period 8.70
set here [file dirname [info script]]

# Hold scan test off, since the BIST runs on the functional clocks
set_case_analysis 0 [get_ports test_mode]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Disable the test clock input of the link clock mux, which test_mode shuts here, so clk does not reach the link flops as a second clock
set_disable_timing -from A1 -to X [get_cells u_core.u_link_clock_mux.u_cell]

source [file join $here paut_chip.clocks.sdc]
source [file join $here paut_chip.board.sdc]
source [file join $here paut_chip.link.sdc]
source [file join $here paut_chip.output_link.sdc]
source [file join $here paut_chip.control.sdc]
source [file join $here paut_chip.jtag.sdc]

# Leave the multiplexer selects untimed, because a BIST run holds off every shot and they stay still
set_false_path -to [get_ports {mux_sel[*]}]
