# staggered shift clocks
# The tester spaces the rising edges of the five groups 1.5 ns apart to spread the shift current. A chain always
# passes from a later edge to an earlier one, which leaves 1.5 ns of hold margin at every crossing between groups.
create_clock -name scan_clk_top -period 10000 -waveform {0 5000} [get_ports scan_clk_top]
create_clock -name scan_clk_s0 -period 10000 -waveform {1500 6500} [get_ports scan_clk_s0]
create_clock -name scan_clk_s1 -period 10000 -waveform {3000 8000} [get_ports scan_clk_s1]
create_clock -name scan_clk_s2 -period 10000 -waveform {4500 9500} [get_ports scan_clk_s2]
create_clock -name scan_clk_s3 -period 10000 -waveform {6000 11000} [get_ports scan_clk_s3]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan shift: the group clock muxes select the scan clocks
set_case_analysis 1 [get_ports test_mode]
# scan shift: flops take their scan input
set_case_analysis 1 [get_ports scan_en]
# test modes: the core and APB clocks are held low
set_case_analysis 0 [get_ports {clk pclk}]

set core_clock scan_clk_top
set apb_clock scan_clk_top
# The tester changes and samples every functional pin on the top group's edge. While scan_en is high a slice's
# functional inputs reach none of its registers, and a slice's own scan clock reaches no register of the top's
# from which a budget could count.
set slice_clocks {scan_clk_top scan_clk_top scan_clk_top scan_clk_top}
source [file join [file dirname [info script]] common.tcl]

# scan chains
# The tester drives scan_in 1.5 to 3.6 ns after the slice 3 edge, as a further group would, and samples scan_out
# from 6.0 ns after the top's own edge.
set outside [port_reference scan_clk_s3]
set_input_delay {*}$outside -max 3600 [get_ports scan_in*]
set_input_delay {*}$outside -min 1500 [get_ports scan_in*]
set outside [port_reference scan_clk_top]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
