create_clock -name clk -period 938 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# functional mode: the group clock muxes select clk and pclk
set_case_analysis 0 [get_ports test_mode]
# functional mode: flops take their functional input
set_case_analysis 0 [get_ports scan_en]
# functional mode: the tester's shift clocks are held low
set_case_analysis 0 [get_ports {scan_clk_top scan_clk_s0 scan_clk_s1 scan_clk_s2 scan_clk_s3}]

set core_clock clk
set apb_clock pclk
set slice_clocks {clk clk clk clk}
source [file join [file dirname [info script]] common.tcl]

# scan chains, 40% of the clk period outside
set outside [port_reference clk]
set_input_delay {*}$outside -max 375 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 375 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# clk and pclk crossings
# clk and pclk are asynchronous. Every crossing is a synchronized request or acknowledge, or data held stable by
# that four-phase handshake, so the path is bounded to one clk period and hold is not checked.
set_max_delay -ignore_clock_latency 938 -from [get_clocks pclk] -to [get_clocks clk]
# asynchronous crossing, see the bound above
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# asynchronous crossing, see the bound above
set_max_delay -ignore_clock_latency 938 -from [get_clocks clk] -to [get_clocks pclk]
# asynchronous crossing, see the bound above
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
