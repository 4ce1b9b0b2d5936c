create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan shift: test mode, macro enables held off while shifting
set_case_analysis 1 [get_ports test_mode]
# scan shift: flops take their scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# scan chains
# The chain enters from a group whose shift edge comes 1.5 ns after this slice's own (the next slice, or the tester
# for slice 3), and leaves to one whose edge comes 1.5 ns before, so both ports carry the stagger in their delays.
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 1500 [get_ports scan_in*]
set_output_delay {*}$outside -max 1900 [get_ports scan_out*]
set_output_delay {*}$outside -min 1100 [get_ports scan_out*]
