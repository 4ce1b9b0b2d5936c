create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan capture: test mode
set_case_analysis 1 [get_ports test_mode]
# scan capture: flops take their functional input
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# scan chains
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
