# one capture clock
# The tester pulses one group at a time in capture. All five ports are still timed as one clock, which also
# covers a pulse of every group together.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk_top scan_clk_s0 scan_clk_s1 scan_clk_s2 scan_clk_s3}]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan capture: the group clock muxes select the scan clocks
set_case_analysis 1 [get_ports test_mode]
# scan capture: flops take their functional input
set_case_analysis 0 [get_ports scan_en]
# test modes: the core and APB clocks are held low
set_case_analysis 0 [get_ports {clk pclk}]

set core_clock scan_clk
set apb_clock scan_clk
set slice_clocks {scan_clk scan_clk scan_clk scan_clk}
source [file join [file dirname [info script]] common.tcl]

# scan chains, 40% of the period outside
set outside [port_reference scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
